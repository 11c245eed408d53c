Integration notes
=================

These notes list what the chip around castres-spy must provide and what it
can rely on. Ports, registers and the memory map are in the interface
document.

The top's figures here come from its fifth pass with the third post-route
round and the closing swap, whose sign-off run gave SIGNOFF PASS (record
``top_pass5_round3``); the project's own checks still miss flat
``core_clk`` insertion and skew, flat hold at FF by 1.44 ps and the top's
idle power. The lane's figures come from
its signed-off fifth pass (record ``lane_pass5``). A top figure marked (est.)
rests on the SRAMs' typical-only views.

Pins and port budgets
---------------------

Each link and live pin stands on the west edge level with the lane pin that
it feeds, so those buses run straight in. The north pins follow the order of
the table from the west end.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Budget in mode func (ns)
     - Budget in mode shift (ns)
   * - ``lnk_data{i}``, ``lnk_valid{i}``
     - west, M4
     - 1.40 on ``lnk_clk{i}``
     - 1.0
   * - ``lnk_clk{i}``, ``lnk_rst_n{i}``
     - west, M4
     - clock, reset
     - clock, reset
   * - ``live_data{i}``, ``live_tag{i}``, ``live_valid{i}``
     - west, M4
     - 0.45
     - 1.0
   * - ``core_clk``, ``axi_phase``
     - west, M6, in the channel between lanes 3 and 4
     - clock, 0.40
     - clock, 1.0
   * - ``tc_irq``
     - north, M5
     - 0.31
     - 1.0
   * - ``tc_arm``, ``tc_crossing_zero``
     - north, M5
     - 0.40
     - 1.0
   * - ``core_rst_n``, ``axi_rst_n``
     - north, M5
     - reset
     - reset
   * - ``test_mode``, ``scan_en``
     - north, M5
     - held at 0
     - held at 1
   * - ``scan_in[7:0]``
     - north, M5
     - 0.30, hold only
     - 1.0
   * - ``s_axi_*``
     - north, M5
     - 0.71 on ``axi_clk``
     - 1.0
   * - ``scan_out[7:0]``
     - south, M5, below the spine
     - 0.30, hold only
     - 1.0
   * - ``VDD``, ``VSS``
     - M9 straps
     -
     -

A budget without a clock is on ``core_clk`` in mode func and on ``scan_clk``
in mode shift. In mode shift the functional ports only have to hold still.
Setup on ``scan_in`` and ``scan_out`` is not checked in mode func, where
``scan_en`` is 0, but their hold is.

In mode func the constraints drive the link, live, timing-control and AXI
inputs from a ``BUFx2_ASAP7_75t_R`` and every other input, the clocks
included, from a ``BUFx4_ASAP7_75t_R``. In mode shift every input has the
``BUFx4_ASAP7_75t_R``. Every output is loaded with 5 fF. A weaker driver or a
heavier load on the chip's side comes out of the budget.

All lane signal pins are on M4 since the lane's fourth pass (record
``lane_pass4``), the link and live ports on the west edge and the rest on the
east. The lane's supplies are its M6 stripes. Its budgets are derived in
Floorplan and clocking (Timing budget).

Clocks
------

The chip provides ``core_clk``, ``axi_phase`` and one ``lnk_clk{i}`` for
each lane. The tester's ``scan_clk`` is under Test.

Core clock
~~~~~~~~~~

A budget counts from the mean arrival of its clock at the block's registers,
not from the pin. The chip's registers on the other side of an interface
must therefore be clocked about as late as the block's own, and we plan the
chip's tree with the block's insertion from its ``core_clk`` pin to the
registers, lanes included:

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Record
   * - insertion, flat clock check (est.)
     - 627.5
     - 510.7
     - 452.8
     - ``top_pass5_round3``
   * - skew, flat clock check (est.)
     - 262.2
     - 221.1
     - 202.4
     - ``top_pass5_round3``

The third pass read 836.5 and 313.9 ps at SS (record ``top_pass3_extract``).
Insertion meets the target in Floorplan and clocking (Clocking) at TT and
FF and misses it at SS; skew misses it at every corner. The top's Liberty
carries the clock path of the pass that it was written from, as its
clock-tree arcs on ``core_clk``.

AXI clock
~~~~~~~~~

The AXI master and castres-spy must run on the same ``axi_clk`` phase. The
chip's AXI clock divider drives ``axi_phase`` high in every second
``core_clk`` cycle. The ``core_clk`` edge after one that samples
``axi_phase`` high is an ``axi_clk`` rising edge in both. ``axi_phase`` must
keep toggling through a core reset, since the AXI slave stays live.

``axi_phase`` has the budget of the timing-control inputs, since the chip's
divider drives it from a ``core_clk`` register. It enters beside
``core_clk`` so that the divider gate starts from the spine's centre. The AXI
budgets count from the mean arrival of ``axi_clk`` at the slave's registers.
Through the divider gate ``axi_clk`` reaches its registers 524.4, 409.2 and
348.8 ps after the ``core_clk`` pin at SS, TT and FF (est., flat clock check,
record ``top_pass5_round3``). The AXI slave's port registers stand within
5% of the ``axi_clk`` period of that clock's mean at every corner, 64.3 ps
at SS at most, against 89.1 ps (record ``top_pass5_round3``).

The top's Liberty has no arc on ``s_axi_*`` or ``axi_rst_n``. Their paths
run on ``axi_clk``, which is generated inside the block, and the timing
model leaves them out. The AXI interface is timed on the top's netlist and
SPEF, or held to its budgets.

Link clocks
~~~~~~~~~~~

Each ``lnk_clk{i}`` runs from its west pin to lane i alone, and needs no
phase relation to ``core_clk`` or to the other link clocks. The lane's tree
reaches its link registers 220.9, 170.0 and 144.4 ps after the lane pin at
SS, TT and FF, with a spread of 26.3 ps at SS (record ``lane_pass5``). The
path from the top's pin to the lane is not measured on its own, because the
flat clock check covers ``core_clk`` and ``axi_clk`` only.

A recovered ``lnk_clk{i}`` may stop in any arming state. Lane i's link side
then stands still, and the other lanes and the top go on. After a disarm the
lane's core side waits for its link side for at most 63 core cycles, so the
lane still goes idle and ``drained`` still rises. When the clock runs again,
``lnk_rst_n{i}`` must be applied for its minimum length before the lane's
frames are used, because its framing and tag stood still with the clock.
Note that the lane's core gate can open for a few cycles when the clock
comes back, and opens for the link reset, so ``drained`` falls for that time
as the interface document gives (Memory access rules). The clock must not
stop during a core reset, a link reset of its lane or the FIFO handshake
after either, given in the specification (Lane latency), because the lane's
FIFO then stays in reset and ``drained`` stays at 0 until the clock runs
again.

Link framing
------------

Each lane expects its link group's eight lane words of a crossing back to
back, row 0 first, with the frame mark (bit 15 of tower phi 0) set in row 0
and clear in rows 1 to 7, and the BC0 bit (bit 15 of tower phi 1 of row 0) set
in the orbit's first crossing. ``lnk_valid`` may drop for any number of cycles
inside or between frames. After a link reset or a framing fault the lane
needs one good row 0 to frame and one BC0 to lock its tag, so it can stay
unlocked for up to one orbit (3564 crossings).

The live clustering path must number its crossings by the same rule: tag 0 on
the BC0 crossing and one more on each later crossing, wrapping at 4096. A
crossing whose tags differ on the two sides is reported as unpaired on both.

Live latency window
-------------------

The reference must reach the alignment buffer no later than the live crossing
of the same tag, and no more than ``ALIGN_DEPTH - 1`` crossings earlier. The
live crossing of tag T must therefore reach the lane's ``live_*`` ports within
the window that the specification gives (Lane latency), counted from the
``lnk_clk`` edge at which the lane registers row 7 of frame T. Every lane is
built at ``ALIGN_DEPTH`` = 2, where the window is 14.5 to 42.5 core cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``core_clk`` and every ``lnk_clk`` running
   * - ``lnk_rst_n{i}``
     - 8 ``lnk_clk{i}`` cycles
     - ``lnk_clk{i}`` and ``core_clk`` running
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - ``core_clk`` running and ``axi_phase`` toggling

Resets may be applied in any order and may overlap. The power-on sequence is
all resets low with the clocks running for the longest of these lengths.

Each reset is asynchronous at its pin and may be released at any point of the
clock. The constraints bound the path from the pin to the first synchronizer
stage, or for a link reset to the lane's pin, to one period of its domain in
mode func and one scan period in mode shift, with no hold check.

What a reset does inside the block is in the specification (Resets). A reset
of one domain alone shows at the ports as follows:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inputs ignored
     - Outputs while it lasts
   * - core
     - ``live_*{i}``, and ``lnk_*{i}`` while the link FIFOs are reset with it
     - ``tc_irq`` low, ``s_axi_arready`` and ``s_axi_awready`` low, an
       access already accepted completes as the interface document gives
       (Memory access rules)
   * - link i
     - ``lnk_data{i}``, ``lnk_valid{i}``
     - none held
   * - AXI
     - ``s_axi_*``
     - every ``s_axi_*`` ready and valid output low, ``tc_irq`` low

Power
-----

Full load is the bench's workload and idle is the block disarmed with its
clocks running, on the final netlist with its SPEF at each corner. The
top's figures count its own standard cells, without the lanes and the
SRAMs. The lane's figures are those of its fifth pass, before the leakage
recovery that its ECO stage now makes (record ``lane_leakage``).

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Full load (mW)
     - Idle (mW)
     - Idle share
     - Record
   * - lane, each
     - SS
     - 8.627
     - 1.546
     - 17.9%
     - ``lane_leakage``
   * - lane, each
     - TT
     - 9.510
     - 0.887
     - 9.3%
     - ``lane_pass5``
   * - lane, each
     - FF
     - 12.591
     - 1.105
     - 8.8%
     - ``lane_leakage``
   * - top's own cells
     - SS
     - 6.152
     - 6.147
     - 99.9%
     - ``lane_leakage``
   * - top's own cells
     - TT
     - 6.355
     - 6.292
     - 99.0%
     - ``top_pass5_round3``
   * - top's own cells
     - FF
     - 8.555
     - 8.477
     - 99.1%
     - ``lane_leakage``

Each SRAM at TT, from its typical-only view and the same activity
(``make sram-power``, record ``lane_leakage``), is an estimate:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Full load (mW)
     - Idle (mW)
   * - input spy (256x128), each of 8
     - 0.187 to 0.210
     - 0.131
   * - output spy (64x256), each of 8
     - 0.139 to 0.140
     - 0.131
   * - record bank (256x128), each of 2
     - 0.131
     - 0.131
   * - all 18
     - 2.930
     - 2.355

An idle SRAM draws its leakage only, since its clock gate is closed. Under
the bench's workload the record banks take three records, so their figure
is their leakage too.

Sign-off's power check gives 9.49 mW for the lane (record ``lane_pass5``)
and 139.35 mW for the top with its lanes (record ``top_pass5_round3``), where
each lane copy counts at its own run's power. The record does not split the
top's figure further. The top's idle share is a miss: the root clock gates
stop most of its register groups while they hold still, but the lane-end
status copies and the lanes' first record slices stay on the free clock, and
the bench's workload leaves the gated groups idle too. On the fifth pass's
first global route the clock tree drew 64.6% of the idle figure (record
``top_pass5``).

The standard-cell power runs read the SRAMs as empty modules (record
``top_idle_power``), and the IR plan in Floorplan and clocking (Power grid)
counts a planned figure for each active SRAM.

The static drop at the workload's power splits between the levels like
this, each level within its share:

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane
     - Top
     - Sum
   * - VDD
     - 0.337%
     - 1.873%
     - 2.211%
   * - VSS
     - 0.285%
     - 1.993%
     - 2.279%

The lane's drop comes from the record ``lane_pass5`` and the top's and the
sums from the record ``top_pass5_round3`` (the same as the second round's).

Test
----

In mode ``shift``, ``test_mode`` and ``scan_en`` are held at 1 and the tester
drives ``scan_clk`` on ``core_clk`` and on every ``lnk_clk`` port. Each top
chain k runs from ``scan_in[k]`` through the top's own flip-flops and then
chain k of lanes 0 to 7 to ``scan_out[k]``. Every lane chain ends on a lockup
latch, so chains can be shifted with a common clock skewed across the die.

The top's own segment of each chain ends on a lockup latch ahead of lane 0.
Inside a lane, chains 0 to 2 start on link flip-flops and pass to the core
flip-flops through a lockup latch, and the lane holds 11 lockup latches in
all (record ``lane_pass2``). A lane chain holds 1,000 flip-flops on chains 0
to 3 and 999 on chains 4 to 7 (record ``lane_pass3``). The top's chains are
these, and the scan shift simulation of the final netlist flushed all eight
through the top and the eight lanes, 48 bits on each (record
``top_pass5_round3``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Stages from ``scan_in`` to ``scan_out``
   * - 0 to 3
     - 8,725, inverted at ``scan_out``
   * - 4 to 7
     - 8,717, inverted at ``scan_out``

The tester shifts at the specification's ``scan_clk`` period. ``scan_in``
and ``scan_out`` each get 1.0 ns of it, a tenth of the period for the
tester's own skew. Mode shift has +3,650.1 ps of setup slack at SS and
+27.4, +16.8 and +2.4 ps of hold slack at SS, TT and FF at the top on the
lane views (est., record ``top_pass5_round3``). The lane alone meets mode
shift with +4,487.7 ps of setup slack at SS and +5.4 ps of hold slack at FF
(record ``lane_pass5``).

With one ``scan_clk`` on every clock port, ``core_clk`` reaches a lane some
380 ps after ``lnk_clk`` (record ``top_pass3``). The paths from the lanes'
link flip-flops into their core side, which then missed flat hold in mode
shift on up to 2,330 endpoints, end on scan flops' D pins that ``scan_en``
holds off in that mode, and have no hold check there, with a proof (record
``lane_shift_crossings``). Flat, mode shift then meets setup at every corner
and hold at every corner; mode func misses hold at FF by 1.44 ps on one
endpoint across lane 1's record interface (record ``top_pass5_round3``).

``test_mode`` and ``scan_en`` are static in both modes, 0 in func and 1 in
shift. A capture cycle with ``test_mode`` at 1 is timed in neither mode.

Hold repair
-----------

The hold cells are the buffers that the flow adds for hold. Their share of
the standard-cell area is counted from the cells, so it is the same at every
corner and mode, and both levels are within their targets:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
     - Area
     - Record
   * - lane
     - 1.64%
     - 1.64%
     - 1.64%
     - 1,184 cells, 86.3 of 5,276.3 um2
     - ``lane_pass5``
   * - top (est.)
     - 6.03%
     - 6.03%
     - 6.03%
     - 5,396 cells, 393.4 of 6,528.3 um2
     - ``top_pass5_round3``

The top's figure counts the hold chains that its post-route rounds add.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/LEVEL``. It brings each level's stages up to date first, as
``make top-finish`` would, so it runs the top's flow when the top is out of
date. ``make handoff-lane`` and ``make handoff-top`` make one level each, and
the first reaches the lane's stages only.

.. list-table::
   :header-rows: 1

   * - View
     - Lane, ``make handoff-lane``
     - Top, ``make handoff-top``
     - Corner
     - Mode
   * - layout
     - ``spy_lane.gds``
     - ``castres_spy.gds``
     - –
     - –
   * - abstract
     - ``spy_lane.lef``
     - ``castres_spy.lef``
     - –
     - –
   * - timing model
     - ``spy_lane_SS_nldm.lib``, ``spy_lane_TT_nldm.lib``,
       ``spy_lane_FF_nldm.lib``
     - ``castres_spy_SS_nldm.lib``, ``castres_spy_TT_nldm.lib``,
       ``castres_spy_FF_nldm.lib`` (est.)
     - SS, TT, FF
     - func
   * - netlist
     - ``spy_lane.v``
     - ``castres_spy.v``
     - –
     - –
   * - parasitics
     - ``spy_lane_SS.spef``, ``spy_lane_TT.spef``, ``spy_lane_FF.spef``
     - ``castres_spy_SS.spef``, ``castres_spy_TT.spef``,
       ``castres_spy_FF.spef``
     - SS, TT, FF, one extraction
     - –
   * - constraints
     - ``spy_lane.func.sdc``, ``spy_lane.shift.sdc``
     - ``castres_spy.func.sdc``, ``castres_spy.shift.sdc``
     - all
     - func, shift

The views rest on these:

* Each level's ``final.odb`` and ``final.gds``, which sign-off judges, and
  the ``final.v`` written with them. The netlist has no supply pins and
  leaves out taps and fillers.
* The flow's own extraction, ``final.spef``, which the flow's timing reads
  at every corner. The kit has one set of extraction rules, so the three
  SPEF files of a level are the same. Sign-off extracts again after setting
  the via resistances, and on the lane's first pass the two extractions gave
  the same clock figures at SS to 0.1 ps (record ``own_checks``).
* Liberty written by ``write_timing_model`` from the functional constraints
  without their driving cells, one corner a session. Neither level has a
  Liberty of mode shift. The lane's views are written with 60 ps of slew on
  its clock ports, the bar of sign-off's clocks check at TT, and the views
  stage adds to each input's setup and hold checks the difference that the
  constraints' derates make to its worst path into the lane, which
  ``write_timing_model`` leaves out (``flow/views_derates.tcl``, record
  ``lane_view_setup``). The input checks are timed at an ideal data slew;
  judge paths across a lane's pins flat. The top's Liberty has no AXI arcs
  (see AXI clock), and is written without the derates in its checks and
  from an ideal clock edge.
* The SRAMs' views, which are typical only, so the top's Liberty and every
  top timing figure here are estimates. The SRAMs have no layout, and the
  top's GDS holds them empty.
* The sign-off tool's ``sdc.tcl``, which the SDC files source for
  ``at_mean_arrival``. It sets each budget against the register nearest the
  mean arrival of its clock, and a reader without it has to replace those
  reference pins.
* The lane's fifth pass, signed off (record ``lane_pass5``), whose functional
  constraints carry the bound on its lockup crossing (record
  ``lane_lockup_bound``). The top's views come from whichever pass the top's
  build holds when they are made; its fifth pass with the third post-route
  round and the closing swap is signed off (record ``top_pass5_round3``).

The lane's LEF, Liberty, netlist and SDC in ``build/views/spy_lane`` are
copies of the files in ``build/spy_lane/views`` that the top reads, made
after the rules that write those files have brought them up to date. They are
the same files. The top reads the LEF and all three Liberty corners, the SS
one from synthesis on. Integration gets two more files, the lane's GDS,
which the top's GDS also takes from the lane's build under the lane
instances, and its SPEF, which the top does not read. The lane's model
constraints, the functional SDC without driving cells, stay behind.
