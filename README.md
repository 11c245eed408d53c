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

![castres_spy routed, second pass](runs/images/castres_spy_pass2_final.png)

The design is **not signed off**. Both levels have been taken from RTL to GDS
with the project's own flow. The lane's sign-off run on its fourth pass is
SIGNOFF OPEN with one open check (hold at FF, -0.85 ps on two endpoints; setup
is met, `runs/lane_pass4.rst`). The top's second pass routed with no
violations and has a GDS; it misses setup and hold after extraction. Its full
sign-off run had passed 15 checks, with 4 open on their pending rows, when the
record was written; drc, clocks and nine more had not finished, so its verdict
is not known (`runs/top_pass2.rst`).

The RTL is **frozen** at commit `da3b575`, as `runs/rtl_freeze.rst` records.
From there on an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Figures at SS 0.63 V 100 C with 27 ps uncertainty and 5% derates, hold at FF,
unless noted. "Run" names the record in `runs/`. Top figures rest on the
SRAMs' typical-only views.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| core_clk setup | 0.891 ns | +7.8 ps after extraction | -119.8 ps after extraction, 49 endpoints (missed) | lane_pass4, top_pass2 |
| hold | every corner and mode | -0.85 ps at FF on 2 endpoints, func and shift (missed) | -68.6 ps at FF, 500 endpoints (missed) | lane_pass4, top_pass2 |
| bench_crossing_cycles | at most 28 | 27.96 | 27.96 | bench |
| cells (synthesized) | lane 50,000, top 32,000 | 25,318 | 31,541 | lane_pass4, rtl_freeze |
| starting utilization | 58% | 57.9% with scan flops | 58.2% of the core with macros | rtl_freeze |
| SLVT share | at most 32% | 3.35% | 2.36% | lane_pass4, top_pass2 |
| skew | 80 ps in a lane, 100 ps flat | core 47.7 ps, lnk 22.6 ps | core_clk 268.0 ps flat at SS (missed) | lane_pass4, top_pass2 |
| insertion | lnk_clk 350 ps, core_clk 595 ps, axi_clk 715 ps | lnk 302.6 ps | core 976.9 ps, axi 1,008.8 ps flat at SS (missed) | lane_pass4, top_pass2 |
| hold-repair area | 8% lane, 10% top | 2.85% at every corner and mode | 1.99% at every corner and mode | lane_pass4, top_pass2 |
| idle power | at most 15% of full load | 8.4% at TT | 99.5% at TT (missed) | lane_pass4, top_pass2 |
| static IR drop | 1% lane, 2% top, 3% per rail | VDD 0.278%, VSS 0.284% | not judged yet | lane_pass4, top_pass2 |
| DRC, LVS | no error beyond a stock block's | pass | LVS pass; DRC not finished | lane_pass4, top_pass2 |
| coverage | 90% lines and branches | 99.0%, 98.6% | 98.9%, 98.3% | lane_pass4, bench |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 95.0% | 96.7%, 90.0% | bench |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, slack open | 15 checks pass, 4 open on their rows, 11 not finished when recorded | lane_pass4, top_pass2 |

## Status

* The lane's fourth pass, with every pin on M4, meets setup after extraction
  (+7.8 ps at SS) but misses hold at FF by 0.85 and 0.43 ps on two
  reference-pipeline endpoints, in both modes. The post-route repair stage that
  would mend them is not working yet: its incremental detailed route broke
  down (`runs/lane_pass2.rst`).
* The top's second pass routed with no violations after eight detailed-route
  iterations, once the lanes' pins moved to M4 (the first pass had stopped
  with 34,434 markers, most at the lanes' M6 pins). After extraction it misses
  setup at SS by 119.8 ps and hold at FF by 68.6 ps on 500 endpoints, and 149
  pins are over the slew limit (`runs/top_pass2.rst`).
* The top's clock tree sits far above its insertion target (core_clk 931 ps
  against 595 ps, skew 300 ps at SS): the builder balances the ungated
  registers against the gated branches with up to twelve delay buffers at the
  root. Each SRAM's own clock gate is the smallest one and drives the macro's
  clock pin far over the clock-pin slew limit, and the lanes' branch was
  balanced on placement estimates. These are the next pass's work.
* The top's functional repairs load one corner a session, since with both
  corners loaded axi_clk's latency mixed them and hold read about 300 ps worse
  than it is.
* The setup false path into the lanes' `scan_in` that the second pass added
  also covers chains 0 to 2, which enter the lanes on link flip-flops, and so
  removes the bound on their crossing from core_clk: sign-off's constrained
  check fails on it wherever the lane's Liberty is present. It should take
  only `scan_in[3..7]`; the change reruns the top from its floorplan.
* Sign-off's equiv and rtl checks compare the lanes' inputs, and the scan
  configuration can name only top ports, so the chains' rewiring of lane 0's
  scan inputs stands as a pending row that starts with 'tool:'. The top's
  scan shift simulation, which flushes all eight chains through the top and
  the eight lanes, stands in for it.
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
