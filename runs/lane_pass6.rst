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
