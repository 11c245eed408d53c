# castres-spy

castres-spy is the emulator-compare spy block of a Level-1 calorimeter trigger
processor. For each of eight link groups it recomputes, every bunch crossing,
the clusters that the live clustering path should have found (3x3 window
sums, local-maximum seeds, top eight), pairs its own words with the live words
by crossing tag, and writes a record for every word that differs. It is built
in ASAP7 at 1.122 GHz as eight copies of one hardened lane partition
(`spy_lane`) beside a top (`castres_spy`) that holds the AXI4-Lite register
file, capture arming, mismatch merge and all 18 SRAMs.

![spy_lane routed, fourth pass](runs/images/spy_lane_pass4_final.png)

The design is **not signed off**. The lane has been taken from RTL to GDS with
the project's own flow, and its sign-off run on the fourth pass is SIGNOFF
OPEN with one open check (hold at FF, -0.85 ps on two endpoints; setup is met,
`runs/lane_pass4.rst`). The top's first pass reached global route with
no overflow, but its detailed route did not converge, so the top has no GDS
and no sign-off run yet (`runs/top_pass1.rst`).

The RTL is **frozen** at commit `da3b575`, as `runs/rtl_freeze.rst` records.
From there on an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Figures at SS 0.63 V 100 C with 27 ps uncertainty and 5% derates, hold at FF,
unless noted. "Run" names the record in `runs/`. Top figures rest on the
SRAMs' typical-only views.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| core_clk setup | 0.891 ns | +7.8 ps after extraction | -198.6 ps at global route (missed) | lane_pass4, top_pass1 |
| hold | every corner and mode | -0.85 ps at FF on 2 endpoints, func and shift (missed) | -366.6 ps at global route (missed) | lane_pass4, top_pass1 |
| bench_crossing_cycles | at most 28 | 27.96 | 27.96 | bench |
| cells (synthesized) | lane 50,000, top 32,000 | 25,318 | 31,541 | lane_pass4, rtl_freeze |
| starting utilization | 58% | 57.9% with scan flops | 58.2% of the core with macros | rtl_freeze |
| SLVT share | at most 32% | 3.35% | 1.2% placed | lane_pass4, top_pass1 |
| skew | 80 ps in a lane, 100 ps flat | core 47.7 ps, lnk 22.6 ps | not measured flat; 231.5 ps in the latency report at global route (missed) | lane_pass4, top_pass1 |
| insertion | lnk_clk 350 ps, core_clk 595 ps, axi_clk 715 ps | lnk 302.6 ps | core 953 ps, axi 1,878 ps at global route (missed) | lane_pass4, top_pass1 |
| hold-repair area | 8% lane, 10% top | 2.85% at every corner and mode | not measured | lane_pass4 |
| idle power | at most 15% of full load | 8.4% at TT | not measured | lane_pass4 |
| static IR drop | 1% lane, 2% top, 3% per rail | VDD 0.278%, VSS 0.284% | not measured | lane_pass4 |
| DRC, LVS | no error beyond a stock block's | pass | no GDS | lane_pass4 |
| coverage | 90% lines and branches | 99.0%, 98.6% | 98.9%, 98.3% | lane_pass4, bench |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 95.0% | 96.7%, 90.0% | bench |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, slack open | not run | lane_pass4 |

## Status

* The lane's fourth pass, with every pin on M4, meets setup after extraction
  (+7.8 ps at SS) but misses hold at FF by 0.85 and 0.43 ps on two
  reference-pipeline endpoints, in both modes. The post-route repair stage that
  would mend them is not working yet: its incremental detailed route broke
  down (`runs/lane_pass2.rst`).
* The top's first clock tree sits far above its insertion targets, and its
  setup and hold misses follow from it. Its detailed route did not converge
  (34,434 markers after the first iteration). Most markers sit at the lanes'
  east edge, where each lane brings 704 pins out on M4 and M6 within 64 um
  (`runs/top_pass1.rst`).
* A post-route repair stage, tried on the lane, broke down in its incremental
  detailed route and was withdrawn (`runs/lane_pass2.rst`).
* `flow/top_stitch.tcl` repeats the ordering procedures of `flow/stitch.tcl`,
  and `flow/top_hold.tcl` repeats the legalize-and-report ending of the other
  repair stages. Sharing them changes files that every lane stage hashes, so
  it reruns the lane; the fourth pass was started without it.
* Every miss stands in `signoff/pending` with its figure, and the checks that
  the project measures itself are in `runs/own_checks.rst` (third pass) and
  `runs/lane_pass4.rst` (fourth).
* Mutant survivors that the bench does not kill are argued in
  `runs/bench.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog 13, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's
`rumur`.

## Build and sign-off

```
make finish LEVEL=spy_lane   # lane to GDS, views for the top, timing at every corner
make top-finish              # top to GDS on the lane's views
make signoff                 # both sign-off runs with --record, then the own checks
```

Each stage writes `build/LEVEL/STAGE.odb` and reruns only when the content of
its inputs changes.

## Test

```
make test
```

runs the reference-model tests, the four-state Icarus check, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the lane flow
through global placement with the floorplan check, and `signoff run --early`
on the lane's stitched database and the top's synthesized netlist. CI runs
`.ci/run`, which installs pytest and calls `make test`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/` the lane partition, `top/` the top |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model and the vector generator |
| `formal/` | Murphi models of the alignment buffer (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | own checks: floorplan, scan shift, four-state, clocks, hold area, SLVT, idle power, IR split, flat timing |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, review table |
| `runs/` | run table, records, layout pictures and `signoff.csv` |
| `tests/` | model tests, test inputs (`cases/`) |
