Ninth pass of the top: the tree with copies of the outer gates, to global route
===============================================================================

The eighth pass (``top_pass8``) left two causes open in the top's tree
stage: the reset chain's inverter stayed by the port when the chain moved,
and the readback's registers behind two clock gates stood about 130 ps after
the registers' mean. Its build folder was lost with its machine. This pass
builds both levels again from an empty build folder with the flow of
``472b79a``, which mends both causes in ``flow/top_cts.tcl``.

Lane
----

``make finish LEVEL=spy_lane`` at eight threads from an empty folder, at
``fd2e768`` (lane flow files as at ``5bd0c01``), 19:57 to 22:04 UTC on
2027-01-01: 7,559 s of stage time, 4,970 s of it the detailed route, which
shared the machine with the scratch runs below. Every figure of
``lane_pass7`` came out again: setup +28.7 ps at global route, no router
violation after the last iteration, the ECO stage's 3 swaps, 29,221 cells,
setup +10.6 / +171.1 / +206.9 ps at SS / TT / FF in mode func and hold
+31.8 / +17.8 / +9.6 ps in both modes. The views stage corrected 2,704
checks at SS, the largest by 32.64 ps at setup and 21.93 ps at hold, as on
the eighth pass. The routed picture equals ``lane_pass7``'s byte for byte
(``runs/images/spy_lane_pass7_final.png``).

``make signoff-lane SIGNOFF_JOBS=3`` (``signoff run --record``) at
``472b79a``, 22:05 to 23:50 UTC beside the top's stages: **SIGNOFF PASS**,
27 checks passed. Its 14 figures equal those of ``lane_pass7``, so
``runs/signoff.csv`` is unchanged. ``make -k own-checks-lane
LANE_OUT=build/signoff/spy_lane`` on that run (from 23:55 UTC): all 26
own lane checks pass with the figures of ``lane_pass7`` (lnk_clk insertion
232.8 ps, skew 63.0 ps core_clk and 50.3 ps lnk_clk at SS, hold-repair area
2.04%, SLVT share 4.55%, IR drop 0.277% VDD and 0.286% VSS, idle power
14.8 / 9.2 / 9.0% at SS / TT / FF).

Tree stage changes (``472b79a``)
--------------------------------

**Reset chains' link cells.** The tree stage moves each reset synchronizer
chain to the centre of the pins that its reset register drives. It now also
traces each stage's D pin back through buffers and inverters to another
stage of the same chain and moves those cells along. On this pass it moved
``_53834_`` and the placement buffer ``place20673`` with the core chain, and
``_53832_`` with the axi_clk chain, as in the eighth pass's scratch trial.

**Nested gates get a copy of their outer gate.** A gate nested in another
core_clk gate (not the divider gate, which carries axi_clk) whose registers
stand more than a delay step (15 ps) after the registers' mean gets its own
copy of the outer gate: the copy's enable and test enable are the outer
gate's nets, so it passes the same clock edges; it stands beside the nested
gate and is fed from the buffer of the outer gate's tree within 80 um
(``late_gate_clone_max_um``) whose arrival comes nearest to what the group
lacks. A copy that does not take the group at least half a step nearer the
mean is undone. The readback's ``_53867_``, whose 51 ``op_*`` registers were
the eighth pass's latest, was 183.7 ps late before its copy and 95.2 ps
early after it; the early-gate step then padded it back towards the mean.
Sign-off's equivalence checks handle cloned clock gates as enables
(``signoff help logic``); whether they pass on this netlist is known only
from a sign-off run of this pass, which has not run.

**Trial before the build.** Before the lane's views existed, the top was
built to the stitch on the estimated lane abstract in a scratch folder,
and the tree stage run on that database with the committed flow and with
both changes (without the stage's timing repair, whose hold repair there
answers the estimate's flat 10 ps hold checks: with the committed flow it
added about 25,000 hold buffers, and with both changes it stopped at the
buffer limit, RSZ-0060). core_clk register arrivals at SS on placement
parasitics, lanes' pins left out:

.. list-table::
   :header-rows: 1

   * - Estimated lanes, tree stage
     - Committed flow (``fd2e768``)
     - Both changes
   * - registers: earliest / 10th percentile / mean / 90th / latest (ps)
     - 398.7 / 465.0 / 494.7 / 521.6 / 578.6
     - 415.9 / 464.4 / 492.2 / 518.0 / 559.6
   * - copies of outer gates
     - –
     - 23

Top to the tree
---------------

``make top-route-global`` at ``472b79a`` from an empty top folder, at the
flow's threads (eight to placement, twelve from the stitch on), from
22:01 UTC beside the lane's timing reports and sign-off. Placement and the
stitch repeat the eighth pass (40,303 and 40,311 cells, setup -142.0 ps
with ideal clocks and the chains in). The placed picture equals the
eighth pass's byte for byte (``runs/images/castres_spy_pass8_placed.png``).

.. list-table::
   :header-rows: 1

   * - Stage (SS unless noted)
     - Seconds
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - core_clk insertion / skew (ps)
   * - synthesis, floor plan, scan, power grid
     - 24, 11, 10 and 254
     - –
     - –
     - –
     - –
   * - global and detailed placement
     - 647 and 312
     - 40,303
     - –
     - –
     - –
   * - stitched chains
     - 273
     - 40,311
     - -142.0 (ideal clocks)
     - –
     - –
   * - clock tree and repair
     - 1,688
     - 42,357
     - +20.5
     - +5.1
     - 579.3 / 227.8
   * - hold at FF
     - 478
     - 44,076
     - +244.9 (FF)
     - +11.8 (FF)
     - 399.3 / 162.4 (FF)
   * - shift hold
     - 465
     - 44,079
     - –
     - +18.4 SS, +12.0 FF (shift)
     - –

Against the eighth pass's tree stage (647.6 / 301.2 ps at SS after its
repair, 385.2 / 149.6 ps at FF), core_clk insertion at SS is 68.3 ps lower
and skew 73.4 ps lower; at FF the insertion is 14.1 ps higher and the skew
12.8 ps higher. The stage copied 17 outer gates, moved 36 late gates to
earlier feeds and padded 17 gates and 76 leaves; 45 gated groups stand more
than 15 ps off their clock's mean (latest ``_53871_`` +74.6 ps, earliest
the north copy gate of lane-end status 5, -26.1 ps). The worst group of the
eighth pass, ``_53867_``, is no longer the latest.

A scratch session read the shift-hold database (``hold_shift.odb``) at SS
on placement parasitics as the stage does: the top's 3,336 core_clk
register clock pins arrive at 408.6 to 579.3 ps (10th to 90th percentile
480.8 to 532.5 ps, mean 508.0 ps). The earliest are the core reset chain's
three registers (408.6 ps) and three of the capture arming's threshold
registers (427.8 ps). Each stands on a leaf of the ungated tree that also
drives a clock gate (``clkbuf_leaf_63_core_clk`` feeds output spy 3's stage
gate, ``clkbuf_leaf_42_core_clk`` the gate ``_53905_``), and the early-leaf
step pads only leaves that drive flip-flops alone, since a delay there
would move the gate's branch too. The latest are output spy 7's write
stage (579.3 ps).

Global route
------------

The flow's global-route stage (4,509 s, 22:57 to 00:12 UTC) split 21 wide
nets with 90 buffers and routed with no overflow (15.00% of the resources).
Its setup repair began at -71.3 ps on 57 endpoints, the worst the enable of
the copy ``gate_clone_15``: a copy is clocked earlier than its outer gate,
so its enable has less time. Its hold repair began at -66.9 ps on 353
endpoints. On the stage's last global route, against the eighth pass's:

.. list-table::
   :header-rows: 1

   * - Global-route stage, SS
     - Eighth pass (``37e1294``)
     - Ninth pass (``472b79a``)
   * - setup WNS / TNS (ps)
     - -73.0 / -325.6
     - -48.3 / -214.8
   * - hold WNS / TNS (ps)
     - -47.1 / -77.3
     - -21.1 / -313.4
   * - core_clk insertion / skew (ps)
     - 766.4 / 382.4
     - 767.6 / 369.9
   * - axi_clk insertion / skew (ps)
     - 1,061.4 / 209.0
     - 1,023.2 / 223.6
   * - cells
     - 46,630
     - 46,533

The worst setup paths there are ``op_addr[15]`` into ``mem_rdata[3]``
(-48.3 ps), ``op_wdata[23]`` into input spy 7's write-data stage
(-44.8 ps) and lane 2's ``ospy_ce`` into output spy 2's macro (-44.6 ps),
then four paths between -21.1 and -16.6 ps. The first is launched behind
``_53867_``'s copy and the three delay buffers that the early-gate step put
after it (the copy overshot by 95.2 ps), at 602.3 ps; its leaf buffer
``clkbuf_leaf_split_tree_172`` reads 91.1 ps on the global route. The
tree stage's 579.3 / 227.8 ps of insertion and skew on placement
parasitics read 767.6 / 369.9 ps on the global routes, 188 and 142 ps more,
where the eighth pass's read 119 and 81 ps more. The eighth pass's trials
found the global routes about 60 ps late in the mean against the routed
extraction; only the routed extraction and the flat check settle the
figures that the specification lists.

Trial not on main: registers off mixed leaves
---------------------------------------------

A scratch run of the tree stage on this pass's stitched database (three
threads, flow of ``472b79a`` with one step added ahead of the early-leaf
step) took the scan flip-flops off every leaf that also drives a clock gate,
where they were more than a step early, behind a leaf buffer of their own
fed from the leaf's input; the early-leaf step then padded those. It made
18 such leaves. On placement parasitics after the stage's repair the top's
core_clk registers read 431.1 / 482.8 / 509.1 / 535.2 / 579.8 ps (earliest,
10th percentile, mean, 90th, latest) against 408.6 / 480.8 / 508.0 / 532.5 /
579.3 ps on the build: the earliest came 22.5 ps later, and the next
earliest are the registers directly behind input spies 3 and 5's stage
gates. It is not on main, so that the routed database stays that of the
committed flow; it was not carried past the tree stage.


Not done in this pass
---------------------

* ``make top-route`` (detailed route) started at 00:12 UTC at ``472b79a``
  and had reached track assignment at 01:17 UTC when this record was
  written; its result is not in this record.
* No post-route round, finish, sign-off or own check of the top ran, so the
  flat setup and the flat core_clk insertion and skew at SS cannot be set
  against the signed-off 627.5 / 262.2 ps, and the block is not signed off
  on the repaired lane.
* The copies of outer gates have not been through sign-off's equivalence,
  crossing and gate-level checks.
* The global routes read the tree 188 ps later in insertion than the tree
  stage's placement parasitics; the cause was not traced.
