Release 1.0 build
=================

Release 1.0 is built from a clean clone of commit ``d1146aa`` (started at
``efee202`` and moved to ``eed0972``, see Part 1, then to ``7072307``,
``a77353a`` and ``d1146aa``, see Part 2) with an empty build folder, by ``scripts/release.sh``: both levels from the committed
files, both sign-off runs under the release bars (``signoff run
--release``, which compares its figures with ``runs/signoff.csv``), the own
checks, the scan shift and the hand-off views. This
record gives the plan, the split, and what each part of the build has made
so far. **The release build is not finished**: its lane is built and
signed off and the top is built to GDS with its timing at every corner
(below), but the top's sign-off, the own checks and the views have not run;
the design is not signed off from it.

Plan
----

Each step's time, from the stage times (``reports/STAGE.seconds``) of the
runs named, at the thread counts that the flow pins (eight for the lane and
the top's placement stages, twelve for the top from the clock tree on):

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Time
     - From
   * - ``lane``
     - ``make finish LEVEL=spy_lane``: the lane to GDS, its views, timing at
       every corner
     - 5,012 s
     - lane_pass5 (stages without the global route, whose time that build
       did not keep)
   * - ``signoff-lane``
     - the lane's sign-off on three cores, beside the top's build
     - 1,748 s (beside the top's build)
     - lane_pass5
   * - ``top-route``
     - the top from synthesis to the routed database
     - 8,422 s
     - top_pass5
   * - ``top-eco1``
     - first post-route round
     - about 5,400 s (3,962 s on the fifth pass, before the port clock list
       and the slew target)
     - top_pass5, top_pass5_round3
   * - ``top-eco2``
     - second post-route round
     - 5,446 s
     - top_pass5_round2
   * - ``top-eco3``
     - third post-route round
     - 5,429 s
     - top_pass5_round3
   * - ``top-finish``
     - closing swap, fill, GDS, timing at every corner
     - 1,615 s
     - top_pass5_round3
   * - ``signoff-top``
     - the top's sign-off on twelve cores
     - 6,846 s alone (9,555 s beside the own checks)
     - top_pass5_round2, top_pass5_round3
   * - ``own-checks``
     - the own checks of both levels, then the scan shift
     - about 4,900 s beside sign-off (the flat checks and idle power; the
       IR split waits for sign-off's report), and 1,375 s for the scan shift
     - top_pass5_round3
   * - ``views``
     - ``make views``
     - 358 s
     - top_pass5_round3

That is about 12 h 30 min from an empty build, so ``make signoff`` cannot
finish in about six hours from an empty build on this machine. The three
post-route rounds, whose patch routes every net again, are 4 h 30 min of
it, and the top's sign-off about 1 h 55 min.

Split
-----

The build is split at the steps of ``scripts/release.sh``. Each part starts
the script again in the same checkout and build folder, with ``--until``
naming the last step that fits; make goes on from the last stage that it
finds current (its stamps are content hashes), and a sign-off step is done
once its marker in ``build/release`` holds the commit and its report holds a
verdict. Every result is still rebuilt from the committed files of one
commit. The parts:

1. ``lane`` and ``signoff-lane``: about 1 h 55 min.
2. ``top-route``, ``top-eco1`` and ``top-eco2``: about 5 h 20 min
   (``scripts/release.sh --until top-eco2`` in the same clone).
3. ``top-eco3``, ``top-finish``, ``signoff-top``, ``own-checks`` and
   ``views``: about 5 h 40 min, or two parts if a session cannot take it.

Part 1
------

The clone was made at 14:46 UTC on 2026-12-28 into a folder of its own,
with ``build`` a link to an empty folder. A first start of ``scripts/release.sh
--until top-eco1`` ran the lane's stages from synthesis to the scan stage
and was stopped about 90 s in, during the lane's global placement, to stop
after the lane instead (the session could not hold the top's route). The
timed start, ``scripts/release.sh --until lane``, began at 14:50:17 UTC; make
took the stages that the first start had finished as current, so the lane
step's time leaves out about 90 s.

* ``lane``: 4,330 s, exit 0 (the stages' own times add up to 4,406 s with
  the 83 s of the first start; the detailed route 3,136 s, against 3,833 s
  beside the top's build on the fifth pass). The lane came out the same as
  the signed-off fifth pass (record ``lane_pass5``): its Liberty views at
  every corner and its GDS are equal byte for byte to that build's, its
  SPEF differs only in the date line, and its route and final reports are
  equal.
* ``signoff-lane``, first start: stopped at once, ``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own``.
  The script had asked for ``--release --record``; it now asks for
  ``--release`` alone (``eed0972``). The clone was moved from ``efee202`` to
  ``eed0972`` at 16:03:01 UTC. Between the two commits only the script,
  records, documents and one comment in ``flow/top_eco_settings.tcl``
  changed, none of them the lane's inputs: the script's ``make finish
  LEVEL=spy_lane`` on ``eed0972`` found every lane stage current (0 s).
  From here on the release is the build of ``eed0972``.
* ``signoff-lane``, at 16:03:02 UTC on twelve cores, since nothing else
  ran: **SIGNOFF PASS** under the release bars, 28 checks passed (frozen,
  macros, antenna, rebuilt, levels and faults not applicable), 791 s,
  exit 0; its record check found every main figure within 2% of
  ``runs/signoff.csv``. Figures from its ``report.json``: setup +4.6 ps at
  SS (+166.8 / +202.4 ps at TT / FF), hold +5.4 ps at FF (+16.8 / +29.4 ps
  at TT / SS), the same in mode shift; clock-pin slew 37.7 ps; power 9.49 mW, of which the clock
  3.95 mW; static drop 0.337%; 23,551 cells, 5,276.3 um2 of cells in a die
  of 9,091.7 um2.

The first part ended at 16:16:13 UTC. ``build/release/times.txt`` in the
clone holds each step's start and time, and the clone stays at ``eed0972``
for the later parts. The lane's own checks were started in the clone after
it, ahead of their step (``make -k own-checks-lane OWN_THREADS=8``,
829 s, exit 0), and all passed, with the fifth pass's figures:
``core_clk`` skew 48.1 / 42.2 / 40.1 ps and ``lnk_clk`` skew 26.3 / 21.1 /
18.9 ps at SS / TT / FF (at most 80 ps), ``lnk_clk`` insertion 220.9 ps at
SS (at most 350 ps); hold-repair area 1.64% at every corner and mode (1,184
cells, 86.3 of 5,276.3 um2); SLVT 7.57% (2,193 of 28,954 cells); static drop
0.337% on VDD and 0.285% on VSS; the 288 endpoints of the lane's crossings
in mode shift each a scan flop's D pin with SE at 1, at every corner; idle
power 9.3% of full load at TT (0.887 of 9.510 mW). The scan shift and the
top's checks wait for their steps.

Part 2
------

``scripts/release.sh --until top-eco2`` started at 17:27:55 UTC in the same
clone at ``eed0972``; the lane step found every stage current (1 s) and the
top's route began. While it ran, the idle-power check was extended to every
corner, and on the fifth passes the lane read 17.9% at SS, a miss (record
``lane_leakage``). The top's route was stopped at 18:41:17 UTC, 74 min in,
during its global route, and the clone was moved to ``7072307``, whose
lane ECO stage recovers leakage at SS. Every top stage reads the lane's
views, so the top is built again from synthesis on ``7072307``; its
stopped stages are not part of the release.

``scripts/release.sh --until top-eco1`` then started at 18:41:17 UTC:

* ``lane``: 574 s, exit 0. Make found the lane's stages up to the route
  current and ran the routed stage's extraction, the ECO stage (its
  leakage recovery kept 817 leaf buffers in LVT and 8,948 cells in RVT;
  8 went back; setup at SS +4.61 to +9.15 ps), fill and outputs, GDS,
  views and timing. Flow timing at SS / TT / FF: setup +9.1 / +170.9 /
  +206.9 ps, hold +33.9 / +18.7 / +9.5 ps, the same hold in mode shift;
  ``core_clk`` insertion 288.0 ps at SS.
* ``signoff-lane`` on three cores beside the top's route: **SIGNOFF FAIL**,
  2,431 s. Electrical failed at SS in both modes, 6 pins over the 320 ps
  slew limit, the worst 331.1 ps at ``row_data[14]/SI``, each on the net
  of a cell that the recovery had taken to RVT. The top's route was
  stopped 27 min in, and the recovery now puts back a swap whose net reads
  more than 272 ps (``a77353a``, record ``lane_leakage``).

``scripts/release.sh --until top-route`` then started at 19:22:48 UTC on
``a77353a``:

* ``lane``: 622 s, exit 0, from the routed stage's extraction on. The
  recovery took 818 leaf buffers to LVT and 8,955 cells to RVT, put back 4
  for slew and 8 for slack, and read setup at SS from +4.61 to +9.15 ps.
  Flow timing is the same as above to the tenth of a picosecond.
* ``signoff-lane`` on three cores beside the top's route: 27 checks
  passed, and the record check failed alone: the lane's power, 8.90 mW,
  is more than 2% under the recorded 9.49 mW, which is what the recovery
  was for. Release runs compare their figures with ``runs/signoff.csv``
  and do not write it, so the lane was signed off once more without the
  release bars and with ``--record`` (``signoff run signoff/spy_lane.toml
  -j 3 --record``, 2,469 s, into a folder of its own): **SIGNOFF PASS**,
  27 checks. ``runs/signoff.csv`` with its figures was committed as
  ``d1146aa``, the clone moved there at 21:05:06 UTC (records and the
  figures file only), and the lane's release sign-off ran again with the
  script's command (``signoff run signoff/spy_lane.toml -j 3 --release``):
  **SIGNOFF PASS** under the release bars, 28 checks passed (frozen,
  macros, antenna, rebuilt, levels and faults not applicable), 2,586 s
  beside the top's route, exit 0, its marker holding ``d1146aa``. Figures
  from its ``report.json``: setup +9.15 ps at SS, hold +9.5 ps at FF, power
  8.90 mW (the clock 3.47 mW), static drop 0.336%, 28,954 cells placed,
  5,276.3 um2 of cells; coverage 99.0% of lines and 98.6% of branches,
  mutants 90.0% and 95.0% of the control set. The failed lane sign-off of
  ``a77353a`` was taken off ``build/release/failed.txt``.
* The lane's own checks, run in the clone on that sign-off's outputs
  ahead of their step (``make -k own-checks-lane OWN_THREADS=2``): all
  pass. ``core_clk`` skew 50.6 / 44.3 / 41.5 ps and ``lnk_clk`` skew 22.5 /
  18.8 / 17.6 ps at SS / TT / FF, ``lnk_clk`` insertion 220.8 ps at SS;
  hold-repair area 1.64% at every corner and mode; SLVT 4.75% (1,376 of
  28,954 cells); drop 0.336% on VDD and 0.284% on VSS; the shift crossings'
  288 endpoints at every corner; idle power 14.4% / 9.1% / 8.8% of full load
  at SS / TT / FF (1.088 of 7.573, 0.808 of 8.920 and 1.034 of 11.698 mW).
  The lane's scan shift on its final database (``make scan-shift
  LEVEL=spy_lane DB=build/spy_lane/final.odb``) flushed all eight chains
  (999 and 1,000 stages) in 23 s.

.. image:: images/spy_lane_release_final.png
   :alt: spy_lane routed, release build with the leakage recovery

* ``top-route`` on the recovered lane's views, beside the lane's three
  sign-off runs: 10,250 s, exit 0 (8,422 s planned alone). The stages'
  own times: synthesis 24 s, floor plan 11 s, power grid 202 s, global
  placement 400 s, placement 264 s, scan stitch 207 s, clock tree 654 and
  273 s, shift hold 263 s, global route 3,391 s, detailed route 4,541 s.
  At global route, before the post-route rounds: setup -96.7 ps at SS
  (``core_rst_n_sync`` into ``core_rst``; the worst paths from lane 2's
  pins -29.4 ps), hold -11.0 ps at SS, 33 wide nets split with 135
  buffers, no overflow. The detailed route ended with no violation after
  eight iterations, and no net breaks the antenna rule. The script ends an
  ``--until`` part by waiting for its lane sign-off job, which was the
  failed run of ``a77353a``, so its last line says that the lane's
  sign-off did not pass; the run of ``d1146aa`` above passed.

Part 2 ended at 22:24 UTC on 2026-12-28 with the routed top. The three
post-route rounds (about 4 h 30 min) are the next part, then the top's
finish, sign-off, the own checks and the views (about 4 h).

Part 3
------

``scripts/release.sh --until top-eco3`` started at 23:27:11 UTC on
2026-12-28 in the same clone at ``d1146aa``; the lane and ``top-route``
steps found every stage current (1 s each). The three post-route rounds ran
alone on the machine, each at the twelve threads that the flow pins. A
second start, ``scripts/release.sh --until top-finish``, followed at
03:40:08 UTC on 2026-12-29; it found the lane, the route and the three
rounds current (1 to 2 s each) and ran the finish.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Planned
   * - ``top-eco1``
     - 5,350 s
     - about 5,400 s
   * - ``top-eco2``
     - 4,779 s
     - 5,446 s
   * - ``top-eco3``
     - 5,029 s
     - 5,429 s
   * - ``top-finish``
     - 1,300 s
     - 1,615 s

Each round starts with a threshold swap on the routed stage's own
extraction, then makes its lists (port clocks, hold in both modes, setup)
and patches: repair buffers, hold cells and repeaters, a new global route
of the changed nets and a detailed route of every net on its guides. From
each round's reports (``reports/ecoN_swap.txt``, ``ecoN.txt`` and the lists'
logs), at SS unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2
     - Round 3
   * - setup before the swap
     - -104.2 ps
     - -24.1 ps
     - +12.1 ps
   * - swaps (for setup, for slew)
     - 235 (215, 20)
     - 24 (23, 1)
     - 0
   * - setup and hold after the swap
     - +5.1 ps, +5.2 ps
     - +11.9 ps, +24.2 ps
     - +12.1 ps, +25.5 ps
   * - pins over the libraries' slew limit before the swap
     - 187
     - 1
     - 0
   * - hold list, func (endpoints, worst as listed)
     - 197, -106.5 ps
     - 22, -29.0 ps
     - 5, +2.3 ps
   * - hold list, shift
     - 143, -24.7 ps
     - 17, -29.0 ps
     - 5, +2.3 ps
   * - setup list
     - 270 endpoints
     - 30
     - 6
   * - pins over the 272 ps slew target before the patch
     - 555
     - 77
     - 1
   * - hold cells (endpoints)
     - 503 (197)
     - 32 (22)
     - 5 (5)
   * - slew repeaters, wide nets split
     - 57, 1 (2 buffers)
     - 2, 0
     - 0, 0
   * - new cells, nets changed
     - 701, 1,102
     - 48, 95
     - 7, 21
   * - detailed route
     - 0 violations, peak 30.4 GB
     - 0 violations
     - 0 violations, peak 31.3 GB

The hold lists take paths across lane pins 14 ps worse than the lanes'
views read them, so their worst listed figures lie below the timer's; the
third round's five endpoints are listed by that margin and are met in the
timer. The port clock list of each round took the ``axi_clk`` group's
buffers out and chose its leaves again (widest port register offset 74.3,
66.6 and 66.8 ps at SS in the list, against sign-off's bar of 89.1 ps), and
placed no delay cell ahead of the group's root.

``top-finish`` ran the closing swap on the third round's routed wires (no
swap: setup +5.6 ps, no pin over the slew limit), fill, outputs, GDS, the
picture and the timing at every corner and mode, one session each on the
flow's extraction. Flow timing:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Hold, shift
   * - SS
     - +5.6 ps (``lane_idle[7]`` into ``drained``)
     - +25.8 ps
     - +25.8 ps
   * - TT
     - +164.8 ps
     - +12.4 ps
     - +12.4 ps
   * - FF
     - +231.4 ps
     - +2.0 ps (lane 6's ``lane_copy[37]`` into ``lane_copy[20]``)
     - +2.0 ps

No endpoint violates at any corner or mode. The database holds 46,773
cells, 105,595.5 um2. The flow's clock report at SS reads ``core_clk``
from 316.6 ps (``u_bank0.axi_modify``) to 699.9 ps (``op_addr[6]``), 383.4
ps apart, where the top of the fifth pass's third round read 319.6 to
627.5 ps (``north_rec_data[422]``). A scratch session on ``final.odb`` at SS
traced the late end: ``op_addr[6]`` hangs below the readback gate, a second
gate and three leaf buffers in a row that the post-route rounds' clock-leaf
lists added (``eco_clock_leaf_*``, 72.5 ps for the last alone). So flat
``core_clk`` insertion is likely to read above the fifth pass's 627.5 ps at
SS, which misses the 595 ps target already; the own checks after sign-off
will measure it.

.. image:: images/castres_spy_release_final.png
   :alt: castres_spy routed, release build, after the third post-route round

A preview of the flat checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks read the top's sign-off run, which has not run. To see what
they face, the flat timing check (SS and FF) and the flat clock check (SS),
mode func, were run from the main checkout on a scratch folder that stands
in for the top's sign-off run: the release's ``final.v``, the flow's single
extraction ``final.spef`` in place of each corner's parasitics, and the
Liberty copies of the fifth pass's sign-off run; the lane side is the
release lane's sign-off run. These are scratch figures on the flow's
extraction, not the release's own checks:

.. code-block:: text

   flat_setup_wns SS func       -57.9 ps (at least 0) FAIL
   flat_hold_wns SS func         25.8 ps (at least 0) PASS
   flat_setup_wns FF func       123.3 ps (at least 0) PASS
   flat_hold_wns FF func          2.0 ps (at least 0) PASS
   insertion_core_clk SS func   699.9 ps (at most 595) FAIL over 49846 registers
   insertion_axi_clk  SS func   537.2 ps (at most 715) PASS over 148 registers
   skew_core_clk      SS func   338.1 ps (at most 100) FAIL over 49846 registers

* Flat hold at FF is met by 2.0 ps, where the fifth pass missed by 1.44 ps:
  the 14 ps lane-pin margin of the hold lists holds on these wires.
* Flat setup misses at SS on two endpoints, both behind cells of the lane
  that its leakage recovery took to RVT:

  - -57.9 ps from the top's ``scan_lockup_3`` into lane 0's scan input
    (``u_align_buffer.slot_tag[0][16]/SI``): the lane's ``scan_in_buffer_3``,
    BUFx2 in RVT, takes 153.9 ps behind a long wire. The lane's functional
    constraints give ``scan_in`` a 300 ps budget, so the path is timed in
    mode func although ``scan_en`` is held at 0 there.
  - -6.25 ps from the spine's ``reset_n_out`` into lane 7's ``core_rst``
    through ``core_rst_n``: the lane's ``input2685``, BUFx2 in RVT, takes
    151.2 ps at 258.6 ps of input slew. The top on the lane's views reads
    the same path at +56.55 ps (scratch session on ``final.odb``, SS), so
    the views are about 63 ps optimistic there. By estimate, about 17 ps of
    that are the lane constraints' 5% derates on the lane's data and clock
    paths (about 107 and 237 ps in the flat path), which the views leave
    out (record ``lane_view_hold``); the rest was not traced.

  The recovery chose those cells because the lane's own port budgets showed
  more than 200 ps of setup slack, the weakness that the probe of Part 2
  found on the output spy paths. Taking the cells on port paths out of the
  recovery is the fix at its cause. It changes the lane's ECO stage and so
  every top stage after it, which is a new release build.
* Flat ``core_clk`` insertion is 699.9 ps and skew 338.1 ps at SS, against
  627.5 and 262.2 ps on the fifth pass: the latest register is
  ``op_addr[6]``, below the clock-leaf chain above.

Part 3 ended at 04:02 UTC on 2026-12-29. The top's sign-off under the
release bars (about 1 h 55 min on twelve cores), the own checks with the
scan shift (about 1 h 45 min) and the views (about 6 min) are the next
part: ``scripts/release.sh`` with no ``--until`` in the same clone.
