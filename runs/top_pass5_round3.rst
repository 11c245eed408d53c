Fifth pass of the top: third post-route round and a closing swap
=================================================================

The second post-route round (record ``top_pass5_round2``) left sign-off's
clocks check failing on ``axi_clk``'s write capture stage at SS (97.7 ps
after the mean, bar 89.1 ps) and its electrical check on 29 / 12 / 50 pins
over the slew limit at SS / TT / FF, and flat hold missed by 1.4 ps at FF
across lane 3's record interface. This record covers the changes to the
post-route stages that those misses led to (``b206f92``, ``cc7b96d``), the
third round run with them on the second round's database, the closing
threshold swap after it, and the sign-off of the result.

Changes
-------

* **Port clock delay cells chosen afresh each round.** A group that an
  earlier round clocked again keeps its delay cells ahead of the root buffer
  (``eco_port_trunk_*``) until the next round's port clock list takes them
  out, reconnects the gate to the root buffer and chooses the count again on
  its own extraction, with the new nets on their placement estimate
  (``port_clock_strip_trunk`` in ``flow/top_eco_settings.tcl``). The cells
  and nets that the change makes now carry the round's number: a make of
  all rounds from the routed database would otherwise have met the first
  round's ``eco_port_trunk_net_1`` in the second and stopped.
* **Slew target under the limit.** The patch sets the design's maximum
  transition to 272 ps (15% under sign-off's 320 ps) for its
  ``repair_design`` and its repeater step, both on each scene's extraction,
  so that nets close to the limit are mended before the round's own routes
  take them over it. In a scratch session on the second round's database
  and its own extraction (both scenes), 53 pins on 4 nets stood over 320 ps
  (sign-off's four), 187 pins on 52 nets over 300 ps and 359 pins on 99
  nets over 272 ps.
* **Wide nets over the target are split.** A net still over the target
  after ``repair_design`` with 24 loads or more is split like the wide nets
  on the setup list (groups of 16 loads by place, a ``BUFx6f`` each) rather
  than given one repeater for all its loads.
* **Lane-pin hold margin.** The hold lists take a path that starts or ends
  at a lane's pin 8 ps worse than the lanes' views read it
  (``eco_hold_lane_margin_ps``), so that the patch gives it 8 ps more. On
  the second round's database at FF, across lane 3's record interface,
  ``rec_data[15]`` into the lane slice's ``out_data[15]`` read +6.25 ps on the
  views and -0.85 ps flat, and the slice's ``in_ready`` into the lane's
  ``rec_ready`` +10.37 ps and -1.40 ps (the flat figures from the own check
  ``check-flat`` of record ``top_pass5_round2``, the view figures from a
  scratch session on that database and the extraction of the third round's
  first step). The views' hold constraints are scalars and their
  clock-to-output figures come from the lane's own session; which of the
  two differs by how much was not traced further. The endpoint selection
  went from 2 to 4 ps as well.
* **Closing swap.** After the third round's route the threshold swaps of
  ``flow/top_eco.tcl`` run once more, alone, on that round's extraction
  (``ECO_ROUND=4``, ``eco4_swapped.odb`` is the post-route result), for
  setup that the round's own routes took (below). A swap changes only the
  implant, so nothing is routed again.

Run
---

The third round ran by hand in the build folder on the second round's
database (``eco2.odb`` of record ``top_pass5_round2``), with the commands of
the make rule for round 3 (twelve threads), from the flow of ``b206f92``:
extraction 41 s, swaps 48 s, lists 68 (port clock), 49 (clock slew), 58
(hold, func), 48 (hold, shift) and 45 s (setup), patch 5,073 s. A first
start of the patch from the flow before the lane-pin margin was stopped in
its detailed route; the hold list in mode func was then made again by hand
with the same command (58 s), and the shift and setup lists and the patch
ran from the script. After the round the closing swap ran with the make
rule's commands (extraction 50 s, swaps 60 s), the post-route stamp was
written by its make rule, and ``make top-finish`` carried on (fill, final
report, GDS, timing at every corner and mode). A make of the post-route
stages from the routed database would run all three rounds and the swap;
that has not been run (about 4 h 30 min at twelve threads).

* Swaps before the round: 2 drivers to SLVT for slew (29 to 2 pins over
  the limit at SS); setup +8.5 ps at SS.
* Port clock list (``reports/eco3_port_clock.txt``):

  .. code-block:: text

     # axi_clk: acc_addr[10]$_DFF_P_/CLK +104.6 ps late, its gate _53906_ clocked again
     # axi_clk: 89 port registers, mean of all registers 481.7 ps, bar 89.1 ps, worst +105.0 ps
     # core_clk: 4 port registers, mean of all registers 528.1 ps, bar 44.6 ps, worst -18.8 ps
     # axi_clk: group _53906_, widest port register offset 67.1 ps after the new leaves, 0 delay cells ahead of its root, then 67.1 ps
     # axi_clk: after the change, mean 460.1 ps, worst port register s_axi_rdata[26]$_DFF_P_/CLK +67.1 ps (the delay cells' nets without wires)

  The group's three earlier delay cells and four earlier leaves were taken
  out and four new leaves made; the flow's timer read the group 105.0 ps
  after the mean as built, where sign-off had read 97.7 ps.
* Lists: no register clock pin over 56 ps at TT; 45 hold endpoints at FF in
  each mode (worst +1.8 ps, ``u_ospy3``'s SRAM write enable), 40 of them
  across lane pins with the margin: 38 on lane 3's record and status
  interfaces, one status copy of lane 7 and ``u_lane2/rec_ready``; the two
  lists name the same endpoints; one wide net on the setup list
  (``net18073``, 32 loads, 14.8 ps of slack at SS).
* Patch (``reports/eco3.txt``): 50 limit violations at the libraries' limits
  before the repair, 355 pins over the 272 ps target; ``repair_design``
  found 99 slew violations and inserted 104 buffers in 99 nets (2 resized);
  then 24 repeaters on nets still over the target (none of 24 loads or
  more, so no split), 4 pins over the target estimated after, the new nets
  without wires; the wide net split with 2 buffers; 43 hold cells on 45
  endpoints (``u_ospy3``'s write enable none, setup bound at 11.1 ps); 170
  new cells; 330 nets changed and 8 removed, routed again globally; every
  one of 60,999 nets unwired and routed again on its guides.
* Detailed route: 19,841, 5,130, 3,958, 272, 9 and 0 violations in six
  iterations (1 h 16 min), peak 30.6 GB; no antenna net.
* The round's final timing read setup -6.5 ps at SS on one endpoint: from
  the readback's ``op_wdata[15]`` into lane 6's input spy
  ``u_ispy6.wdata_q[15]``, through ``wire28972``, a ``BUFx2`` LVT that the
  patch's ``repair_design`` had inserted on a net that it saw without wires
  (the session warns that it has no estimated parasitics and uses wire
  load models, which the kit has none of); routed, it drives 33.5 fF with
  169 ps of slew, and the next buffer takes 158.8 ps. That is the reason
  for the closing swap.
* Closing swap on the round's extraction: setup -6.5 to +5.0 ps at SS with 7
  cells to SLVT on one round of paths; no pin over the slew limit at SS.

Final timing, the flow's own, one corner and one mode a session on the
flow's extraction (``reports/timing_*``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +5.0 / +169.3 / +228.5
     - +27.4 / +16.8 / +2.4
   * - shift
     - +3,650.1 / +3,757.1 / +3,801.5
     - +27.4 / +16.8 / +2.4

The second round read setup +8.5 ps and hold +25.6 / +13.2 / +1.8 ps. The
worst setup path at SS runs from ``record_count[3]`` (``core_clk``, behind
the mismatch merge's gate) into ``acc_rdata[3]`` (``axi_clk``), as after the
second round. Cells 49,325 (49,155 before the round), 105,755.1 um2.

Slew on the final extraction, with the Liberty limits, one corner a session
(scratch sessions on ``final.odb`` and ``final.spef``, the test controls
freed as in the patch): no pin over the limit at SS, TT or FF (the second
round: 3 / 1 / 2 nets).

Layout: ``images/castres_spy_pass5_round3_final.png``. The patch's
incremental global route logged no congestion figures; the congestion map
of the pass's global route is in record ``top_pass5``.

Sign-off
--------

``signoff run signoff/castres_spy.toml -j 12 --record --out
build/signoff/castres_spy`` ran from 06:59 UTC on the final database, from
the checkout at ``cc7b96d`` with the pending rows of electrical and clocks
taken off before the run, in case the round had closed them. During the run
only records under ``runs/``, the README and the integration notes changed in
the checkout; the project's own checks and the scan shift simulation ran
beside it from 07:50, which made its later checks slower than on the second
round. A first start of sign-off on the third round's database before the
closing swap was stopped after a few minutes, when the flow's timing showed
the setup miss. It gave **SIGNOFF PASS**: 29 checks passed, 9,555 s to the
last check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  bench        22 of 22 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 178 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 473 s
   PASS  gatesim      22 of 22 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 891 s
   PASS  crossings    5 of 5 items passed, 1010 s
   PASS  placement    4 of 4 items passed, 1944 s
   PASS  grid         7 of 7 items passed, 2161 s
   PASS  power        11 of 11 items passed, 2560 s
   PASS  electrical   13 of 13 items passed, 3062 s
   PASS  parasitics   3 of 3 items passed, 3068 s
   PASS  corners      11 of 11 items passed, 3070 s
   PASS  slack        36 of 36 items passed, 3070 s
   PASS  drc          3 of 3 items passed, 4393 s
   PASS  lvs          7 of 7 items passed, 6009 s
   PASS  macros       15 of 15 items passed, 6020 s
   PASS  clocks       13 of 13 items passed, 8214 s
   PASS  exceptions   3 of 3 items passed, 8215 s
   PASS  constrained  19 of 19 items passed, 8215 s
   PASS  sdc          28 of 28 items passed, 8220 s
   PASS  ir           2 of 2 items passed, 8785 s
   PASS  routing      6 of 6 items passed, 9555 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS castres_spy: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* **Slack**: setup +5.0 ps at SS (``record_count[3]`` into ``acc_rdata[3]``),
  hold +2.4 ps at FF (lane 6's status copy into ``north_status[377]``), in
  both modes.
* **Electrical**: no pin over the slew limit; worst 292.9 / 265.6 / 271.5 ps
  at SS / TT / FF (the second round: 29 / 12 / 50 pins over, worst 337.2 ps).
* **Clocks**: 13 of 13. ``axi_clk``'s port registers stand within 64.3 /
  48.5 / 41.2 ps of its mean at SS / TT / FF (bar 89.1 ps; the second round
  97.7 ps at SS), ``core_clk``'s within 16.2 / 20.5 / 25.5 ps (bar
  44.55 ps); clock-pin slew 55.4 ps at TT (at most 60).
* Everything else passes, DRC, LVS, routing, equivalence, gate-level
  simulation, crossings, IR and power among them (139.35 mW).
  ``runs/signoff.csv`` holds the run's figures.

Own checks
----------

On the sign-off run's database, netlist, parasitics and Liberty copies,
with the lane's fifth-pass sign-off run, from the same checkout: ``make -k
check-clocks-flat check-hold-top check-vt-top check-flat
check-idle-power-top OWN_DIR=build/own_checks_top5r4 OWN_THREADS=3`` once
sign-off's parasitics were out, and ``make check-ir`` with the same folder
after the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Third round
     - Second round (record ``top_pass5_round2``)
   * - flat core_clk insertion, SS / TT / FF (at most 595 ps)
     - 627.5 / 510.7 / 452.8 ps (misses at SS)
     - 630.0 / 509.4 / 449.6 ps
   * - flat core_clk skew, SS / TT / FF (at most 100 ps)
     - 262.2 / 221.1 / 202.4 ps (misses)
     - 263.3 / 218.6 / 198.0 ps
   * - flat axi_clk insertion, SS (at most 715 ps)
     - 524.4 ps (passes; 409.2 / 348.8 ps at TT / FF)
     - 586.7 ps
   * - flat setup, SS / TT / FF, func
     - +4.6 / +106.6 / +155.9 ps (met; met in shift)
     - +1.9 / +101.1 / +150.5 ps
   * - flat hold, SS / TT / FF
     - +27.4 / +16.8 / -1.44 ps in func (1 endpoint at FF, misses), met in
       shift at every corner
     - +21.4 / +10.9 / -1.4 ps, both modes
   * - hold-repair area, every corner and mode (at most 10%)
     - 6.03% (5,396 cells, 393.4 of 6,528.3 um2)
     - 5.99%
   * - SLVT share (at most 32%)
     - 3.93% (1,939 of 49,299 cells)
     - 3.91%
   * - idle power at TT (at most 15%)
     - 99.0%, 6.292 of 6.355 mW (misses)
     - 99.0%
   * - static IR drop
     - VDD 1.873%, VSS 1.993% (at most 2%); with the lane's, 2.211% and
       2.279% (at most 3%)
     - VDD 1.873%, VSS 1.993%; sums 2.211% and 2.279%

Flat hold at FF in mode func misses on one endpoint: from the top's lane
slice ``in_ready`` into lane 1's ``rec_valid``, through the lane pin
``rec_ready``, -1.44 ps. Lane 3's three misses of the second round are
mended. In a scratch session at FF on ``final.odb`` and ``final.spef`` the
top on the lane views reads ``rec_ready``'s hold at +10.58 ps on lane 1 and
+10.56 ps on lane 5 (the others +15.7 to +121.4 ps), so the views read this
pin about 12 ps above the flat timing, more than the lists' 8 ps margin;
lane 1's path was over the margin on the round's input and came under it
on the round's own routes. ``make scan-shift LEVEL=castres_spy
DB=build/castres_spy/final.odb`` flushes all eight chains (8,725 stages on
chains 0 to 3 and 8,717 on 4 to 7, 48 bits checked each; 1,375 s).

Views
-----

``make views`` on this run's databases and the lane's fifth pass built both
levels' hand-off views (exit 0, 5 min 58 s, beside the CI rehearsal of
``d1d00ca``).

CI
--

``.ci/run`` in a clean clone of ``cc7b96d`` with an empty HOME, with the
pending list of this run in place (its rows for flat clocks and flat timing
rewritten, electrical and clocks removed): exit 0 in 1,152 s, while the
sign-off run finished beside it.

Next steps
----------

* A lane-pin hold margin that covers ``rec_ready`` (about 12 ps, or a margin
  of its own for that pin), or a lane view whose hold constraints follow the
  clock's slew at the pin, for flat hold.
* A make of the post-route stages from the routed database (three rounds and
  the closing swap, about 4 h 30 min at twelve threads), which has not been
  run; the database signed off here comes from rounds run by hand on
  databases of earlier flows, as the record says.
* Flat ``core_clk`` insertion and skew and the top's idle power remain
  missed, with the reasons on their pending rows.
