Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again by a second reading of both. Each row is
a case that was worked through the plan and failed, with the fix that the
specification now carries and the test or run that covers it. Rows 14 to 19
come from the second reading, row 20 from the model check of the alignment
buffer, and rows 22 to 24 from the review of the top's root clock gates. The
fixes of rows 23 and 24 are in the RTL, and that of row 22 is in the tree
stage (``flow/top_cts.tcl``) from the fifth pass of the top on.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With a lagging live path, stale live halves at capture start filled
       the alignment buffer and evicted the entries that later arrivals
       needed. A cycle model gave 2 pairs and 1,976 unpaired records in 1,000
       crossings.
     - high
     - Only references are stored, the reference leads by 0 to depth less one
       crossings, an unpaired live crossing is reported at once, a pushed-out
       reference is reported, and arming empties the buffer.
     - Bench run ``alignment`` (drift 0, depth less one, depth, drop, live first,
       re-arm), Murphi models of pairing and of the lookup pipeline
   * - 2
     - Frames are back to back, so a link reset released mid-frame shifted
       every later frame and BC0 was never read.
     - high
     - Frame mark in every row 0, unframed until seen, tag invalid until
       BC0, no reference before both, status for each.
     - Bench run ``framing`` (release at each of the 8 words, stall, mark and
       BC0 faults)
   * - 3
     - Reset closed every lane root gate, so synchronous resets never reached
       the lanes and their outputs stayed unknown.
     - high
     - Root gates open during reset and two cycles after.
     - Four-state Icarus run, bench run ``resets``
   * - 4
     - A one-sided FIFO reset made the Gray pointer jump, and stale rows
       reached the pipeline.
     - medium
     - Reset handshake across the FIFO, minimum lengths in both clocks.
     - Bench run ``resets`` (each reset alone, at minimum length, in each
       cycle of a transfer, random start, together)
   * - 5
     - AXI reads of a record bank met merge writes on the single port during
       a storm after freeze.
     - medium
     - Banks reachable only in DISARMED once drained, else SLVERR.
     - Bench run ``storm``
   * - 6
     - 64 records a crossing against 56 bank writes overflowed 8-entry lane
       FIFOs within one crossing.
     - medium
     - 16-entry lane FIFOs, drops counted.
     - Bench run ``storm``
   * - 7
     - Replayed crossings had no tag and no record could be found in the
       spies.
     - medium
     - Spy slots from a capture count, newest slot and tag in status, tags
       rebuilt on replay.
     - Bench run ``replay``
   * - 8
     - With the live words leading, the interrupt came about 34 cycles late.
     - medium
     - The reference leads by construction and the live window is specified.
     - Bench assertion on every mismatch
   * - 9
     - ``tc_irq`` output delay looked short against a 595 ps launch.
     - checked
     - Budgets count from the mean clock arrival, so about 400 ps remain.
       The output register stands at the pin.
     - Sign-off timing of ``tc_irq`` at every corner
   * - 10
     - 3,492 SRAM input pins need 50 ps of hold, beyond the top's hold-repair
       budget if each took a buffer.
     - high
     - SRAM clock pins planned about 40 ps ahead of their drivers.
     - Hold-repair area script, clock arrival at SRAM pins
   * - 11
     - Input-spy channels of 15 um broke the 12 um channel limit.
     - high
     - 12 um channels.
     - Floorplan check script
   * - 12
     - Root-gate enables could not cross 650 um in one cycle.
     - medium
     - Each lane registers its root-gate enables beside the gates.
     - Placed timing of the gate enables at SS
   * - 13
     - ``core_clk`` insertion to the far north sinks risked the 595 ps
       target.
     - risk
     - Clock entry mid-west, trunk on M7 with a non-default rule.
     - Insertion and skew script at the first clock tree
   * - 14
     - Disarm closed a lane's gate with records in its FIFO, which then
       repeated or stuck, and a held ``mismatch`` set the interrupt again
       after each clear.
     - high
     - The core gate stays open after disarm until the lane has drained.
     - Bench run ``drain``
   * - 15
     - ``axi_clk`` was made inside the top with no phase at the boundary, so
       the master could run on the opposite ``core_clk`` edge and lose 891 ps.
     - high
     - ``axi_phase`` input from the chip's divider drives the ICG enable.
     - Every bench run (the master's divider drives ``axi_phase``),
       sign-off timing of ``s_axi_*``
   * - 16
     - A core reset alone lost an accepted AXI read and hung the bus.
     - medium
     - AXI ready low during a core reset, accepted accesses complete with
       SLVERR, old responses after an AXI reset are discarded.
     - Bench run ``lanereset``
   * - 17
     - Every arming and every link relock gave false "live without
       reference" records, enough to fill both banks.
     - medium
     - Unsynchronized state after arming and lock loss, in which unpaired
       live crossings are dropped silently.
     - Bench run ``alignment``, Murphi models
   * - 18
     - Spy slots from tag bits broke at the orbit wrap, so replay rebuilt
       wrong tags.
     - medium
     - Slots from free-running capture counts, tags rebuilt modulo 3564.
     - Bench run ``replay`` (freeze just after the wrap)
   * - 19
     - A link reset while disarmed could not reset the gated core side of
       the FIFO, so stale rows appeared after arming.
     - medium
     - A FIFO reset request from either side opens the other side's root
       gate until acknowledged.
     - Bench run ``lanereset``
   * - 20
     - Found by the Murphi models before the RTL: with only a push-out at a
       full buffer, a reference whose live crossing was dropped at a lag of
       0 waited until its tag came round an orbit later and paired with the
       wrong crossing.
     - high
     - A reference leaves with its record once ``ALIGN_DEPTH`` later
       references have arrived, and loss of lock empties the buffer.
     - ``make model`` (both models at depth 2 and 3), bench run
       ``alignment``
   * - 21
     - Found by reading the sequencer: a spy frame left unfinished when the
       link stopped mid-frame kept its frame flag, so rows of it arriving
       after a later replay were written into the input spy.
     - low
     - The arming cycle ends any unfinished frame.
     - Bench check written for it (``runs/bench.rst``)
   * - 22
     - Synthesis adds its own enable gates behind the top's new root gates. A
       generic synthesis of the changed top with the flow's ``clockgate`` step
       puts 70 of them, over 4,071 flip-flops, behind the root gates of the
       record slices, the SRAM access stages and the readback, where "Root
       clock gates for the top's idle power" counts only the 1,400 flip-flops
       of the access stages. The tree stage judges a gate only on the
       flip-flops that it reaches through buffers, and it measures a gate whose
       tree root is not ``core_clk`` against the ``axi_clk`` registers, which
       arrive later, so a nested gate is in effect never moved. These
       flip-flops can therefore stay late by one gate and its branch, which
       took 80 to 150 ps at SS in "Top clock tree trials for the fourth pass",
       against the 100 ps skew target. Among them are the access-stage
       registers that drive the SRAM pins, whose clocks are planned 40 ps ahead
       of them, and the slice registers that take the lanes' record data.
     - medium
     - The tree stage should judge each root gate on every register below it,
       nested gates included, and measure a nested gate against the
       ``core_clk`` registers unless its root is the divider. Registers that a
       root gate drives directly and that then arrive early are padded by the
       early-leaf step. The other way is to keep synthesis from adding leaf
       gates to flip-flops that already sit behind a root gate.
     - The tree stage now judges each gate on every register below it,
       nested gates included, against the clock that its chain of gates leads
       to, and its report gives every gated group's offset from its clock's
       mean (``gated_groups``). On the fifth pass's tree: 29 groups more than
       15 ps off, the latest +55.7 ps (a gate behind the divider, judged
       against the ``axi_clk`` registers), the earliest -29.5 ps
       (``runs/top_pass5.rst``). The flat insertion and skew check judges the
       result after routing.
   * - 23
     - The readback's gate opens on a 51-bit compare (``operation_change``) of
       the ``op_*`` registers with ``acc_write``, ``acc_addr``, ``acc_wdata``
       and ``acc_wstrb``, which are launched on ``axi_clk``. In "Fourth pass of
       the top", ``axi_clk`` reached its registers 345 ps after ``core_clk`` at
       SS (1,029.7 against 684.5 ps). The compare ends at the enable of
       ``u_readback_gate``, whose clock pin runs ahead of the readback's
       registers by the gate and its branch, and the kit's ICGx3 needs 45 to 65
       ps of enable setup at SS. Roughly 250 to 330 ps are left for the XOR,
       the OR over 51 bits and the OR in front of the gate, which is about what
       that logic takes at SS. Before the change these paths ended at the data
       pins of the ``op_*`` registers.
     - medium
     - The gate opens on ``rst``, ``req_q`` and a step other than IDLE only,
       and ``req_q`` is back on the running clock. ``mem_req`` ends at its data
       pin as it did before the gates, so no ``axi_clk`` path reaches the
       enable. The ``op_*`` registers and the owner bits are read only from
       CHECK to DONE, and they still load in the IDLE cycle in which ``req_q``
       is 1, so no port changes. The specification names them as the exception
       to its statement that every gated register keeps its values.
     - No existing test catches the timing. Sign-off setup at SS on the next
       layout reports it as a clock-gating check on
       ``u_sram_readback.u_readback_gate``. The shorter enable is covered by
       the bench's axi, drain and storm runs and by the gated-clock watch,
       whose readback window now fails the compare enable.
   * - 24
     - The lane's status and record ports now end at root-gate enables. Every
       ``sts_*`` bit enters the 57-bit compare (``change``) in front of
       ``u_lane_copy_gate``, and ``rec_valid`` enters ``u_lane_slice_gate``.
       Their budgets of 0.45 ns and 0.30 ns (Floorplan and clocking, Timing
       budget) were derived for a flip-flop on the spine and count from the
       registers' mean clock arrival. A root gate's clock pin is fed ahead of
       that mean by the gate and its branch (80 to 150 ps at SS in the tree
       trials) and needs 45 to 65 ps of enable setup. The ``sts_*`` paths then
       keep about 210 to 300 ps for the wire and the compare, and ``rec_valid``
       about 60 to 150 ps for the wire and an OR gate. The lane was signed off
       against these budgets, so it cannot give the top more time.
     - medium
     - The lane's ports have left the enables, as row 12 did for the lanes'
       own gates. The lane-end status copy is back on the running clock and
       only the north copy is gated, by ``moved``, which is a register and can
       stand beside its gate. The lane slices are back on the running clock,
       ungated. A registered slice enable would hold the first record of a
       burst in the lane's FIFO for one cycle, which changes the lane's
       ``rec_ready`` and the two full-rate slices that the specification gives
       for the record path, so it was left out. The top keeps 36 root gates.
     - No existing test catches the timing. Placed timing at SS of the
       ``sts_*`` paths through the compare into ``moved`` against the lanes'
       port budgets is needed. The bench's record-path model checks the
       record path cycle by cycle, and the gated-clock watch the north copy
       and north slice gates.
