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

The design is **not signed off**. The lane's RTL was changed at commit
`c28e766` to mend three faults that lost or withheld data (a word record lost
at the least live spacing, a stalled link frame written into the input spy
after AXI owned it, and a stalled or stopped link keeping the record banks
closed after a disarm; `runs/lane_pass6.rst`). The lane's seventh pass, on
that RTL, is **SIGNOFF PASS** (27 checks, `runs/lane_pass7.rst`): its floor
plan now keeps the die within its area goal (9,085.4 um2, at most 9,092),
its leakage recovery leaves the port paths in LVT, setup is +10.6 ps at SS
and hold +9.6 ps at FF, and every own check of the lane passes (idle power
14.8% at SS, 0.2 points under the limit). The top's signed-off layout (the
fifth pass with its third post-route round, **SIGNOFF PASS**, 29 checks) and
the release build's top, which reached GDS but not sign-off, hold the lane of
the RTL before `c28e766`. The top's sixth pass, on the seventh pass's views, is routed
to GDS (`runs/top_pass6.rst`, flow of `5f63d49`): after three post-route
rounds and the closing swap its own timing on the lanes' views meets every
corner and mode (setup +8.5 ps at SS, hold +3.2 ps at FF), with no router
violation. Its sign-off, flat check, own checks and scan shift had not run
when this was written, so it is not signed off. The top's figures below are
the fifth pass's, from the old lane. On them the project's own
checks miss four targets at the top: flat, `core_clk` comes to 627.5 ps of
insertion and 262.2 ps of skew at SS (targets 595 and 100 ps), flat hold
misses by 1.44 ps at FF on one endpoint across lane 1's record interface,
and the top's idle power is 99.0% of its load at TT (target 15%, missed at
every corner). Release 1.0 is not made.

The RTL was **frozen** at commit `da3b575`, as `runs/rtl_freeze.rst` records.
From there on an RTL change needs a reason from a report, a review or a
failing test. The top's root clock gates, which the idle-power split called
for, are the first such change (`runs/top_idle_gating.rst`).

## Targets and results

Figures at SS 0.63 V 100 C with 27 ps uncertainty and 5% derates, hold at FF,
unless noted. "Run" names the record in `runs/`. Top figures rest on the
SRAMs' typical-only views. The lane column is the seventh pass, on the
repaired RTL; the top column is the fifth pass, built on the lane of the RTL
before the repair. The runs were built from these commits: `lane_pass7` from
`8724cd3` (sign-off with the bench of `7c61f6f` and the pending list of
`fcd66ea`), `lane_pass6` from `7531877` (sign-off with the bench of
`9f6f1c0`; its two post-route swaps, which ran at that commit in
`flow/spy_lane_eco.tcl`, are kept outside the build in
`flow/retired/spy_lane_pass6_swaps.tcl`),
`release_1_0` (its lane part) from `a77353a`, `lane_pass5` from `1789333`,
`top_pass5_round3` from `cc7b96d`, `top_idle_gating` from `8ce247a`,
`rtl_freeze` from `da3b575`, and `lane_leakage` measured `lane_pass5` and
`top_pass5_round3` with the checks of `7072307`.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| core_clk setup | 0.891 ns | +10.6 ps after extraction | +5.0 ps at SS after the third post-route round and the closing swap, met at every corner and mode | lane_pass7, top_pass5_round3 |
| hold | every corner and mode | +9.6 ps at FF, func and shift | +2.4 ps at FF, +16.8 ps at TT, +27.4 ps at SS, func and shift | lane_pass7, top_pass5_round3 |
| flat timing | met at every corner and mode | – | setup +4.6 ps at SS; hold -1.44 ps at FF in mode func on 1 endpoint across lane 1's record interface (missed), met at SS and TT and in mode shift | top_pass5_round3 |
| bench_crossing_cycles | at most 28 | 27.96 | 27.96 | bench |
| cells (synthesized) | lane 50,000, top 32,000 | 25,318 | 31,541 on the fourth pass, 32,466 with the root gates | lane_pass4, rtl_freeze, top_idle_gating |
| starting utilization | 58% | 58.0% with scan flops | 58.2% of the core with macros | lane_pass7, rtl_freeze |
| SLVT share | at most 32% | 4.55% | 3.93% | lane_pass7, top_pass5_round3 |
| skew | 80 ps in a lane, 100 ps flat | core 63.0 ps, lnk 50.3 ps at SS | core_clk 262.2 / 221.1 / 202.4 ps flat at SS / TT / FF (missed) | lane_pass7, top_pass5_round3 |
| insertion | lnk_clk 350 ps, core_clk 595 ps, axi_clk 715 ps | lnk 232.8 ps, core 297.5 ps (flow report) | core 627.5 ps flat at SS (missed; 510.7 ps at TT, 452.8 ps at FF), axi 524.4 ps | lane_pass7, top_pass5_round3 |
| hold-repair area | 8% lane, 10% top | 2.04% at every corner and mode | 6.03% at every corner and mode | lane_pass7, top_pass5_round3 |
| idle power | at most 15% of full load at every corner | 14.8% / 9.2% / 9.0% at SS / TT / FF (17.9% at SS on the fifth pass before the leakage recovery) | 99.9% / 99.0% / 99.1% at SS / TT / FF with the root gates (missed), 6.292 of 6.355 mW at TT on the sign-off netlist and parasitics | lane_pass7, lane_leakage, top_pass5_round3 |
| static IR drop | 1% lane, 2% top, 3% per rail | VDD 0.277%, VSS 0.286% | VDD 1.873%, VSS 1.993%; with the fifth-pass lane's, 2.211% and 2.279% | lane_pass7, top_pass5_round3 |
| DRC, LVS, routing | no error beyond a stock block's | pass | pass | lane_pass7, top_pass5_round3 |
| coverage | 90% lines and branches | 99.1%, 98.6% | 98.9%, 98.1% | lane_pass7, top_idle_gating |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 95.0% | 93.3%, 90.0% | lane_pass7, top_idle_gating |
| scan shift | every chain flushes | 8 of 8 (1,000 to 1,001 stages) | 8 of 8 (8,717 to 8,725 stages) | lane_pass7, top_pass5_round3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks | lane_pass7, top_pass5_round3 |

## Status

* **Lane, seventh pass.** The floor plan rounds the core's height down to
  whole rows and its width up to whole sites, which brings the die to
  9,085.4 um2 (the sixth pass's 9,099.1 missed the goal). The lane's leakage
  recovery leaves every cell on a port path in LVT, since a top built on a
  recovered lane missed flat setup behind such cells, and takes cells to RVT
  from 150 ps of slack instead of 200. Built from the floor plan in 140 min
  with no post-route swap: setup +10.6 ps at SS, hold +9.6 ps at FF,
  **SIGNOFF PASS** (27 checks), own checks all pass, scan shift 8 of 8. A
  new replay case catches the sixth pass's mutant survivor 18
  (`runs/lane_pass7.rst`, `runs/bench.rst`).
* **Lane RTL repair and sixth pass.** Three faults of the lane's RTL were
  mended at `c28e766`: an age-out record now follows the word records still
  waiting, a frame under way when capture ends gets 48 cycles to reach row 7,
  and the link side stops at a disarm while the core side waits for it at
  most 63 cycles. The bench gained a run (`stalls`) and cases in `alignment`
  and `drain`; each failed on the RTL before the repair and passes on it.
  The lane, built again from an empty folder, needed two SLVT swaps on its
  tag compare after routing (setup -10.46 ps at SS before them, +9.0 ps
  after). Its sign-off failed only the die-area goal, which the seventh
  pass meets (`runs/lane_pass6.rst`).
* **Lane, fifth pass.** Rebuilt from its floor plan with the new tree and
  constraints: `core_clk` insertion 281.6 ps at SS after extraction (418 ps on
  the fourth pass), setup +4.6 ps, hold +5.4 ps at FF. Its first sign-off run
  failed electrical by one pin (322.0 ps of slew against 320 ps at the end of
  an 80 um scan link); the link's driving flop takes the SLVT flavour after
  routing, and the second run gave **SIGNOFF PASS**. Own checks pass:
  hold-repair area 1.64%, SLVT 7.57%, idle power 9.3%, drop 0.337% / 0.285%;
  scan shift flushes all eight chains (`runs/lane_pass5.rst`).
* **Top, fifth pass.** The lanes' insertion in the tree stage was read from
  the wrong pin of the lane view, so the fourth pass's lane branch was built
  47 ps late; that is fixed. The tree stage judges each root gate on every
  register below it (design review row 22), undoes late-gate moves that do
  not help, and repeats the lane branch on both arms. Wide nets are split
  before global route, and the test controls are freed for every electrical
  repair. The second attempt's global route read setup -96.3 ps and hold
  -64.7 ps at SS; routed and patched in one post-route round, it came to
  setup +5.6 ps at SS (met at every corner), hold -34.9 ps at FF on 2
  endpoints and 42 pins over the slew limit at SS. Sign-off of that database
  (1 h 43 min): **SIGNOFF FAIL**, 26 checks passing,
  among them drc, lvs, routing, equiv, gatesim, crossings and ir; clocks
  fails on the port registers of both clocks, which stand 121 to 133 ps off
  their clock's mean at SS; slack and electrical are open. Flat, setup is met
  at every corner and hold misses on the same endpoints; `core_clk` insertion
  is 628.5 ps at SS (871.8 ps on the fourth pass) and skew 262.9 ps. Own
  checks: hold-repair area 5.80%, SLVT 3.94%, drop 1.873% / 1.993%, scan
  shift flushes all eight chains, idle power 98.9% (`runs/top_pass5.rst`).
* **Top, third post-route round and closing swap.** The second round's
  misses led to four changes in the post-route stages: each round takes out
  the port clock group's earlier delay cells and chooses them again on its
  own extraction (none this time; widest `axi_clk` offset 67.1 ps at SS in
  the list), the patch repairs slew to 272 ps, 15% under the limit (99 nets
  on the second round's extraction; 104 buffers and 24 repeaters), wide nets
  still over that are split, and the hold lists take paths across lane pins
  8 ps worse than the lanes' views read them (40 endpoints, which mended lane
  3's record interface). The round's own slew repair put a weak repeater on
  a net that it saw without wires, and setup missed by 6.5 ps at SS on one
  endpoint; a closing threshold swap on the routed wires (7 cells, no route
  change) brought it to +5.0 ps. Run by hand from the second round's
  database (patch 85 min, no router violation; about 27 min of swaps, fill,
  GDS and timing): setup +5.0 ps at SS and hold +2.4 ps at FF, no pin over the
  slew limit at any corner in the flow's timer. Sign-off of the result (2 h 39 min beside the own checks): **SIGNOFF PASS**, 29 checks, electrical and clocks among them (`axi_clk`'s port registers within 64.3 ps of the mean at SS, bar 89.1 ps). Flat hold
  now misses by 1.44 ps on one endpoint across lane 1's record interface,
  where the views read the path 10.58 ps: the lanes' views read `rec_ready`
  about 12 ps above the flat timing, more than the 8 ps margin
  (`runs/top_pass5_round3.rst`).
* **Lane views against flat hold.** The 12.0 ps by which the views read
  lane 1's `rec_ready` above flat timing at FF come from the views:
  `write_timing_model` leaves the lane constraints' 5% derates out of the
  hold constraints (8.0 ps on the lane's clock path, 1.9 ps on its data
  path) and times them at an ideal clock slew (3.6 ps at the 60 ps that the
  top gives). The post-route hold lists now take lane-pin paths 14 ps worse
  than the views read them (8 ps before); no round has run with it yet
  (`runs/lane_view_hold.rst`).
* **Idle power at every corner and the lane's leakage.** The idle-power
  check now runs at SS, TT and FF. The fifth-pass lane missed at SS
  (17.9%), where 0.88 of its 1.55 mW idle is leakage and 0.52 mW of that
  is in its SLVT clock tree. The lane's ECO stage now takes the tree's leaf
  buffers to LVT and LVT cells with more than 200 ps of setup slack at SS
  to RVT, on the routed stage's own extraction, and puts back swaps whose
  nets read more than 272 ps of slew or that lie on paths under 10 ps. Its
  first build left 6 pins over the slew limit, which the slew rule mends.
  Built and signed off in the release build (**SIGNOFF PASS** under the
  release bars, 28 checks):
  idle power 14.4% / 9.1% / 8.8% at SS / TT / FF, setup +9.2 ps at SS,
  hold +9.5 ps at FF, `core_clk` insertion 288.0 ps (281.6 before).
  Under the fifth-pass top, which was built on the old views, the
  recovered lane reads flat setup -60.7 ps at SS on its output paths into
  the output spy SRAMs and flat hold -3.3 ps at FF (a probe), so the top
  must be built again on the new views, as the release build does.
  `make sram-power` gives each SRAM's power, 0.131 mW idle and up to
  0.210 mW under the workload at TT (`runs/lane_leakage.rst`,
  `runs/release_1_0.rst`).
* **Release build.** `scripts/release.sh` builds both levels from the
  committed files, signs both off under the release bars, runs the own
  checks and the scan shift and writes the views, timing each step. From an
  empty build it takes about 12 h 30 min here (three post-route rounds that
  route every net again are 4 h 30 min of it), so it runs in parts: the
  script stops after the step that `--until` names and goes on from there
  when started again. Its lane is built and signed off with the leakage
  recovery, and its top is routed on the new lane's views (0 router
  violations, 10,250 s). The three post-route rounds took 5,350, 4,779 and
  5,029 s (hold lists of 197, 22 and 5 endpoints, 0 router violations each)
  and the finish 1,300 s: flow timing setup +5.6 / +164.8 / +231.4 ps and
  hold +25.8 / +12.4 / +2.0 ps at SS / TT / FF, both modes met. The flow's
  clock report at SS reads `core_clk` up to 699.9 ps, on a register below
  three clock-leaf buffers that the rounds added (627.5 ps on the fifth
  pass), so flat insertion is likely to miss by more than before. A scratch
  preview of the flat checks on the flow's extraction (not the release's own
  checks) reads flat hold met at FF (+2.0 ps, the 14 ps lane-pin margin
  holds), flat setup missed at SS by 57.9 and 6.25 ps on two lane input
  paths behind cells that the lane's leakage recovery took to RVT (the
  views read one of them at +56.55 ps), and `core_clk` insertion 699.9 ps
  and skew 338.1 ps at SS. The top's sign-off, the own checks and the views
  are its next part (`runs/release_1_0.rst`).
* **Post-route stages.** Three rounds of threshold swaps, lists and patch
  follow the route, then a closing swap. Each round's lists find the port
  registers off their clock's mean and clock them again, give far clock
  sinks a leaf, split wide nets, repair slew to 15% under the limit and put
  hold chains ahead of the fast corner's endpoints; every net is then routed
  again on its kept guides (`runs/top_pass4.rst`, `runs/top_pass5_round2.rst`,
  `runs/top_pass5_round3.rst`).
* **Clock trees.** The floorplan document shares the 595 ps of flat
  `core_clk` insertion as 50 ps to the root, 220 ps of trunk, 300 ps in the
  lane and 25 ps of margin. The lane's tree in SLVT cells, without dummy
  loads and with its root gate beside the port, is routed in the lane's fifth
  pass (281.6 ps at SS, `runs/lane_pass5.rst`). The top's tree in SLVT cells
  (`runs/top_tree_slvt_trial.rst`) is routed in the top's fifth pass, where
  it spreads out on the routed wires (above).
* **Lane constraints.** The lockup latches' crossing is bounded in mode func
  (`runs/lane_lockup_bound.rst`), and the lane's crossings have no hold check
  in mode shift, with a proof that every endpoint is a scan flop's D pin held
  off by `scan_en` (`make check-shift-crossings`,
  `runs/lane_shift_crossings.rst`). Both are in the lane's fifth pass.
* **Own checks** read sign-off's Liberty copies at both levels, so mode shift
  times the registers behind clock gates.
* **Top root gates.** 36 gates on `core_clk` now stop the north status
  copies, north record slices, mismatch merge, SRAM access stages and
  readback while they hold still. After the design review (rows 23 and 24),
  the lane-end status copies, the lane slices and the readback's request run
  on the free clock again, so no lane port and no `axi_clk` path ends at a
  gate enable. The bench, coverage, mutants, gated-clock watch and four-state
  check pass, and a lockstep run against the RTL before the gates found no
  difference. Scaled from the third pass's rows, the top should draw about
  5.4 mW in idle instead of 10.446 mW, but about as much under the workload,
  which leaves these groups idle too, so its idle share stays near 100%. This
  was an estimate; on the fifth pass's first global route the top drew
  6.455 mW idle against 6.526 mW under the workload, 98.9%
  (`runs/top_idle_gating.rst`, `runs/top_pass5.rst`). Row 22, leaf gates
  that synthesis nests behind the root gates, is now handled in the tree
  stage. The top synthesizes to 32,466 cells.
* **Hold by class** and **idle power by group** are measured on the third
  pass (`make hold-classes`, `make idle-power-groups-top`;
  `runs/hold_classes.rst`, `runs/top_idle_power.rst`).
* **Gated clocks.** A watch around the bench (`make test-gates`) fails when a
  gated clock rises while the specification holds its gate closed, the top's
  root gates included, and catches the root-gate mutants that the bench
  alone lets survive. It looks inside the design, which the sign-off bench may
  not, so sign-off's mutants check still counts them (`runs/bench.rst`).
* **Hand-off.** `make views` builds both levels' GDS, LEF, Liberty at each
  corner, netlist, SPEF and SDC into `build/views`; `doc/integration.rst`
  lists them. The top's Liberty model has no timing on its AXI ports, whose
  clock is generated inside the block. `make views` built both levels'
  views from the signed-off databases (lane fifth pass, top fifth pass with
  its third post-route round and closing swap; 5 min 58 s beside a CI
  rehearsal, `runs/top_pass5_round3.rst`). The lanes' views read hold
  across a lane's pins about 12 ps better than flat timing at FF
  (`runs/lane_view_hold.rst`).
* Every miss stands in `signoff/pending` with its figure, and the checks that
  the project measures itself are in the records named above.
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
a time (1,162 s in a clean clone with an empty HOME at commit `5f63d49`,
at the lowest priority beside the top's post-route round on twelve threads;
1,614 s at `098bbb5` beside the top's detailed route).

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
