Sixth pass of the top: on the repaired lane
===========================================

The sixth pass builds the top from synthesis on the views of the lane's
seventh pass (``lane_pass7``), whose RTL carries the three repairs of
``c28e766`` and whose leakage recovery keeps the port paths in LVT. The
top's RTL and flow are those of the fifth pass and the release build. Every
stage ran in this checkout's build folder at ``098bbb5`` (flow files equal
to ``bf2dabd``'s), from an empty folder, after the lane's rebuild (section
"Rebuild from an empty build folder" of ``lane_pass7``): eight threads to
placement and twelve from the stitch on, beside it the lane's sign-off on three cores,
a scratch route of the lane on three (during placement) and one CI
rehearsal at the lowest priority.

Synthesis to detailed route
---------------------------

``make top-route``: 8,541 s, exit 0 (19:53 to 22:16 UTC on 2026-12-30).
Floor plan as before: die 259.362 x 704.970 um, lanes 133.002 x 68.310 um in
a column at x = 5.4 um with 11.994 um channels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS (ps)
     - Hold (ps)
     - core_clk insertion / skew SS (ps)
   * - synthesis
     - 16
     - 32,466
     - –
     - –
     - –
   * - global and detailed placement
     - 409 and 233
     - 40,323
     - +35.8 (ideal clocks)
     - –
     - –
   * - stitched chains
     - 232
     - 40,331
     - -40.8 (ideal clocks, chains in)
     - –
     - –
   * - clock tree and repair
     - 607 and 223
     - 44,922
     - +32.3
     - +10.5 SS, +11.5 FF
     - 633.1 / 307.2
   * - shift hold
     - 224
     - 44,927
     - –
     - +21.4 SS, +12.0 FF (shift)
     - –
   * - global route
     - 2,422
     - 46,911
     - -161.9
     - -2.8 SS
     - 667.7 / 315.4
   * - detailed route
     - 3,979
     - 46,911
     - -164.6 on its extraction, -61.7 after the round's swaps
     - +10.6 SS
     - 581.3 / 277.8

These figures repeat, to the tenth of a picosecond, those that a clean clone
of ``a94b45b`` read after the tree in the previous session, whose build
folder was lost before its detailed route ended.

Global route ended with no overflow (14.9% of the resources used, M3 19.3%
at most) and 57 wide nets split with 245 buffers. Setup there was -161.9 ps
at SS on one net: lane 2's ``ospy_ce`` fan-out into output spy 2's write
data, where an ``AO21x1`` drove 33.3 fF at 536 ps of slew::

    1   33.30  535.99  198.30 1232.32 ^ _36289_/Y (AO21x1_ASAP7_75t_R)
    1    5.65   52.01  185.42 1417.74 ^ place16725/Y (BUFx2_ASAP7_75t_L)
                                -161.90   slack (VIOLATED)

The next paths were AXI writes into input spy 7 (-89.9 ps, ``op_write`` and
``op_wdata`` through a string of placement ``BUFx2`` cells over 37 fF each).
Both are the kind that the first post-route round mends (slew repair and
threshold swaps), as on the release build (-96.7 ps at global route, +5.1 ps
after round 1's swaps), so the detailed route was let run. It ended with no
violation and no antenna net.

Post-route rounds
-----------------

First run of round 1, flow of ``098bbb5``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco1`` (22:16 to 23:31 UTC on 2026-12-30). Extraction 35 s, swaps
40 s: setup at SS went from -164.6 ps on the routed wires' extraction to
-61.7 ps after 189 swaps (167 for setup in three rounds, 22 for slew), and
the pins over the slew limit from 85 to 74. The patch (4,198 s) added 444
cells: 245 hold cells on 125 endpoints, none short of its target, 43 slew
repeaters, 13 clock leaves, 14 port register clock changes and one wide net
split with 4 buffers; every one of 58,630 nets was routed again in detail
with no violation and no antenna net.

Round 2's extraction of that database (``make top-eco2``, stopped in its
lists at 03:37 UTC on 2026-12-31) read setup -44.8 ps at SS, TNS -89.9 ps,
on three endpoints, and its swaps (6) left that unchanged: ``op_write`` into
the write-back registers of input spies 7 and 6 and output spy 6 (-44.8,
-29.6 and -15.5 ps). Every path runs through one string of four ``BUFx2``
placement buffers, each already SLVT, so that no threshold swap was left::

    2    2.67   42.61   79.59  621.66 v op_write$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    5   22.41   37.98   32.21  653.86 v place18992/Y (BUFx6f_ASAP7_75t_SL)
    2   25.98   17.80   51.59  705.45 v wire25986/Y (BUFx16f_ASAP7_75t_SL)
    3   36.49  155.15  111.89  817.34 v place18991/Y (BUFx2_ASAP7_75t_SL)
    4   36.83  162.47  150.84  968.18 v place18990/Y (BUFx2_ASAP7_75t_SL)
    3   24.57  116.42  119.76 1087.94 v place18989/Y (BUFx2_ASAP7_75t_SL)
    3   14.03   68.75  107.86 1195.79 v place18988/Y (BUFx2_ASAP7_75t_SL)
    1    0.75   22.76   44.37 1240.16 v _53146_/Y (OR4x1_ASAP7_75t_SL)
                                 -44.78   slack (VIOLATED)

The launch clock adds to it: ``op_write`` is clocked behind the readback's
gate and a gate of its own at 542.1 ps, the write-back register of input
spy 7 behind its stage gate at 349.6 ps (core_clk's mean about 504 ps).
Nothing in rounds 2 and 3 of that flow acts on such a path: the buffers'
slew (up to 212 ps) is under the patch's target of 272 ps, and no net on it
has the 24 loads of a wide net. Commit ``5f63d49`` adds the setup drivers to
the setup list and the patch: a ``BUFx2``, ``BUFx3``, ``BUFx4`` or ``BUFx4f``
on a path under 15 ps of setup slack at SS, with over 60 ps of output slew,
takes the next drive in its own flavour. On round 2's input of that run the
list named 11 buffers on 9 endpoints, the four above among them (a scratch
run of the list stage). The change is in the scripts of every round, so
round 1 ran again from the routed database.

Round 1 with the setup drivers, flow of ``5f63d49``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco1`` (03:40 to 05:04 UTC on 2026-12-31). Extraction and swaps
gave the same figures as the first run (-164.6 ps, 189 swaps, -61.7 ps). The
setup list named 10 buffers on 14 endpoints under 15 ps of slack: the four of
``op_write``'s string (worst -61.7 ps, 88 to 218 ps of output slew), one
``BUFx2`` at -16.0 ps with 250 ps, and five on paths between +9.4 and
+10.1 ps. The patch (4,679 s) sized those 10 and made the same other changes
as the first run (444 new cells, 245 hold cells on 125 endpoints, 43 slew
repeaters, 13 clock leaves); 744 nets were routed again globally and all
58,616 in detail, with no violation and no antenna net.

Round 2's extraction of it read setup **+9.5 ps** at SS with no failing
endpoint (the first run: -44.8 ps), hold +9.4 ps at SS, two pins over the
slew limit at SS, core_clk insertion 577.5 ps and skew 270.3 ps, axi_clk
890.7 / 227.1 ps.

The list script was last edited 55 s after this run of round 1 began, before
its first list stage ran (its extraction and swaps take 75 s), so every stage
of the round ran on the committed scripts, but its stamp held the earlier
hash. ``make top-eco2`` therefore began round 1 again; it was stopped in the
round's lists, which had written the same size list, and the database was
marked current by hand. A clean build runs round 1 once on the committed
scripts; at a fixed thread count it gives the same database (not run again
here).

Round 2
~~~~~~~

``make top-eco2`` (05:14 to 06:34 UTC). Swaps: 2, for slew; setup +9.5 ps at
SS. The lists: 25 hold endpoints at FF in mode func (worst -16.7 ps, two
across a lane's pins) and 18 in mode shift, 5 register clock pins over 56 ps
of slew at TT, one setup driver (``place15032``, a ``BUFx2`` at +9.5 ps with
114 ps of output slew). The patch (4,392 s) added 47 cells (27 hold cells, one
clock leaf), repaired 64 pins over the slew target, and routed all 59,317
nets again with no violation and no antenna net.

Round 3's extraction of it read setup **+10.8 ps** at SS, hold +10.1 ps at
SS and +2.6 ps at FF (3 endpoints under the 4 ps that the lists take, in
each mode), no pin over the slew limit and no register clock pin over 56 ps
at TT; core_clk insertion 577.7 ps and skew 269.4 ps, axi_clk 890.5 /
227.1 ps, 47,402 cells.

Round 3 and the closing stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco3`` (06:34 to 07:54 UTC). No swap, no setup driver; 3 hold
cells on the 3 listed endpoints, 11 pins over the slew target repaired, one
net of 76 loads split with 5 buffers; 13 new cells, 21 nets routed again
globally and all 59,399 in detail (4,543 s), with no violation and no
antenna net.

``make top-finish`` (07:54 to 08:10 UTC): the closing swap on round 3's
extraction found nothing to swap (setup +8.5 ps at SS, no pin over the slew
limit); fill (488 s), GDS (31 s: 160 cells, 0 errors) and timing at every
corner and mode on the final extraction, one corner and mode a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Violators
   * - func
     - SS
     - +8.5
     - +11.5
     - 0
   * - func
     - TT
     - +130.3
     - +10.9
     - 0
   * - func
     - FF
     - +201.5
     - +3.2
     - 0
   * - shift
     - SS
     - +3,574.9
     - +11.5
     - 0
   * - shift
     - TT
     - +3,660.4
     - +10.9
     - 0
   * - shift
     - FF
     - +3,710.0
     - +3.2
     - 0

Final database: 47,415 cells, 105,583.8 um2 of cells, utilization 0.958
with fill; core_clk insertion 578.9 ps and skew 270.6 ps at SS, axi_clk
889.2 / 226.1 ps (the flow's figures, on the lanes' views). The picture is
``runs/images/castres_spy_pass6_final.png``.

Scan shift
----------

``make scan-shift LEVEL=castres_spy DB=build/castres_spy/final.odb``
(09:57 to 10:17 UTC, 1,153 s, of which simulation 1,051 s): **SCAN SHIFT
PASS**, all eight chains flush, 8,733 stages on chains 0 to 6 and 8,725 on
chain 7, inverted, 48 bits checked each.

Own checks
----------

Started at 10:27 UTC on 2026-12-31 with ``TOP_OUT`` set to the parasitics of
``signoff run signoff/castres_spy.toml --only parasitics`` in a folder of
its own (1,369 s), and ``LANE_OUT`` set to the lane's sign-off run. The IR
split needs the full sign-off report and did not run.

* Flat timing (``check-flat``): **missed** at SS in mode func, setup
  -10.7 ps on one endpoint (path not yet read); met at TT and FF and in mode
  shift (setup +149.4 ps at FF func, hold +3.2 ps at FF, +10.9 ps at TT,
  +11.5 ps at SS).
* Flat clocks (``check-clocks-flat``): core_clk insertion 624.4 / 505.2 /
  444.9 ps at SS / TT / FF (595 ps: **missed** at SS), skew 271.9 / 226.9 /
  204.8 ps (100 ps: **missed**); axi_clk insertion 548.6 ps at SS passes.
* Hold-repair area 3.83% (at most 10%) and SLVT share 4.28% (at most 32%)
  pass.
* Idle power: **missed**, 99.9 / 98.9 / 99.0% of full load at SS / TT / FF
  (6.179 of 6.246 mW at TT), as on the fifth pass.

Not yet run on this database
----------------------------

Sign-off of the top (``make signoff-top``, about 1 h 55 min on twelve cores)
has not run on it, so the sixth pass is **not signed off**.
