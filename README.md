# castres-spy

castres-spy is the emulator-compare spy block of a Level-1 calorimeter trigger
processor. For each of eight link groups it recomputes, every bunch crossing,
the clusters that the live clustering path should have found (3x3 window
sums, local-maximum seeds, top eight), pairs its own words with the live words
by crossing tag, and writes a record for every word that differs. It is built
in ASAP7 at 1.122 GHz as eight copies of one hardened lane partition
(`spy_lane`) beside a top (`castres_spy`) that holds the AXI4-Lite register
file, capture arming, mismatch merge and all 18 SRAMs.

![spy_lane routed, third pass](runs/images/spy_lane_final.png)

The design is **not signed off**. The lane has been taken from RTL to GDS with
the project's own flow, and its sign-off run is SIGNOFF OPEN with one open
check (setup at SS, -35.4 ps). The top's first pass reached global route with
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
| core_clk setup | 0.891 ns | -35.4 ps after extraction, 14 endpoints (missed) | -198.6 ps at global route (missed) | lane_pass3, top_pass1 |
| hold | every corner and mode | +6.2 ps func, -2.5 ps shift at FF (missed) | -366.6 ps at global route (missed) | lane_pass3, top_pass1 |
| bench_crossing_cycles | at most 28 | 27.96 | 27.96 | bench |
| cells (synthesized) | lane 50,000, top 32,000 | 25,318 | 31,541 | lane_pass3, rtl_freeze |
| starting utilization | 58% | 57.9% with scan flops | 58.2% of the core with macros | rtl_freeze |
| SLVT share | at most 32% | 3.29% | 1.2% placed | own_checks, top_pass1 |
| skew | 80 ps in a lane, 100 ps flat | core 42.6 ps, lnk 36.1 ps | not measured flat; 231.5 ps in the latency report at global route (missed) | own_checks, top_pass1 |
| insertion | lnk_clk 350 ps, core_clk 595 ps, axi_clk 715 ps | lnk 316 ps | core 953 ps, axi 1,878 ps at global route (missed) | own_checks, top_pass1 |
| hold-repair area | 8% lane, 10% top | 2.84% at every corner and mode | not measured | own_checks |
| idle power | at most 15% of full load | 8.6% at TT | not measured | own_checks |
| static IR drop | 1% lane, 2% top, 3% per rail | VDD 0.267%, VSS 0.324% | not measured | own_checks |
| DRC, LVS | no error beyond a stock block's | pass | no GDS | lane_pass3 |
| coverage | 90% lines and branches | 99.0%, 98.6% | 98.9%, 98.3% | lane_pass3, bench |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 95.0% | 96.7%, 90.0% | bench |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, slack open | not run | lane_pass3 |

## Status

* The lane misses setup at SS after extraction by 35.4 ps on 14 endpoints and
  shift hold at FF by 2.5 ps. Its second pass met both, but kept six pins over
  the slew limit; the larger slew margin of the third pass cost the slack. The
  post-route repair stage that would close both is not working yet: its
  incremental detailed route broke down (`runs/lane_pass2.rst`).
* The top's first clock tree sits far above its insertion targets, and its
  setup and hold misses follow from it. Its detailed route did not converge
  (34,434 markers after the first iteration). Most markers sit at the lanes'
  east edge, where each lane brings 704 pins out on M4 and M6 within 64 um
  (`runs/top_pass1.rst`).
* A post-route repair stage, tried on the lane, broke down in its incremental
  detailed route and was withdrawn (`runs/lane_pass2.rst`).
* `flow/top_stitch.tcl` repeats the ordering procedures of `flow/stitch.tcl`;
  sharing them changes the lane's stitch stage, which waits for the lane's
  next pass.
* Every miss stands in `signoff/pending` with its figure, and the checks that
  the project measures itself are in `runs/own_checks.rst`.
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
