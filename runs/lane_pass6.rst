Sixth pass of the lane: the repaired RTL
========================================

Three faults of the lane's RTL lost or withheld data with input that the
documents allow:

* A word record was lost with the record FIFO empty. An age-out record took
  the cycle ahead of the word records still waiting, so a crossing with
  eight differing words and an age-out inside its burst needed nine cycles,
  and a live crossing 9 cycles after the first abandoned the last word record
  and counted it in ``sts_drops``.
* A link frame stalled across a freeze was written into the input spy after
  the top had given the spy to AXI, over words that AXI had written with
  OKAY, and AXI reads that met those writes got SLVERR.
* One link stalled inside a frame, or with its clock stopped, at a disarm
  kept its lane from ``sts_idle``, so ``drained`` stayed 0 and every record
  bank read got SLVERR.

The comparator now writes an age-out record after the word records still
waiting, a frame that started in CAPTURING gets 48 cycles after the lane's
capture falls to reach row 7, the link side ends a frame when the
synchronized ``cfg_run`` falls, and the core side waits for the link side
for at most 63 cycles after a disarm. The specification states each rule.

Bench
-----

The bench gained a run (``stalls``) and new cases in ``alignment`` and
``drain``, each seen to fail on the RTL before the change
(``signoff run --only lock,design,bench`` and single runs of the bench):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the change
     - Repaired RTL
   * - ``alignment``
     - BENCH FAIL: lane 0, age-out 1 cycles after the lookup of tag 50, next
       live crossing 9 later: banked kind 2 tag 49 word 0, expected kind 1
       tag 50 word 1; 1 lane record drops
     - BENCH PASS (3.85 s)
   * - ``stalls``
     - BENCH FAIL: frame stalled across a freeze, after the link: lane 0 slot
       2 row 2 half 0 dword 0 reads 80020008 with 0, written 3e1a587c
     - BENCH PASS (1.29 s)
   * - ``drain``
     - BENCH FAIL: lane 0 stalled after row 1: drained still 0 3015 core
       cycles after the disarm
     - BENCH PASS (1.42 s)

On the old RTL every ``alignment`` trial aimed at an age-out 0 to 7 cycles
after the lookup lost a record; the four aimed at 8 cycles lost none, and
the ports cannot tell whether those landed a cycle late. In ``drain``,
``drained`` was read at 102 cycles after the disarm write in all eight
cases, stalled or with the clock stopped, against the 256 of the
interface. A scratch sweep of the frame end (not part of the bench) wrote a
frame in full whose row 7 was on the link up to 46.2 cycles after the
freeze write and cut one from 48.3 cycles, so the lane's last input-spy
write comes about 55 to 58 cycles after the freeze, 6 to 9 cycles before
the spies open to AXI.

The same-cycle sweep in ``alignment`` had shown that a live crossing met an
age-out in one cycle by the age-out record being banked first. With the new
order a same-cycle age-out gives the same pulses and records as one a cycle
later, so the sweep now checks the order and each lane needs an on-time
trial aimed by the arrival that the trial before it measured. A meeting in
one cycle is aimed at but no longer proven at the ports.

Layout
------

``make finish LEVEL=spy_lane`` from an empty build folder, eight threads,
beside the bench's runs. Synthesis gave 25,318 cells.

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
     - 186 and 83
     - 26,562
     - +63.8
     - –
     - –
     - –
   * - stitch
     - 107
     - 26,580
     - +49.8
     - –
     - –
     - –
   * - clock tree and repair
     - 170
     - 28,751
     - +34.1
     - +10.2
     - 277.4 / 222.2
     - 78.4 / 73.1
   * - global route
     - 837
     - 29,219
     - -1.7
     - +6.9
     - 290.8 / 227.7
     - 79.8 / 73.3
   * - detailed route, ECO, final
     - 6,777, 343 and 97
     - 29,219
     - +9.0
     - +7.6 (func and shift)
     - 284.0 / 220.5
     - 83.6 / 73.0

Global route had no overflow, and the detailed router ended with no
violation and no antenna net. Its 6,777 s (3,833 s on the fifth pass) ran
beside the bench's simulations.

The first ECO stage left setup at -5.7 ps at SS on 25 endpoints. On the
routed stage's extraction it read -10.46 ps before the leakage recovery, on
111 paths under 5 ps, all from ``live_crossing_tag[3]`` through its buffer
``place2315`` (BUFx5, LVT) and the tag compare into ``event_ref_words``::

    live_crossing_tag[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   121.49  372.34
    place2315/Y (BUFx5_ASAP7_75t_L)                          57.56  429.90
    _22858_/Y (XOR2x2_ASAP7_75t_R)                           63.39  493.29
    ...
    event_ref_words[19]$_DFF_P_/D                                  1084.79
    slack (VIOLATED)                                                 -5.68

In a scratch session on that extraction the buffer in SLVT gave +3.29 ps,
and the compare's XOR ``_22858_`` in SLVT too gave +4.69 ps, where the
reference pipeline's ``crossing_words[228]`` became the worst path. Both
swaps joined ``flow/spy_lane_eco.tcl``, and ``make finish`` ran the ECO stage
again (the recovery then read +4.69 to +9.01 ps, with 37 swaps back under
10 ps of slack).

Timing at every corner, one corner and one mode a session on the extracted
parasitics (``reports/timing_*``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +9.0 / +172.6 / +210.2
     - +29.8 / +18.5 / +7.6
   * - shift
     - +4,458.2 / +4,483.7 / +4,528.4
     - +29.8 / +18.5 / +7.6

The scan shift flushes all eight chains of the final database (1,000 and
1,001 stages, ``make scan-shift LEVEL=spy_lane DB=build/spy_lane/final.odb``).

.. image:: images/spy_lane_pass6_final.png

Sign-off
--------

``make signoff-lane`` (``signoff run signoff/spy_lane.toml --record``) ran
twice on this database. The first run, on the bench of ``c28e766``, left a
control mutant alive that halves the 48-cycle window (bit 1 of
``finish_left``'s decrement stuck at 0), because the frame under way at the
freeze in ``stalls`` reached row 7 within 20 cycles. That lane's link now
holds row 5 for 26 cycles after the freeze (``9f6f1c0``); with the mutant
applied by hand ``stalls`` fails (lane 1 input spy newest tag 10, the frame
under way at the freeze has 11), and on the RTL as it is it passes.

The second run, 1,523 s on ten cores: **SIGNOFF FAIL**, 26 checks passed,
and goals failed on one item::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 9099.1 (at most 9092)

The floor plan sizes the core from the synthesized area with its scan flops
at 58% and rounds its width up to whole sites. The repair's logic took it
from 2,375 to 2,377 sites (128.358 um), where the fifth pass had
9,091.7 um2. The goal stands as a pending row; mending it moves the floor
plan, so the lane must be laid out again, which did not fit in this work.

Figures, also in ``runs/signoff.csv``: setup slack +9.0 ps, hold slack
+7.6 ps, power 8.86 mW, 282,172 um of wire, 15 exceptions covering 899
endpoints. Coverage 99.1% of lines and 98.6% of branches, mutants 86.7% of
30 (26 caught) and 95.0% of 20 control (19 caught), IR drop 0.371% on VDD
and 0.353% on VSS.

The own checks on that run (``make -k own-checks-lane``): ``core_clk`` skew
46.8 / 38.6 / 35.4 ps and ``lnk_clk`` skew 47.6 / 37.0 / 31.7 ps at SS / TT /
FF (at most 80), ``lnk_clk`` insertion 220.5 ps at SS (at most 350),
hold-repair area 1.77% at every corner and mode (at most 8%), SLVT 4.59% of
cells (at most 32%), IR drop 0.371% / 0.353%, and the shift crossings' proof
on 288 endpoints at every corner, all PASS.
The idle-power check had not finished when the own checks were first
recorded. Its activity files had been written (idle and workload runs both
ending in BENCH PASS), and the check's own command line
(``scripts/idle_power.tcl`` with the sign-off netlist and each corner's
parasitics) was then run by hand on them, outside make:

.. code-block:: text

   idle_power spy_lane   SS  14.5 % of full load (at most 15) PASS, 1.088 mW idle, 7.533 mW workload, 29219 cells
   idle_power spy_lane   TT   9.2 % of full load (at most 15) PASS, 0.813 mW idle, 8.878 mW workload, 29219 cells
   idle_power spy_lane   FF   8.9 % of full load (at most 15) PASS, 1.042 mW idle, 11.642 mW workload, 29219 cells

Survivors of this draw: 3, 16, 30 and 91 are the ones argued in "Testbench,
coverage and mutants". Survivor 18 (``u_ref_pipeline.accept`` stuck at 1 in
``in_crossing``'s update) is new to the draw and not argued there. By
reading the RTL, it shows only when a row other than the expected one
reaches the pipeline, for example link rows resumed inside a frame after a
replay ends, where it would form a reference from a partial frame. No bench
case ends a replay inside a running link frame, so it has no better test yet.

Not done and weaknesses
-----------------------

* The top has not been built on this lane, so no top sign-off, flat timing
  or top own check exists for the repaired RTL.
* The lane's last input-spy write comes 6 to 9 cycles before the spies open
  to AXI (scratch sweep above), a small margin that no bench case measures.
* Survivor 18 has no test.
* The sixth pass's idle power was measured by hand with the check's command
  line, not by ``make own-checks-lane``.
* The same-cycle age-out meeting is aimed at, not proven, at the ports.
