Seventh pass of the lane: die area and port paths
=================================================

The sixth pass (``lane_pass6``) met timing on the repaired RTL but missed
its die-area goal, 9,099.1 um2 against at most 9,092. The floor plan sized
the core from the synthesized area with its scan flops at 58%, rounded the
width up to whole sites and then the height up to whole rows, and the
repair's logic had taken the width two sites further. This pass changes
three things and lays the lane out again from its floor plan.

* **Floor plan** (``fab2570``). The height is rounded down to whole rows and
  the width up to whole sites, so the core holds the target area with the
  least excess. A width rounded down instead, the first try, gave a die of
  132.624 x 68.580 um (9,095.3 um2) and was stopped after global placement.
  The pass has 237 rows by 2,383 sites: a core of 128.682 x 63.990 um, a die
  of 133.002 x 68.310 um (9,085.4 um2), utilization 0.580 with scan flops.
* **Leakage recovery** (``8724cd3``). A top built on the views of a
  recovered lane had missed flat setup at SS by up to 57.9 ps on lane input
  paths behind cells that the recovery took to RVT (``release_1_0``).
  Cells on a path from an input port or to an output port now keep their
  flavour, and the slack bar falls from 200 to 150 ps to win part of the
  loss back. On the sixth pass's routed data, run in scratch sessions:

  .. list-table::
     :header-rows: 1

     * - Recovery
       - Cells to RVT
       - Idle at SS
       - Setup at SS after
     * - sixth pass (no port rule, 200 ps)
       - about 9,190
       - 14.5%
       - -5.68 ps
     * - port paths kept, 200 ps
       - 7,365 (1,824 port cells left out)
       - 14.8%
       - -5.68 ps
     * - port paths kept, 150 ps
       - 7,734
       - 14.7%
       - -5.68 ps
     * - port paths kept, 120 ps
       - 8,009
       - 14.7%
       - -5.68 ps

  The setup figures leave out the sixth pass's own swaps, which are not in
  these sessions. Idle power used the own check's script with the sixth
  pass's activity files and SS parasitics.
* **ECO list.** The sixth pass's two swaps named cells of its own placement
  and are kept in ``flow/retired/spy_lane_pass6_swaps.tcl``, which neither
  the build nor CI reads. They ran at ``7531877``.

Layout
------

``make finish LEVEL=spy_lane`` from the floor plan on, eight threads, beside
bench runs and a CI rehearsal: 140 min. Synthesis was current
(25,318 cells).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS (ps)
     - Hold FF (ps)
     - Insertion SS core / lnk (ps)
     - Skew SS core / lnk (ps)
   * - placement
     - 188 and 74
     - 26,342
     - +59.1
     - –
     - –
     - –
   * - stitch
     - 127
     - 26,360
     - +12.7
     - –
     - –
     - –
   * - clock tree and repair
     - 213 and 100
     - 29,070
     - +41.1
     - +8.9
     - 296.7 / 229.4
     - 92.0 / 72.5
   * - global route
     - 853
     - 29,221
     - +28.7
     - +8.0
     - 311.3 / 240.6
     - 95.9 / 77.5
   * - detailed route, ECO, final
     - 5,769, 406 and 130
     - 29,221
     - +10.6
     - +9.6 (func and shift)
     - 297.5 / 232.8
     - 99.7 / 79.5

Global route had no overflow (40.7% of the resources used, M2 54.8% at
most), and the detailed router ended with no violation after eight
iterations (16,295 violations after the first) and no antenna net. The ECO stage::

    swaps 3
    leakage: 858 clock leaf buffers to LVT, 7823 cells to RVT over 150 ps
    leakage: 3438 cells on port paths, 2201 of them left in LVT
    leakage: 1 back over 272 ps of slew, 1 back under 10 ps of slack
    leakage: kept 857 leaf buffers and 7822 cells
    leakage: setup at SS 9.07 -> 10.60 ps

No swap was needed for setup. Timing at every corner, one corner and one
mode a session on the extracted parasitics (``reports/timing_*``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +10.6 / +171.1 / +206.9
     - +31.8 / +17.8 / +9.6
   * - shift
     - +4,450.6 / +4,515.7 / +4,553.1
     - +31.8 / +17.8 / +9.6

The skew figures above are the flow's reports over every register. The own
check below measures them as the specification states them.

The scan shift flushes all eight chains of the final database (1,000 and
1,001 stages, 35 s, ``make scan-shift LEVEL=spy_lane DB=build/spy_lane/final.odb``).

.. image:: images/spy_lane_pass7_final.png

Sign-off
--------

``make signoff-lane SIGNOFF_JOBS=6`` (``signoff run --record``), 2,453 s on
six cores beside the top's route: **SIGNOFF FAIL**, 26 checks passed, and
goals failed only on the pending row that the die area no longer needed::

    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row spy_lane:goals:die_area_um2: remove the row

The row was removed (``fcd66ea``) and the run repeated into its own folder
(``SIGNOFF_LANE_OUT=build/signoff/spy_lane.p7b``, five cores):
**SIGNOFF PASS**, 27 checks passed, in 3,265 s beside the top's build
and the own checks. Its 14 figures equal the first run's. The own checks
read the first run's folder (``build/signoff/spy_lane``), on the same
database.

Figures of the first run, also in ``runs/signoff.csv``: die 9,085.4 um2,
setup slack +10.6 ps, hold slack +9.6 ps, power 8.78 mW, 267,834 um of
wire, 15 exceptions covering 899 endpoints. Coverage 99.1% of lines and
98.6% of branches. Mutants 90.0% of 30 (27 caught) and 95.0% of 20
control (19 caught). The survivors are
3, 16, 30 and 91, the ones argued in "Testbench, coverage and mutants";
survivor 18 of the sixth pass is caught by ``replay``. IR drop 0.277% on
VDD and 0.286% on VSS.

The own checks on the first run (``make -k own-checks-lane``), all PASS:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk`` skew (ps)
     - 63.0
     - 50.5
     - 45.1
     - 80
   * - ``lnk_clk`` skew (ps)
     - 50.3
     - 39.8
     - 34.1
     - 80
   * - ``lnk_clk`` insertion (ps)
     - 232.8
     - 179.0
     - 150.9
     - 350
   * - hold-repair area, both modes
     - 2.04%
     - 2.04%
     - 2.04%
     - 8%
   * - idle power
     - 14.8%
     - 9.2%
     - 9.0%
     - 15%

SLVT 4.55% of cells (at most 32%), IR drop 0.277% / 0.286%, and the shift
crossings' proof on 288 endpoints at every corner. The idle share at SS,
1.102 of 7.470 mW, is 0.2 points under its limit, as the scratch sessions
on the sixth pass foretold; the recovery has little room left.

Rebuild from an empty build folder
----------------------------------

The build folder of this pass was lost with its machine. ``make finish
LEVEL=spy_lane`` at ``bf2dabd`` (flow files of this pass) rebuilt the lane
from an empty folder at eight threads, alone for its first 67 minutes:
4,012 s of stage time, 2,644 s of it the detailed route. Every figure came
out as above: setup +28.7 ps at global route, the same ECO lines (3 swaps,
858 and 7,823 cells, 3,438 port cells of which 2,201 stay LVT, setup 9.07 to
10.60 ps) and the same timing at every corner and mode.

``make signoff-lane SIGNOFF_JOBS=3`` at ``34f7e12``, whose bench adds the
window-edge case of the stalls run (``bench``), beside the top's route:
2,429 s, **SIGNOFF PASS**, 27 checks passed. Its 14 figures equal the first
run's, so ``--record`` left ``runs/signoff.csv`` unchanged: coverage 99.1% /
98.6%, mutants 90.0% (27 of 30) / 95.0% (19 of 20), power 8.78 mW, IR 0.277%
/ 0.286%. The own checks were not run again on this folder.

A scratch session ran the detailed router on this pass's routed database
with nothing changed, at three threads, to see whether a post-route patch
could route only what it touched. Pin access took 6.5 minutes, and the first
iteration went over the whole block in 17 minutes and found 243 violations
on the routing that had ended clean. It was stopped there. A patch route
costs about as much as routing every net here, so the top's post-route
rounds keep taking every net's wires off.

Not done and weaknesses
-----------------------

* The top has not been built on this lane in full. Its route started on
  this pass's views in a clean clone (``make top-route``, started 05:04 UTC on the
  commit ``a94b45b``, whose flow files are those of this pass). It had
  reached global route when this record was written: after the tree, setup
  +32.3 ps at SS and hold +11.5 ps at FF, ``core_clk`` insertion 633.1 ps
  and skew 307.2 ps in the flow's report at SS.
* The port-path rule was judged on the sixth pass's data and by its effect
  on idle power. Whether it mends the flat setup miss at the top is known
  only once a top on these views has been checked flat.
* The top's clone wrote the lane's views again from the same database,
  because those stages compared file dates. They take content stamps since
  ``759ee2d``.
* The lane's last input-spy write comes 6 to 9 cycles before the spies open
  to AXI (``lane_pass6``), a margin that no bench case measured when this
  pass was signed off. The stalls run now holds a frame to the last cycle of
  the window, and a scratch probe read 10 cycles (``bench``, Frames at the
  edge of the capture window).
