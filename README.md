# castres-spy

castres-spy is the emulator-compare spy block of a Level-1 calorimeter trigger
processor. For each of eight link groups it recomputes, every bunch crossing,
the clusters that the live clustering path should have found (3x3 window
sums, local-maximum seeds, top eight), pairs its own words with the live words
by crossing tag, and writes a record for every word that differs. It is built
in ASAP7 at 1.122 GHz as eight copies of one hardened lane partition
(`spy_lane`) beside a top (`castres_spy`) that holds the AXI4-Lite register
file, capture arming, mismatch merge and all 18 SRAMs.

![spy_lane routed, seventh pass](runs/images/spy_lane_pass7_final.png)

![castres_spy routed, sixth pass, on the repaired lane](runs/images/castres_spy_pass6_final.png)

![castres_spy routed, fifth pass, third post-route round](runs/images/castres_spy_pass5_round3_final.png)

The block is **not signed off on the repaired lane**.

* The lane's RTL was changed at commit `c28e766` to mend three faults that
  lost or withheld data: a word record lost at the least live spacing, a
  stalled link frame written into the input spy after AXI owned it, and a
  stalled or stopped link keeping the record banks closed after a disarm.
  The lane's seventh pass, on that RTL, is **SIGNOFF PASS** (27 checks,
  `runs/lane_pass7.rst`).
* The last signed-off top is the fifth pass with its third post-route round,
  built from `cc7b96d` (**SIGNOFF PASS**, 29 checks,
  `runs/top_pass5_round3.rst`). It holds the lane of the RTL before
  `c28e766`, and so the three faults.
* The top's sixth pass, on the seventh pass's views, reached GDS with the
  flow's timing met at every corner and mode and every scan chain flushing,
  but the project's flat timing check misses setup by 10.7 ps at SS, and it
  was not signed off (`runs/top_pass6.rst`). Its build folder is lost. The
  lanes' views now carry the lane constraints' derates in their input checks
  (`runs/lane_view_setup.rst`). The seventh pass on those views stopped at
  the start of detailed route and its build folder is lost too
  (`runs/top_pass7.rst`). The ninth pass (`runs/top_pass9.rst`, built at
  `472b79a`) built both levels again from an empty folder, the lane with
  unchanged figures and SIGNOFF PASS again; its tree stage moves the reset
  chains' link cells with them and gives each late nested clock gate a copy
  of its outer gate. The top reached global route with setup -48.3 ps and
  hold -21.1 ps at SS and no overflow. No top on the repaired lane has been
  routed in detail since the sixth pass.

Release 1.0 is not made.

The RTL was **frozen** at commit `da3b575` (`runs/rtl_freeze.rst`). From
there on an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures at SS 0.63 V 100 C with 27 ps uncertainty and 5% derates, hold at FF,
unless noted. "Run" names the record in `runs/`. Top figures rest on the
SRAMs' typical-only views. The lane column is the seventh pass, on the
repaired RTL. The top has two columns: the sixth pass, on the seventh pass's
views, which is not signed off, and the fifth pass with its third post-route
round, which is signed off and holds the lane before the repair. The runs
were built from these commits: `lane_pass7` from `8724cd3` (sign-off with the
bench of `7c61f6f` and the pending list of `fcd66ea`, and again at `34f7e12`, `83d43af` and `472b79a`), `top_pass6` from
`098bbb5` to detailed route and `5f63d49` from the first post-route round on,
`top_pass5_round3` from `cc7b96d`, `top_idle_gating` from `8ce247a`,
`rtl_freeze` from `da3b575`, and `lane_leakage` measured `lane_pass5` and
`top_pass5_round3` with the checks of `7072307`.

| Target | Limit | Lane (seventh pass) | Top, sixth pass (not signed off) | Top, fifth pass, third round (signed off, old lane) |
|---|---|---|---|---|
| core_clk setup | 0.891 ns | +10.6 ps after extraction | +8.5 ps at SS on the lanes' views, met at every corner and mode | +5.0 ps at SS, met at every corner and mode |
| hold | every corner and mode | +9.6 ps at FF, func and shift | +3.2 ps at FF, +10.9 ps at TT, +11.5 ps at SS, func and shift | +2.4 ps at FF, +16.8 ps at TT, +27.4 ps at SS, func and shift |
| flat timing | met at every corner and mode | – | setup -10.7 ps at SS in mode func on one endpoint (missed; the path was not read), met at TT and FF and in mode shift; hold met (+3.2 ps at FF) | setup +4.6 ps at SS; hold -1.44 ps at FF in mode func on one endpoint across lane 1's record interface (missed) |
| bench_crossing_cycles | at most 28 | 27.96 | 27.96 | 27.96 |
| cells (synthesized) | lane 50,000, top 32,000 | 25,318 | 32,466 | 32,466 |
| starting utilization | 58% | 58.0% with scan flops | 58.2% of the core with macros | 58.2% |
| SLVT share | at most 32% | 4.55% | 4.28% | 3.93% |
| skew | 80 ps in a lane, 100 ps flat | core 63.0 ps, lnk 50.3 ps at SS | core_clk 271.9 / 226.9 / 204.8 ps flat at SS / TT / FF (missed) | core_clk 262.2 / 221.1 / 202.4 ps flat (missed) |
| insertion | lnk_clk 350 ps, core_clk 595 ps, axi_clk 715 ps | lnk 232.8 ps, core 297.5 ps (flow report) | core 624.4 ps flat at SS (missed; 505.2 ps at TT, 444.9 ps at FF), axi 548.6 ps | core 627.5 ps flat at SS (missed), axi 524.4 ps |
| hold-repair area | 8% lane, 10% top | 2.04% at every corner and mode | 3.83% | 6.03% |
| idle power | at most 15% of full load at every corner | 14.8% / 9.2% / 9.0% at SS / TT / FF | 99.9% / 98.9% / 99.0% (missed), 6.179 of 6.246 mW at TT | 99.9% / 99.0% / 99.1% (missed), 6.292 of 6.355 mW at TT |
| static IR drop | 1% lane, 2% top, 3% per rail | VDD 0.277%, VSS 0.286% | not run | VDD 1.873%, VSS 1.993% |
| DRC, LVS, routing | no error beyond a stock block's | pass | routing: 0 violations, GDS 0 errors; sign-off not run | pass |
| coverage | 90% lines and branches | 99.1%, 98.6% | 98.9%, 98.1% (top_idle_gating) | 98.9%, 98.1% (top_idle_gating) |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 95.0% | 93.3%, 90.0% (top_idle_gating) | 93.3%, 90.0% (top_idle_gating) |
| scan shift | every chain flushes | 8 of 8 (1,000 to 1,001 stages) | 8 of 8 (8,725 to 8,733 stages) | 8 of 8 (8,717 to 8,725 stages) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | not run | SIGNOFF PASS, 29 checks |

The lane column comes from `lane_pass7`, the sixth pass's from `top_pass6`
(flat figures from its own checks on the lane's sign-off run and sign-off's
parasitics of the top), the fifth pass's from `top_pass5_round3`, except where
a row names another record.

## Status

* **Lane.** Seventh pass (`runs/lane_pass7.rst`): the floor plan keeps the
  die within its area goal (9,085.4 um2, at most 9,092), the leakage
  recovery leaves every cell on a port path in LVT and takes cells to RVT
  from 150 ps of setup slack, and no post-route swap is needed. Every own
  check passes, idle power 0.2 points under its limit at SS.
* **Lane views.** `write_timing_model` writes the lane's Liberty from the
  functional constraints without their driving cells, one corner a session.
  It leaves the constraints' derates out of every input check, so the views
  read paths into a lane better than flat timing does (12.0 ps at hold on
  `rec_ready` at FF, `runs/lane_view_hold.rst`). The views stage now reads
  each input's worst setup and hold path with and without the derates and
  adds the difference to that input's checks (`flow/views_derates.tcl`,
  `runs/lane_view_setup.rst`). The checks are still timed at an ideal clock
  and data slew at the lane's pins, and the clock-to-output arcs start from
  an ideal clock edge; the post-route hold lists take paths across a lane's
  pins 14 ps worse than the views read them.
* **Top.** The sixth pass is recorded in `runs/top_pass6.rst`; its build
  folder was lost before its flat setup path was read. The seventh pass
  (`runs/top_pass7.rst`, the same flow on the views with the derates, built
  at `5bd0c01`) reached global route with setup at -72.0 ps at SS and no
  overflow, and its `core_clk` tree read 846.7 ps of insertion and 485.2 ps
  of skew at SS on the global routes, and its build folder was lost before
  detailed route ended. Neither pass has a sign-off run. The eighth pass
  (`runs/top_pass8.rst`) built both levels again and found the tree's
  latest registers behind the readback's nested gate. The ninth pass
  (`runs/top_pass9.rst`, `472b79a`) built both again from an empty folder:
  the lane with `lane_pass7`'s figures and SIGNOFF PASS, the top's tree
  stage at 579.3 ps of `core_clk` insertion and 227.8 ps of skew at SS on
  placement parasitics (647.6 and 301.2 ps on the eighth pass) with 17
  nested gates behind copies of their outer gates, and the flow's global
  route at setup -48.3 ps and hold -21.1 ps at SS with no overflow, where
  the tree reads 767.6 / 369.9 ps. No detailed route on them has finished,
  so the top's routed setup and flat clock figures on the repaired lane are
  not known.
* **Post-route stages.** Three rounds of threshold swaps, lists and patch
  follow the route, then a closing swap. Each round's lists clock the port
  registers that stand off their clock's mean again, give far clock sinks a
  leaf, split wide nets, repair slew to 15% under the limit, put hold chains
  ahead of the fast corner's endpoints and give the next drive to weak
  buffers on paths under 15 ps of setup slack; every net is then routed
  again on its kept guides (`runs/top_pass6.rst`). A patch route costs about
  as much as routing every net (`runs/lane_pass7.rst`).
* **Clock trees.** The floorplan document shares the 595 ps of flat
  `core_clk` insertion as 50 ps to the root, 220 ps of trunk, 300 ps in the
  lane and 25 ps of margin. Both levels' trees are in SLVT cells. The top's
  tree is balanced on placement parasitics and spreads on the routed wires,
  so flat `core_clk` insertion and skew miss their targets
  (`signoff/pending`, row `flat_clocks`). The global router keeps a clock
  net on M4 to M7 only while no register clock pin is on it, so the top's
  tree stage takes the registers off every clock net that spans more than
  40 um, behind leaf buffers (`runs/top_pass8.rst`). A gate nested in
  another whose registers come late gets a copy of the outer gate beside
  it, fed earlier from the outer gate's tree (`runs/top_pass9.rst`).
* **Idle power.** The top draws about as much in idle as under the bench's
  workload: its clock tree and the lane-end status copies and record slices,
  which stay on the free clock (design review rows 23 and 24), are most of
  it, and the workload gives three records in all (`runs/top_idle_power.rst`,
  `signoff/pending`, row `idle_power`). The top's 36 root clock gates are
  described in `runs/top_idle_gating.rst`.
* **Release build.** `scripts/release.sh` builds both levels from the
  committed files, signs both off under the release bars, runs the own
  checks and the scan shift and writes the views, timing each step. From an
  empty build it takes about 12 h 30 min here, so it runs in parts
  (`--until STEP`). Its only run so far built the lane before `c28e766`
  (`runs/release_1_0.rst`).
* **Lane constraints.** The lockup latches' crossing is bounded in mode func
  (`runs/lane_lockup_bound.rst`), and the lane's crossings have no hold check
  in mode shift, with a proof that every endpoint is a scan flop's D pin held
  off by `scan_en` (`make check-shift-crossings`,
  `runs/lane_shift_crossings.rst`).
* **Own checks** read sign-off's Liberty copies at both levels, so mode shift
  times the registers behind clock gates. The IR split needs the top's full
  sign-off report.
* **Gated clocks.** A watch around the bench (`make test-gates`) fails when a
  gated clock rises while the specification holds its gate closed, the top's
  root gates included (`runs/bench.rst`).
* **Hand-off.** `make views` builds both levels' GDS, LEF, Liberty at each
  corner, netlist, SPEF and SDC into `build/views`; `doc/integration.rst`
  lists them. The top's Liberty model has no timing on its AXI ports, whose
  clock is generated inside the block.
* **Retired ECO lists.** The lane sixth pass's two post-route swaps name cells
  of that pass's own placement. They ran at `7531877` and are kept in
  `flow/retired/spy_lane_pass6_swaps.tcl`, which neither the build nor CI
  reads.
* Every miss stands in `signoff/pending` with its figure, and the checks that
  the project measures itself are in the records named above. Mutant
  survivors that the bench does not kill are argued in `runs/bench.rst`.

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
make hold-classes            # hold slack by class at every corner and mode, on the sign-off runs
make idle-power-groups-top   # the top's idle power by kind of cell and register group
make sram-power              # each SRAM's idle and workload power at TT (estimates)
make views                   # hand-off views of both levels in build/views
scripts/release.sh --until STEP   # all of the above from an empty build, in timed steps, to STEP
```

`make signoff` runs `make signoff-lane` and `make signoff-top`, which can
also run alone. The top's post-route rounds are targets of their own
(`make top-eco1`, `top-eco2`, `top-eco3`).

Each stage writes `build/LEVEL/STAGE.odb` and reruns only when the content of
its inputs changes.

## Test

```
make test
```

runs the reference-model tests, the four-state Icarus check, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, every bench run
again under the gated-clock watch (`make test-gates`), the lane flow
through global placement with the floorplan check, and `signoff run --early`
on the lane's stitched database and the top's synthesized netlist. CI runs
`.ci/run`, which installs pytest and calls `make -j 3 test`, three parts at
a time (1,346 s in a clean clone with an empty HOME at commit `cc8d5e4`,
at the lowest priority beside the top's tree stage and the lane's own
checks; 1,397 s at `288cb9d` on an otherwise idle machine).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/` the lane partition, `top/` the top |
| `tb/` | top-level testbench, the gated-clock watch and the SRAM simulation models |
| `model/` | bit-exact reference model and the vector generator |
| `formal/` | Murphi models of the alignment buffer (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | own checks: floorplan, scan shift, four-state, clocks, hold area, SLVT, idle power, IR split, flat timing; the release build |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, review table |
| `runs/` | run table, records, layout pictures and `signoff.csv` |
| `tests/` | model tests, test inputs (`cases/`) |
