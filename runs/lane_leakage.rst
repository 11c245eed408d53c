Idle power at every corner and the lane's leakage
=================================================

The idle-power check measured the typical corner only. The specification
asks for every target at all three corners, so the check now runs at SS, TT
and FF (``make check-idle-power``, one log a corner). On the signed-off
fifth passes (records ``lane_pass5`` and ``top_pass5_round3``, the same
activity files) it reads:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Idle (mW)
     - Workload (mW)
     - Share
     - Verdict
   * - lane
     - SS
     - 1.546
     - 8.627
     - 17.9%
     - miss
   * - lane
     - TT
     - 0.887
     - 9.510
     - 9.3%
     - pass
   * - lane
     - FF
     - 1.105
     - 12.591
     - 8.8%
     - pass
   * - top's own cells
     - SS
     - 6.147
     - 6.152
     - 99.9%
     - miss
   * - top's own cells
     - TT
     - 6.292
     - 6.355
     - 99.0%
     - miss
   * - top's own cells
     - FF
     - 8.477
     - 8.555
     - 99.1%
     - miss

Cause
-----

At SS (100 C) the lane's idle power is mostly leakage, 0.884 of 1.546 mW
in a scratch session on the sign-off netlist and parasitics with the idle
activity. The clock tree is SLVT (``flow/spy_lane_finish.tcl``), and its
1,311 cells leak 0.519 mW there: 826 leaf buffers (BUFx8), 441 trunk
buffers (BUFx12f) and the gates. The tree's SLVT choice had been judged at
TT, where the tree leaks 64 uW. Of the data cells, 9,248 LVT cells with
more than 200 ps of setup slack at SS leak 0.219 mW.

Fix
---

The lane's ECO stage (``flow/eco.tcl``, settings in
``flow/spy_lane_eco.tcl``) now recovers leakage on the routed stage's own
extraction at SS, with no routing: each leaf buffer of the clock tree takes
the LVT flavour, each LVT cell off the clock network with more than 200 ps
of setup slack the RVT one, and swapped cells on paths with less than
10 ps of slack go back. The trunk stays SLVT: taking it to LVT as well read
11.4% at SS, but setup at SS fell to +0.14 ps and core_clk insertion rose
by about 40 ps.

Scratch sessions on the fifth pass's sign-off netlist and parasitics, with
the same cells swapped (leaves and data cells picked at 200 ps, 7 reverted
at a 10 ps margin):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Data cells only
     - Data cells and leaves
   * - idle share at SS
     - 17.9%
     - 16.1%
     - 14.3%
   * - idle share at TT / FF
     - 9.3% / 8.8%
     - 9.1% / 8.7%
     - 9.1% / 8.8%
   * - setup at SS, mode func
     - +4.61 ps
     - +4.15 ps
     - +3.61 ps
   * - hold at FF, both modes
     - +5.41 ps
     - –
     - +10.84 ps
   * - core_clk insertion / skew at SS
     - 281.6 / 48.1 ps
     - –
     - 288.0 / 45.5 ps
   * - lnk_clk insertion / skew at SS
     - 220.9 / 26.3 ps
     - –
     - 220.8 / 22.5 ps
   * - worst clock-pin slew at TT
     - 37.7 ps
     - –
     - 37.4 ps

Data cells picked at 100 ps instead read 14.1% at SS, so the threshold
stays at 200 ps. The stage itself, run on the fifth pass's routed database
with its own extraction, kept 817 leaf buffers and 8,948 cells (8 went
back) and read setup at SS from +4.61 to +9.15 ps, where the later capture
clocks help the worst path.

The release build's first lane with the stage (commit ``7072307``, record
``release_1_0``) failed sign-off's electrical check: 6 pins over the
320 ps slew limit at SS, the worst 331.1 ps at ``row_data[14]/SI``, each
on the net of a cell that the stage had taken to RVT (``row_data[8]``, an
SDFHx1 whose net read 270 ps as LVT in the flow's timer). A swapped cell
whose net then reads more than 272 ps at any pin, 15% under the limit, now
goes back before the slack check (``a77353a``). On the fifth pass's routed
database that put back 4 swaps for slew and 8 for slack, and kept 817 leaf
buffers and 8,944 cells; the flow's timer read the pins of that failure at
270 ps again, and the remaining pins over 272 ps are those that the fifth
pass already had (309.8 ps at worst, as sign-off read it then).

The first version swapped cells in the database alone (``swapMaster``),
which drops the nets' parasitics from the timer: the stage then read setup
at -611 ps. Swaps now go through the timer (``replace_cell``). The timer's
running worst slack also goes stale over thousands of swaps, so the stage
searches the paths again for its report.

Not checked
-----------

The lane built with the stage has not been through sign-off in this
record, and its own idle-power figures come from the release build
(record ``release_1_0``). The lane's core_clk insertion grows by about
6 ps at SS, which adds to the flat core_clk insertion that the top already
misses. The top's idle share stays near 100% at every corner, for the
reasons on its pending row.

Probe: the recovered lane under the fifth-pass top
--------------------------------------------------

The flat checks were run at SS and FF in mode func with the recovered
lane (the release build's, signed off with ``--record``) under the top of
``top_pass5_round3``, which was built on the fifth-pass lane's views. This
pair is not the build of any commit; it shows what the recovery moves at
the lanes' pins. Flat ``core_clk`` insertion and skew read as before
(627.5 and 262.2 ps at SS, 452.8 and 202.4 ps at FF): the latest and
earliest registers are the top's. Flat setup at SS reads -60.7 ps
(+4.6 ps before), on paths from the lanes' output registers to the output
spy SRAMs: the recovery took ``ospy_ce`` and its output buffer to RVT,
since the lane's own output budget left them more than 200 ps, and the
fifth-pass top had used that time on its side of the pin. Flat hold at FF
reads -3.3 ps on lane 1's ``rec_valid`` through ``rec_ready`` (-1.44 ps
before), where the lanes' leaves now clock 2.7 ps later.

The release build's top is built on the recovered lane's views, so its
flow sees the later output arrivals and repairs its side of those paths.
Whether it closes them is that build's result. The recovery trusts the
lane's port budgets; where the top's side of a path needs more than its
budget, the lane's port paths give no spare time any more.

SRAM power
----------

``make sram-power`` reports each SRAM's power at TT from the power check's
activity. On ``top_pass5_round3`` every SRAM draws 0.131 mW idle (its
leakage, with its clock gated), and under the workload 0.187 to 0.210 mW
for the eight input spy memories, 0.139 to 0.140 mW for the eight output
spy memories and 0.131 mW for the two record banks; 2.355 mW idle and
2.930 mW under the workload for all 18. The SRAMs' views are typical only,
so these are estimates.
