Eighth pass of the top: the seventh pass built again, and its tree read
=======================================================================

The seventh pass (``top_pass7``) stopped at the start of detailed route and
its build folder was lost, like the sixth pass's. Neither pass's tree or
setup misses had been traced. This pass builds both levels again from an
empty build folder with the seventh pass's RTL, constraints and flow, and
reads the top's clock tree on the stage database before and after a global
route.

Lane
----

``make finish LEVEL=spy_lane`` at eight threads from an empty folder, at
``1cc1249`` (flow files as at ``5bd0c01``), 10:50 to 13:28 UTC on
2027-01-01: 9,424 s of stage time, 6,589 s of it the detailed route, which
shared the machine for 29 minutes with a CI rehearsal at the lowest
priority and otherwise ran alone. Every figure of ``lane_pass7`` came out again: setup
+28.7 ps at global route; 16,295 router violations after the first
iteration and none after the last; the ECO stage's 3 swaps, 858 clock leaf
buffers and 7,823 cells to RVT, 3,438 port cells of which 2,201 stay LVT,
setup at SS from 9.07 to 10.60 ps; timing at every corner and mode as in
``lane_pass7`` (setup +10.6 / +171.1 / +206.9 ps at SS / TT / FF in mode
func, hold +31.8 / +17.8 / +9.6 ps in both modes). The views stage corrected
2,704 checks at SS, the largest by 32.64 ps at setup and 21.93 ps at hold,
the largest figures of ``top_pass7``.

``make signoff-lane SIGNOFF_JOBS=3`` (``signoff run --record``) from 13:28
to 14:44 UTC beside the top's first stages: **SIGNOFF PASS**, 27 checks
passed. Its 14 figures equal those of ``lane_pass7``, so
``runs/signoff.csv`` is unchanged.
``make -k own-checks-lane LANE_OUT=build/signoff/spy_lane`` on that run
(15:46 to 16:12 UTC): every check passes with the figures of
``lane_pass7``: lnk_clk insertion 232.8 ps at SS, skew 63.0 ps core_clk
and 50.3 ps lnk_clk at SS, hold-repair area 2.04%, SLVT share 4.55%, IR
drop 0.277% VDD and 0.286% VSS, 288 shift crossings at every corner, idle
power 14.8 / 9.2 / 9.0% at SS / TT / FF.

Top to the tree
---------------

``make top-cts`` at the flow's threads (eight to placement, twelve from the
stitch on), at ``83d43af`` (flow files as at ``5bd0c01``), 13:28 to
14:27 UTC beside the lane's sign-off. Every figure of ``top_pass7`` came out
again:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS (ps)
     - Hold (ps)
     - core_clk insertion / skew SS (ps)
   * - global and detailed placement
     - 737 and 327
     - 40,303
     - +31.3 and +30.2 (ideal clocks)
     - –
     - –
   * - stitched chains
     - 372
     - 40,311
     - -142.0 (ideal clocks, chains in)
     - –
     - –
   * - clock tree and repair
     - 957 and 382
     - 44,509
     - +28.9
     - +9.1 SS, +11.6 FF
     - 702.9 / 371.5
   * - shift hold
     - 399
     - 44,513
     - –
     - +25.3 SS, +12.0 FF (shift)
     - –

The placed top is in ``runs/images/castres_spy_pass8_placed.png``. The
lane's picture equals that of ``lane_pass7`` byte for byte
(``runs/images/spy_lane_pass7_final.png``).

Where the tree's insertion and skew come from
---------------------------------------------

Scratch sessions (not part of the flow) read the tree stage's database
(``cts_tree.odb``) at SS in mode func: the clock arrival at every register
clock pin and at every clock driver's output, first on placement
parasitics as the stage balances them, then after a global route of the
whole database with the global-route stage's layers and adjustment and
``estimate_parasitics -global_routing`` (no repair). The stage's timer
report names the ends of the spread:

.. code-block:: text

   core_clk, placement parasitics
    331.40         network latency tc_irq$_SDFF_PP0_/CLK
            702.92 network latency op_wdata[22]$_DFF_P_/CLK
   core_clk, global routes of the same database
    387.47         network latency tc_irq$_SDFF_PP0_/CLK
           1077.19 network latency op_addr[14]$_DFF_P_/CLK

Over the 5,826 register clock pins the mean went from 508.4 to 591.5 ps and
the 10th to 90th percentile from 481.5-540.6 to 559.4-625.4 ps, so most of
the tree moves together; the ends do not.

**Latest: the readback's nested gate.** The 51 latest registers on
placement parasitics (14 of ``op_addr``, 32 of ``op_wdata``, 4 of
``op_wstrb`` and ``op_write``, 687 to 703 ps) are all behind
the gate ``_53867_``, which synthesis put behind the readback's gate
``u_sram_readback.u_readback_gate.u_icg``. Its clock path on placement
parasitics (arrival at each driver's output, ps):

.. code-block:: text

   clkbuf_0_core_clk ... clkbuf_3_4_1_core_clk        174.8 ... 363.8   trunk
   clkbuf_leaf_39_core_clk        (155.0, 408.8)      412.1
   u_readback_gate.u_icg/GCLK     (154.3, 414.2)      444.2
   clkbuf_0_, clkbuf_1_0_0_u_sram_readback.readback_clk   467.3, 494.9
   wire21031 (repeater)           (155.0, 388.0)      520.6
   _53867_/GCLK                   (148.8, 532.7)      606.0
   three levels of _53867_'s tree                     627.9 ... 677.7
   op_wdata[22]/CLK                                   702.9

The registers stand about 190 um north of the readback's gate, so their
clock crosses that distance after two gates and the readback's own tree,
where the core_clk registers cross it in the trunk. The tree stage judged
the nested gate 191.8 ps late and found no earlier buffer within its 40 um
bar; the readback's gate, 85.3 ps late, was not moved, since its nearest
earlier feed made its registers 95.4 ps early. Its group stands +184.0 ps
after the registers' mean, and sets the stage's insertion.

**The same path on the global routes.** ``wire21031`` drives five
readback registers beside it and, 145 um away, the nested gate. From
``wire21031`` to ``_53867_/GCLK`` the path read 85.4 ps on placement
parasitics and 256.5 ps on the global route. The global router keeps a
clock net on the clock layers (``set_routing_layers -clock M4-M7``) only
when no register clock pin hangs on it: a net with one is routed on the
signal layers. This net's guides lie 114 um on M2 and 185 um on M3 and 46 um
on M4 and M5, where the stage estimates every clock wire on M5 (M2 has 2.4
and M3 1.9 times M5's resistance per um). On the same route, 75 clock nets
that carry a register pin span more than 40 um; among them the trunk net
``clknet_3_7_1_core_clk`` (eight trunk buffers and ``tc_irq``, 142 um, 178 um
of guides on M2 and M3), the stage gates' nets of the SRAM stages (up to
186 um) and each level of ``_53867_``'s own tree (up to 138 um).

**Earliest.** ``tc_irq``, a port register, hangs on that trunk net, three
buffers above the leaves, at 352.2 ps on placement parasitics. The tree
stage pads only the leaf buffers that drive flip-flops alone, so a register
on a trunk net stays early.

Trials on the tree stage
------------------------

Both trials ran the tree stage (``flow/top_cts.tcl``) again from this
pass's stitched database in scratch folders, with the same scripts
otherwise, and read the result as above.

**Long leaf nets split** (the change now in ``flow/top_cts.tcl``, LONG LEAF
NETS). After the tree is built and again after the late-gate moves, each
clock net that carries a register clock pin and whose pins span more than
40 um has its registers taken off, in squares of 20 um, each square behind
a ``BUFx8`` leaf buffer at its registers' centre; the long wire is then left
with no register pin. The tree step split 75 nets with 183 leaf buffers (the
step after the moves found none). On placement parasitics the stage came
out as before (insertion 700.0 ps and skew 353.6 ps after its repair; the nested gate's group
+180.3 ps), as it should, since the stage estimates every clock wire on M5
either way. On the global route of its database:

.. list-table::
   :header-rows: 1

   * - Global route of the tree stage's database (SS)
     - Flow as built
     - Long leaf nets split
   * - registers: mean / 10th-90th percentile (ps)
     - 591.5 / 559.4-625.4
     - 601.5 / 566.6-657.1
   * - latest register (ps)
     - 1,077.2 (``op_addr[14]``)
     - 953.6 (``op_addr[15]``)
   * - ``wire21031`` to ``_53867_/GCLK``, placement / global route (ps)
     - 85.4 / 256.5
     - 62.2 / 147.2
   * - guides of that net
     - 299 um on M2 and M3
     - 5 um on M2 and M3, 315 um on M4 to M6
   * - lanes' core_clk pins (ps)
     - 349.0 to 442.1
     - 399.9 to 497.9
   * - clock-net guides on M2 and M3, nets with / without a register pin
     - –
     - 17,721 / 2,413 um

The split keeps the long clock wires on the clock layers and takes the
latest register 123.6 ps earlier on the global route, but the nested gate's
wire still reads more than twice its placement figure there, the mean and
the 90th percentile came out later, and the lanes' pins 32 to 60 ps later
although the split did not touch the lane branch. The record of the tree
trials (``top_tree_routes_trial``) found that a new global route of nearly
the same netlist moves clock arrivals by tens of picoseconds, so one route
each does not settle those differences; the routed extraction does.

**Nested gate fed from its outer gate** (now in ``flow/top_cts.tcl``, LATE
GATED BRANCHES, with the split above). The late-gate step may take a gate's
feed from the output of the gate that it is nested in up to 150 um away
(``late_gate_root_max_um``; other feeds keep the 40 um bar of
``late_gate_max_um``). ``_53867_`` was fed so from 124 um, and the divider's
gate ``_53906_`` (116.3 ps late) from the divider's output 88 um away
(81.0 ps late after). The tree stage's report, then a global route of its
database:

.. list-table::
   :header-rows: 1

   * - Tree stage database (SS)
     - Flow as built
     - Split
     - Split and nested feed
   * - stage report after repair: core_clk insertion / skew (ps)
     - 702.9 / 371.5
     - 700.0 / 353.6
     - 647.6 / 301.2
   * - nested gate's group against the registers' mean (ps)
     - +184.0
     - +180.3
     - +127.5
   * - groups more than 15 ps off their clock's mean
     - 44
     - 51
     - 54
   * - global route: registers' mean / 10th-90th percentile (ps)
     - 591.5 / 559.4-625.4
     - 601.5 / 566.6-657.1
     - 593.6 / 559.8-635.6
   * - global route: latest register (ps)
     - 1,077.2
     - 953.6
     - 906.3
   * - global route: lanes' core_clk pins (ps)
     - 349.0 to 442.1
     - 399.9 to 497.9
     - 363.6 to 469.9

On the global route the nested gate's own tree still reads twice its
placement figure (531.5 to 642.0 ps on placement parasitics, 687.5 to
906.3 ps on the global route), although its nets now lie on the clock
layers; the tree trials found that the global routes read the clock about
60 ps late in the mean against the routed extraction, and this was not
traced further. The nested group stays the latest, 127.5 ps after the
registers' mean on placement parasitics, so the tree's insertion and skew
still miss the specification's 595 ps and 100 ps, and whether they stay
within the signed-off top's flat figures (627.5 ps and 262.2 ps at SS) is
known only after routing.

Both changes are on main from ``37e1294``. ``make top-route-global`` at
that commit ran the stitch again (its stamp reads the settings file; 338 s,
40,311 cells as before) and the tree stage (1,150 s): core_clk 647.6 /
301.2 ps of insertion / skew at SS, as in the trial, axi_clk 923.6 /
179.4 ps, setup +25.2 ps and hold +9.2 ps at SS after the stage's repair.
The hold stage at FF (372 s) left hold +11.7 ps at FF and core_clk at
385.2 / 149.6 ps of insertion / skew at FF (the seventh pass: 492.4 /
262.0 ps); the shift-mode hold stage (458 s) +20.7 ps at SS and +12.0 ps at
FF.

The flow's global-route stage (4,463 s, 16:29 to 17:36 UTC) split 62 wide
nets with 247 buffers and routed with no overflow (15.06% of the
resources). Its timing repair began at -378.7 ps on 1,209 endpoints, the
reset chain's path below the worst, and ended at -63.3 ps on 51. On the
stage's last global route, against the seventh pass's:

.. list-table::
   :header-rows: 1

   * - Global-route stage, SS
     - Seventh pass
     - Eighth pass (``37e1294``)
   * - setup WNS / TNS (ps)
     - -72.0 / –
     - -73.0 / -325.6
   * - hold WNS / TNS (ps)
     - -57.6 / –
     - -47.1 / -77.3
   * - core_clk insertion / skew (ps)
     - 846.7 / 485.2
     - 766.4 / 382.4
   * - axi_clk insertion / skew (ps)
     - 1,095.4 / 303.9
     - 1,061.4 / 209.0
   * - cells
     - –
     - 46,630

The worst setup paths there are ``op_wdata[15]`` into the write-data
stages of input spies 7 and 6 (-73.0 and -61.8 ps; launched at 708.4 ps
behind the readback's two gates, captured at 485.4 ps after the period) and
lane 2's ``ospy_ce`` into output spy 2's macro (-58.4 ps): the classes that
the post-route rounds' swaps and setup drivers mended on the sixth pass.
Detailed route did not start in this pass.

Setup on a global route of the new tree
---------------------------------------

A scratch session read the build's shift-hold database (``hold_shift.odb``
at ``37e1294``) at SS in mode func, routed globally as above with no wide
split and no repair. core_clk read 422.2 to 940.8 ps at the registers on the
timer's report. The worst setup paths:

* -470.6 ps, ``u_core_reset_sync.stage1`` to ``core_rst_n_sync``: both
  stages stand together where the tree stage moved them (149.7, 377.4 um),
  but the inverter ``_53834_`` between them, which their QN outputs need,
  stayed by the port at the die's north-west corner. The path runs about
  450 um there and back through nine repeaters that the repairs before
  global route added (1,295 ps of data path). The tree stage moves only the
  chain's registers. The flow's own global-route stage began its timing
  repair at -378.7 ps with this endpoint worst, as the seventh pass's began
  at -338.7 ps.
* -383.2 ps, lane 2's ``ospy_ce`` (26 loads) into output spy 2's macro,
  a wide net that the flow's global-route stage splits before routing and
  this session did not.
* -381.4 and -376.0 ps, ``op_wdata[31]`` into the write-data stages of
  input spy 6: launched at 841.3 ps behind the readback's two gates,
  captured at 504.8 ps after the period, through about 825 ps of buffered
  wire.
* In the axi_clk group, -29.1 ps from the north status copies into
  ``acc_rdata``.

Not done in this pass
---------------------

* No detailed route, post-route round, finish, sign-off or own check of
  the top ran, so the sixth pass's flat setup miss at SS was not read, and
  the flat clock figures cannot be set against the signed-off 627.5 /
  262.2 ps at SS. The block is not signed off on the repaired lane.
* The reset chain's inverter: a change that moves the cells between the
  chain's stages with them (each stage's D traced back through inverters
  and buffers) was written and run in a scratch run of the tree stage from
  this pass's stitched database: it moved ``_53834_`` and the placement
  buffer ``place20673`` with the core chain and ``_53832_`` with the axi_clk
  chain, and the stage's setup before its repair read -186.5 ps at SS
  against -1,770.6 ps, with the same core_clk figures (648.3 / 301.2 ps).
  It is not on main, so that the global-route database above stays that of
  the committed flow; it was not carried past the tree stage.
* The readback's registers behind two gates still need about 130 ps of
  earlier clock: from an earlier feed of the readback's gate with its own
  direct registers padded, or from a gate placed by its registers.
