Fifth pass of the top: second post-route round with the port registers' clocks
===============================================================================

The fifth pass's one-round database (record ``top_pass5``) failed sign-off's
clocks check on its port registers and left slack and electrical open. This
record covers the cause of the port-register offsets, the change to the
post-route stages that it led to (``c3e4e66``, ``304ca89``), and the second
post-route round run with it on the first round's database.

Cause of the port-register offsets
----------------------------------

Sign-off's clocks check holds every register on the paths of a port that is
timed against a clock's mean arrival within 5% of that clock's period of the
mean of all the clock's registers, at every corner. In the top's functional
constraints those ports are ``tc_arm``, ``tc_crossing_zero``, ``tc_irq``,
``axi_phase`` (on ``core_clk``) and ``s_axi_*`` (on ``axi_clk``); the lane
ports meet the lanes' pins, and the resets are bounded without clock
latency. On the one-round sign-off run (record ``top_pass5``) the check
read, at SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst offset (bar)
     - Port registers over the bar
   * - ``axi_clk``
     - +132.7 / +108.4 / +94.2 ps (89.1)
     - 49 / 24 / 8 of 89
   * - ``core_clk``
     - -121.4 / -95.9 / -82.7 ps (44.55)
     - 2 / 2 / 1 of 4

The figures below come from scratch sessions on that run's database and SS
parasitics, one corner a session, with the flow's Liberty; they read the
clock arrivals about 7% later than sign-off's own report (the register
nearest the ``core_clk`` mean: 527.9 ps there against sign-off's mean of
493.3 ps), so a bar in the flow's terms is tighter than sign-off's by as
much. Not traced further.

* ``axi_clk`` has 148 registers. Three groups stand apart: the control and
  read-data staging registers on the tree directly (about 66 registers, 393
  to 396 ps), ``s_axi_rdata`` behind its own gate (32 registers, 465 to
  525 ps), and the write capture stage behind gate ``_53906_``
  (``acc_wdata``, ``acc_addr``, ``acc_wstrb``: 50 registers, 546 to 641 ps).
  All 50 of the last group are port registers.
* Gate ``_53906_`` stands at (131.9, 561.1) um, between its registers' two
  clusters 280 um apart: 24 at y = 703 um (x 116 to 145) and 26 at y = 418
  to 490 um (x 138 to 145). Below its root buffer the tree builder's
  branches ran 35 and 70 um west and east first (two levels of
  ``BUFx12f``), then each branch took a long-wire repeater from the clock
  repair (``wire21359`` to ``wire21362``, and ``wire21369`` behind
  ``wire21360``), and the first post-route round put a leaf (``BUFx8``) at
  each cluster for the slew: 211 ps from the gate's output to
  ``acc_wdata[4]``, against 58 ps below the read-data gate.
* ``tc_irq`` stands at the die's north-west corner (35.4, 698.5) um, on a
  ``BUFx6f`` repeater from a ``core_clk`` branch 50 um away: 396.1 ps
  against the mean of 527.7 ps. The divider's phase register
  ``u_axi_clock.phase_q`` sits by the ``core_clk`` port on a first-round
  clock leaf, 76.9 ps early; ``tc_arm_q`` and ``tc_zero_q`` 34.9 ps early.
* The tree stage balances gates and leaves against the mean of all
  registers, and nothing before sign-off judged the port registers alone.

Change
------

The post-route stages gained a ``port_clock`` list, at SS in mode func, the
first of each round (``flow/top_eco_list.tcl``, settings and procedures in
``flow/top_eco_settings.tcl``, PORT REGISTER CLOCKS):

* A port register more than 0.6 of the bar after its clock's mean names the
  gate above it. If that gate drives one root buffer and at most 128 sinks,
  the whole group is clocked again from the root buffer: a new net, one
  ``BUFx12f`` SLVT leaf at the centre of each cluster of sinks (a sink joins
  the first cluster whose centre is within 40 um), and the old branch's
  buffers and nets removed. Delay cells (``BUFx2`` LVT) then go ahead of
  the root buffer one at a time while the clock's widest port-register
  offset narrows.
* A port register more than 0.6 of the bar before its clock's mean, after
  that, takes ``BUFx2`` LVT cells on its clock pin, one at a time, until it
  stands within 0.3 of the bar or eight cells are in.
* The list writes the gates with their delay-cell counts and the pins with
  theirs. Every later list of the round (clock slew, hold in both modes,
  setup) and the patch make the same change before they time anything, so
  the hold chains are sized on the moved clocks. The lists make the
  placement estimate and then read the extraction over it
  (``estimate_parasitics -placement``, then ``read_spef -increment``), meant
  to leave the new nets on the estimate; a scratch check after this run
  found the new trunk net with no wire capacitance after those two steps, so
  the lists timed the new nets without wires (since mended, see Next
  steps). The patch, which judges no slack, leaves them without parasitics,
  as its other new nets.

The patch also gained one LVT hold cell (``BUFx2_ASAP7_75t_L``, credited
10 ps at FF and charged 24 ps at SS from its Liberty at light load) for an
endpoint whose setup room takes no RVT hold cell and whose miss one such
cell covers: ``u_ospy3``'s SRAM write enable missed by 6.4 ps at FF with
32.3 ps of setup slack at SS after the first round.

The second round's list on the first round's database and extraction
(``reports/eco2_port_clock.txt``):

.. code-block:: text

   # axi_clk: 89 port registers, mean of all registers 486.5 ps, bar 89.1 ps, worst +141.0 ps
   # core_clk: 4 port registers, mean of all registers 527.7 ps, bar 44.6 ps, worst -131.6 ps
   # axi_clk: group _53906_, widest port register offset 88.0 ps after the new leaves, 3 delay cells ahead of its root, then 68.0 ps
   # axi_clk: s_axi_arready$_SDFFE_PP0P_/CLK -61.2 ps, 2 delay cells, then -17.4 ps (new nets unextracted)
   #   (s_axi_awready, s_axi_bvalid, s_axi_rvalid, u_axi_slave.phase[0] and [1] alike)
   # core_clk: u_axi_clock.phase_q$_DFF_P_/CLK -76.9 ps, 4 delay cells, then -1.3 ps (new nets unextracted)
   # core_clk: u_capture_arming.tc_arm_q$_SDFF_PP0_/CLK -34.9 ps, 2 delay cells, then +2.7 ps (new nets unextracted)
   # core_clk: u_capture_arming.tc_zero_q$_SDFF_PP0_/CLK -34.9 ps, 2 delay cells, then +3.1 ps (new nets unextracted)
   # core_clk: tc_irq$_SDFF_PP0_/CLK -131.6 ps, 6 delay cells, then -7.4 ps (new nets unextracted)
   # axi_clk: after the change, mean 459.2 ps, worst port register s_axi_rdata[26]$_DFF_P_/CLK +66.0 ps (new nets estimated)
   # core_clk: after the change, mean 527.7 ps, worst port register tc_irq$_SDFF_PP0_/CLK -7.5 ps (new nets estimated)

("New nets estimated" in these lines is the list's own wording; the new nets
were in fact timed without wires, see above.)

Read so, the group alone, without the delay cells, brought ``axi_clk``'s
mean from 486.5 to 437.2 ps and left ``s_axi_rdata[26]`` 88.0 ps after it
(the bar is 89.1 ps); that is why the delay cells ahead of the root came
in.

The write capture stage now launches about 110 ps earlier at SS into
``op_addr``, ``op_wdata`` and ``op_wstrb`` (``core_clk``), whose hold slack at
FF was +7.0 ps at the least: the round's hold list at FF in mode func, made
after the change, holds 49 endpoints, worst -58.3 ps (``op_wdata[29]``), and
those paths have 523 ps of setup slack at SS or more. A first form of the
change, without the delay cells ahead of the root, gave 56 endpoints there,
worst -88.6 ps. Before any change the one-round sign-off run had missed hold
on 2 endpoints at FF (record ``top_pass5``).

Run
---

The second round ran by hand in the build folder on the first round's
database (``eco1.odb``, the one-round result of record ``top_pass5``), with
the make rules' commands (``ECO_ROUND=2``, twelve threads), from the flow of
``304ca89``: extraction 55 s, swaps 56 s, lists 88, 65, 65, 56 and 55 s,
patch 5,006 s. Its stamp was then written and ``make top-finish`` carried on
from it (fill, final report, GDS, timing at every corner and mode). A make of
the post-route stages from the routed database would run both rounds with
the port clock change in each; that has not been run.

* Swaps: 2 drivers to SLVT for slew (42 to 28 pins over at SS on the first
  round's extraction); setup +5.6 ps and hold -6.0 ps at SS before the round.
* Lists: 49 hold endpoints at FF in mode func (worst -58.3 ps, the write
  capture stage into ``op_*`` as above), 7 in mode shift (worst -34.9 ps,
  ``ospy_dword[87]``'s scan input), 1 register clock pin over 56 ps at TT, no
  wide net.
* Patch: the port clock change as listed (15 report lines: 4 leaves, the
  group with 15 buffers removed and 3 delay cells, 10 early registers with
  26 delay cells); 180 hold cells on 49 endpoints, ``u_ospy3``'s write
  enable with one LVT cell (1 of the 2 that the target asks for, setup
  bound); 1 clock leaf; 14 slew repeaters (28 limit violations before the
  repair, 1 estimated after); 213 new cells; 299 nets changed and 16
  removed, routed again globally; every one of 60,860 nets unwired and
  routed again on its guides.
* Detailed route: 24,910, 4,921, 3,899, 229, 19, 3, 3 and 0 violations in
  eight iterations, peak 30.6 GB; no antenna net.

Final timing, the flow's own, one corner and one mode a session on the
flow's extraction (``reports/timing_*``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +8.5 / +162.0 / +221.5
     - +25.6 / +13.2 / +1.8
   * - shift
     - +3,656.5 / +3,767.0 / +3,811.0
     - +25.6 / +13.2 / +1.8

The one-round database read setup +5.6 ps at SS and hold -6.0 / -24.5 /
-34.9 ps. Cells 49,155 (48,942 before the round), 105,738.9 um2.

Slew on the final extraction, with the Liberty limits (320 ps), one corner a
session (scratch sessions on ``final.odb`` and ``final.spef``): 3 nets over
at SS, 1 at TT and 2 at FF, where the one-round database had 16 nets (42 /
14 / 25 pins):

.. list-table::
   :header-rows: 1

   * - Net, driver
     - Loads
     - Worst slew SS / TT / FF (ps)
   * - ``net20956``, ``place20956`` (``BUFx10`` LVT)
     - 113
     - 329.8 / 323.1 / 337.2
   * - ``net20699``, ``place20699`` (``BUFx10`` SLVT)
     - 119
     - under / under / 329.2
   * - ``_04911_``, ``north_rec_data[261]``'s QN (``SDFHx2`` RVT)
     - 3
     - 328.5 / under / under
   * - ``net20385``, ``place20385`` (``BUFx2`` LVT)
     - 3
     - 320.0 at its own output / under / under

None of the four was among the 14 nets that the round's repeater step found
over the limit (on the first round's extraction, both corners loaded); how
the round's routes took them over was not traced. In a scratch swap of each driver to SLVT, the ``BUFx10`` nets
stay over at FF (335.1 ps; ``place20699`` is SLVT already) and the flop's net
comes to 262.1 ps at SS. The two wide nets are placement buffers' nets of
113 and 119 loads, which the patch's repeater step would give one repeater
for all loads; the wide-net split judges only nets on failing setup paths.
On the first round's database and extraction, one corner a session, the four
nets read 276.5 / 272.9 ps (``net20956``, SS / FF), 310.6 / 326.7 ps
(``net20699``), 315.0 / 202.6 ps (``_04911_``) and 433.2 / 325.6 ps
(``net20385``, at a lane pin whose own limit is not the 320 ps one), so
``net20699`` was already over at FF when the round began. The patch loads
SS and FF as two scenes and reads the extraction once: in a scratch session
made the same way on the first round's database, ``net20699`` has 11.05 fF
of wire capacitance at SS and none at FF, and the FF scene reports 7 pins
over the limit (42 at SS), where sign-off's run on that database, before the
round's two swaps, read 25 at FF (record ``top_pass5``). So the patch's
``repair_design`` and its repeater step judged FF without wires. The next
step is to read the extraction for each scene in the patch (``read_spef
-corner``: in the same scratch session, read so, both scenes have the 11.05 fF
and the FF scene reports 25 pins over), to repair slew with margin on the
last extraction, and to split wide nets over the slew limit. The first is
now in the patch (not run in a round yet); the other two are not in the
flow.

Layout: ``images/castres_spy_pass5_round2_final.png``.

Sign-off
--------

``signoff run signoff/castres_spy.toml -j 12 --record --out
build/signoff/castres_spy`` ran from 01:13 UTC on the round's final
database, from the checkout at ``304ca89`` with the pending rows of slack,
electrical and clocks taken off before the run, in case the round had closed
them (the rows of the checks that still failed are back with this run's
figures). During the run only records under ``runs/``, the README and the
integration notes changed in the checkout; sign-off reads none of them. It
gave **SIGNOFF FAIL** (not signed off): 27 checks passed, clocks and
electrical failed; 6,846 s to the last check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  bench        22 of 22 items passed, 77 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  rtl          6 of 6 items passed, 433 s
   PASS  gatesim      22 of 22 items passed, 453 s
   PASS  placement    4 of 4 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 865 s
   PASS  grid         7 of 7 items passed, 1076 s
   PASS  crossings    5 of 5 items passed, 1170 s
   PASS  lvs          7 of 7 items passed, 1301 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  power        11 of 11 items passed, 2256 s
   PASS  parasitics   3 of 3 items passed, 2574 s
   FAIL  electrical   7 of 13 items passed, 2574 s
   PASS  slack        36 of 36 items passed, 2575 s
   PASS  corners      11 of 11 items passed, 2575 s
   PASS  macros       15 of 15 items passed, 3912 s
   FAIL  clocks       12 of 13 items passed, 5568 s
   PASS  exceptions   3 of 3 items passed, 5568 s
   PASS  constrained  19 of 19 items passed, 5568 s
   PASS  sdc          28 of 28 items passed, 5572 s
   PASS  ir           2 of 2 items passed, 6296 s
   PASS  routing      6 of 6 items passed, 6846 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL castres_spy (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

* **Slack** passes at every corner and mode: setup +8.5 ps at SS (from
  ``record_count[3]`` into ``acc_rdata[3]``), hold +25.6 ps at SS (the
  one-round database missed hold by 34.9 ps at FF).
* **Clocks.** 12 of 13 items pass. ``core_clk``'s four port registers stand
  15.6 / 20.0 / 24.9 ps from its mean at SS / TT / FF (bar 44.55 ps;
  121.4 ps at SS before), the worst, ``tc_irq``, now 15.6 ps early.
  ``axi_clk``'s pass at TT (79.4 ps) and FF (69.6 ps) and fail at SS:
  ``acc_addr[13]`` at 549.3 ps against the mean of 451.6 ps, 97.7 ps against
  89.1 ps, 46 of 89 over (132.7 ps before). The flow's timer on the final
  extraction reads the group 105.0 ps after the mean at SS, where the
  round's list had estimated about +68 ps; with its three trunk delay cells
  swapped to SLVT in a scratch session it reads 98.1 ps, so a swap alone
  does not close it. With the root buffer's input moved ahead of the cells
  in a scratch session (the same extraction), the widest offset at SS reads
  93.8, 81.5 and 66.4 ps with two, one and no cells left (TT 77.0, 68.0 and
  57.4 ps; FF 68.2, 61.3 and 53.1 ps), the group itself staying the latest
  port register. The delay cells ahead of the root were chosen with the
  group's new nets timed without wires (see Change), which read the group
  too early; that is mended in the lists now (see Next steps), not yet run
  in a round. Clock-pin slew passes (55.3 ps at TT).
* **Electrical.** 29 / 12 / 50 pins over the slew limit at SS / TT / FF on
  the four nets in the table above (the one-round database: 42 / 14 / 25 on
  16 nets).
* Everything else passes, DRC, LVS, routing, equivalence, gate-level
  simulation, crossings, IR and power among them (139.3 mW, as before).
  ``runs/signoff.csv`` holds the run's figures.

Own checks
----------

On the sign-off run's database, netlist, parasitics and Liberty copies,
with the lane's fifth-pass sign-off run, from the same checkout: ``make
check-clocks-flat OWN_DIR=build/own_checks_top5r2 OWN_THREADS=3`` (which
stopped the make on its own fail), then ``make -k check-hold-top
check-vt-top check-flat check-idle-power-top`` and, after the run, ``make
check-ir`` with the same folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Second round
     - One round (record ``top_pass5``)
   * - flat core_clk insertion, SS / TT / FF (at most 595 ps)
     - 630.0 / 509.4 / 449.6 ps (misses at SS)
     - 628.5 / 508.0 / 446.6 ps
   * - flat core_clk skew, SS / TT / FF (at most 100 ps)
     - 263.3 / 218.6 / 198.0 ps (misses)
     - 262.9 / 218.1 / 195.8 ps
   * - flat axi_clk insertion, SS (at most 715 ps)
     - 586.7 ps (passes; 462.6 / 395.2 ps at TT / FF)
     - 627.5 ps
   * - flat setup, SS / TT / FF, func
     - +1.9 / +101.1 / +150.5 ps (met; met in shift)
     - +4.6 / +102.9 / +152.3 ps
   * - flat hold, SS / TT / FF, both modes
     - +21.4 / +10.9 / -1.4 ps (TNS at FF -3.0 ps, misses)
     - -6.0 / -24.5 / -34.9 ps
   * - hold-repair area, every corner and mode (at most 10%)
     - 5.99% (5,353 cells, 390.2 of 6,512.1 um2)
     - 5.80%
   * - SLVT share (at most 32%)
     - 3.91% (1,922 of 49,129 cells)
     - 3.94%
   * - idle power at TT (at most 15%)
     - 99.0%, 6.281 of 6.344 mW (misses)
     - 98.9%
   * - static IR drop
     - VDD 1.873%, VSS 1.993% (at most 2%); with the lane's, 2.211% and
       2.279% (at most 3%)
     - the same

Flat hold at FF misses on three endpoints across lane 3's record interface:
from the top's lane slice ``in_ready`` into the lane's ``rec_valid``
(-1.40 ps) and from the lane's ``rec_data[15]`` and ``[0]`` into the slice's
``out_data`` (-0.85 and -0.49 ps), in both modes. The top on the lane views
meets hold at FF with +1.8 ps at worst; the few picoseconds between the flat
reading and the views' were not traced. ``make scan-shift LEVEL=castres_spy
DB=build/castres_spy/final.odb`` flushes all eight chains (8,725 stages on
chains 0 to 3 and 8,717 on 4 to 7, 48 bits checked each; 990 s).

``make views`` then built the hand-off views of both levels from these
databases, the top's LEF and Liberty at SS, TT and FF by their own rules, one
corner a session (4 min 42 s, exit 0).

Next steps
----------

* Electrical: with the extraction now read for each scene in the patch
  session (the fast scene had no wires), repair slew with margin on the last round's
  extraction, and split wide nets over the slew limit as the setup split
  does, before the last route.
* The lists' new nets now get the placement estimate over the extraction
  (``port_clock_parasitics`` writes the estimate as a SPEF and reads only
  the new nets' sections over the extraction). Checked after this run on its
  own input: with the run's change (three trunk cells) the list's timer puts
  the group 104.6 ps after the mean at SS, against 105.0 ps on the routed
  extraction; and the port clock list, run again on the round's input with
  the fix (its report kept aside, the run's own restored), takes no trunk
  cell and reads the widest ``axi_clk`` offset at 66.2 ps (the scratch
  reading of the routed extraction with no cell: 66.4 ps). With the run's
  own change and the estimate, the hold list at FF in mode func holds 17
  endpoints (worst -34.9 ps, ``ospy_dword[87]``'s scan input) where the run's
  held 49, so most of the run's hold cells on the write capture stage's
  paths were sized on a group clocked too early. Not run in a round yet.
* A dry run of the round's lists and patch with both fixes, on the same
  input, stopped before the detailed route (the run's reports kept aside and
  restored): no trunk cell; 47 hold endpoints at FF in mode func (worst
  -40.6 ps) and 7 in shift, 124 hold cells; ``repair_design`` found 23 slew
  violations with both scenes' wires and inserted 1 buffer (22 and none in
  the run); the repeater step chose the same 14 nets; 46 limit violations
  before the repair (28 in the run), 1 estimated after. So the per-scene
  reading alone does not reach ``net20956``, which crossed the limit only on
  the round's new routes: the margin is still needed.
* Clocks: choose the delay cells ahead of a re-clocked group's root on the
  routed extraction (a later round, or a swap that can also take cells
  out), so that the estimate of the new nets does not set them.
