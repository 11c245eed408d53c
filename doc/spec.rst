castres-spy specification
=========================

castres-spy watches the eight link groups of a Level-1 calorimeter trigger
processor. For every bunch crossing it recomputes the clusters that the live
clustering path should have found, pairs its own words with the live words by
crossing tag, and records every word that differs. It is built in ASAP7 at
1.122 GHz as eight copies of one hardened lane partition (``spy_lane``)
beside a top (``castres_spy``) that holds the shared logic and all 18 SRAMs.
Ports, registers and the memory map are in the interface document.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Units
   * - lane partition
     - ``spy_lane``
     - ``u_lane0`` to ``u_lane7``
     - link capture, capture and replay sequencer, reference pipeline,
       alignment buffer, comparator and record FIFO, root clock gates
   * - top
     - ``castres_spy``
     - 1
     - ``axi_clk`` divider, reset synchronizers, AXI4-Lite slave and register
       file, capture arming, lane spine, mismatch merge, interrupt, SRAM
       readback, 18 SRAM wrappers, root clock gates

The lane is instantiated with no parameter override, so all eight copies are
identical and every lane is built at the default ``ALIGN_DEPTH`` = 2. At that
depth the live latency window (Lane latency) is 14.5 to 42.5 core cycles. The
lane does not know its own number. The top adds the lane field to each
record.

Size
~~~~

The plan estimated 25,000 cells for a lane and 16,000 for the top, 216,000
for the whole design. Synthesis of the frozen RTL gives these counts, and we
plan with them:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Routed
   * - lane, each
     - 25,000
     - 25,318 (7,996 flip-flops)
     - 26,430
     - 30,801
   * - top
     - 16,000
     - 31,541 (5,791 flip-flops, 26 macros)
     - 39,712
     - 45,324
   * - whole design
     - 216,000
     - 234,085
     - 251,152
     - 291,732

The lane came in at its estimate. The top is about twice its estimate
because of what it registers, not because of padding:

* the lane spine holds 2,474 flip-flops, the pipeline stages of eight record
  ports, configuration and status between the lanes and the north end;
* the north end registers every lane's status and record data (1,096
  flip-flops) for the register file and the record banks;
* the 18 SRAM wrappers hold about 1,340 flip-flops of AXI and access stages;
* the readback and record-bank multiplexers, the mismatch merge and the
  register file decode are most of the 22,700 logic gates, and synthesis adds
  2,881 buffers.

Placement adds 4,224 port buffers on the west pins and the electrical repair,
and the clock tree, hold repair and repair at global route add the rest. The
counts come from the lane's fourth pass and the top's third pass, and the
figures are the flow's own reports (``synth.txt``, ``placed.txt``,
``final.txt``). The floorplan document sizes both outlines from them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 0.891 ns
     - port, chip PLL
     - top, every lane, every SRAM
   * - ``axi_clk``
     - 1.782 ns
     - ICG on ``core_clk`` at the top, enabled by ``axi_phase``
     - AXI slave and register file
   * - ``lnk_clk0`` to ``lnk_clk7``
     - 3.118 ns
     - ports, one per lane (``lnk_clk`` on the lane)
     - lane i link capture
   * - ``scan_clk``
     - 10 ns
     - every clock port, mode ``shift`` only
     - every tree

``core_clk`` is 28 times the 40.08 MHz crossing rate. ``lnk_clk`` is
asynchronous to ``core_clk`` and to the other lanes. ``axi_clk`` and
``core_clk`` are timed both ways.

The divider is an ICG on ``core_clk``. Its enable is ``axi_phase``, registered
once on ``core_clk``, or ``test_mode``. The chip's AXI clock divider drives
``axi_phase``, so the AXI master and the slave see the same ``core_clk``
edges. The register has no reset, so ``axi_clk`` runs through a core reset. In
mode ``shift``, ``test_mode`` holds the enable high and the AXI registers see
``scan_clk`` directly.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_clk`` is created on
``core_clk`` and on every ``lnk_clk`` port, ``scan_en`` is 1 and ``test_mode``
is 1.

Resets
------

``core_rst_n``, ``axi_rst_n`` and ``lnk_rst_n0`` to ``lnk_rst_n7`` are active
low and asynchronous at the ports. Each is synchronized into its own domain
by a two-flop synchronizer and used synchronously, because no ASAP7 scan flop
has an asynchronous reset. The top synchronizes the core and AXI resets. Each
lane synchronizes its own link reset and re-registers the core reset beside
its root gates.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - arming (to DISARMED), interrupt pending bit, merge, record counters,
       every lane's core side, and through the FIFO handshake every lane's
       FIFO write side
   * - ``lnk_rst_n{i}``
     - 8 ``lnk_clk{i}`` cycles, clock running
     - lane i framing and tag (unframed, tag invalid), and through the
       handshake the FIFO read side and the sequencer's partial frame
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - AXI slave and the RW registers (``CTRL``, ``THRESHOLD``)

A reset of one domain alone leaves the other domains running:

* Core reset alone. Every lane's FIFO is emptied on both sides, the arming
  state returns to DISARMED and the root gates of the lanes and of the top
  open for the reset. The AXI slave accepts no access while the core domain
  is in reset (``ARREADY`` and ``AWREADY`` low), and one already accepted
  completes as the interface document gives (Memory access rules). RW
  registers keep their values.
* Link reset alone. The lane becomes unframed and its tag invalid. The FIFO
  is emptied on both sides and a partial frame in the sequencer is dropped.
  The alignment buffer returns to the unsynchronized state. Other lanes and
  the top go on.
* AXI reset alone. The slave drops any access in progress, and a core
  response that belongs to it is discarded. ``CTRL`` and ``THRESHOLD`` return
  to zero, so ``tc_irq`` falls. Arming, capture and recording go on.

No port accepts a transfer while the logic behind it is in reset: link words
are ignored while the lane's link side or FIFO is in reset, live words while
its core side is in reset, and AXI accesses as above. The minimum lengths
cover the two-flop synchronizers, the FIFO reset handshake in the slower
domain and the opening of the root gates.

Lane data flow
--------------

Link capture
~~~~~~~~~~~~

Link words are registered on ``lnk_clk`` at the lane port. After a link reset
the lane is unframed and its tag invalid.

* Framing. A valid word with the frame mark (bit 15 of tower phi 0) makes an
  unframed lane framed, and the word is row 0. A framed lane counts rows 0 to
  7 on valid words. A mark on a word expected at rows 1 to 7, or no mark on a
  word expected at row 0, makes the lane unframed, and that word is dropped.
  A low ``lnk_valid`` is a stall and holds the row count.
* Tag. On a framed row 0, the tag is loaded with 0 if the BC0 bit (bit 15 of
  tower phi 1) is set and the tag becomes valid. Otherwise a valid tag
  increments by one, wrapping at 4096. Loss of framing makes the tag invalid
  until the next BC0.
* Writing. Rows of a frame are written into the FIFO only while the lane is
  framed, its tag valid and the lane armed. Writing starts only at a row 0 and
  stops when the synchronized ``cfg_run`` falls, also inside a frame, so the
  FIFO holds whole frames except where framing is lost or the lane is
  disarmed inside one.

Framing and tag tracking are outside the link root gate, so they follow the
link while the lane is disarmed. The FIFO has 8 entries of 256 data bits, the
row number and the tag, with Gray pointers through synchronizer wrappers. It
cannot overflow, because the read side takes one row every one or two core
cycles and the link delivers one every 3.5. A reset of either side resets both
sides through a handshake: each side holds the other in reset until the
other acknowledges, so no pointer jumps are seen.

Capture and replay sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer reads one row a cycle from the FIFO and passes it to the
reference pipeline. A frame whose rows do not run 0 to 7 in order is dropped
in the pipeline.

* Input spy. In CAPTURING, each frame that starts in CAPTURING is written to
  the input spy slot given by a free-running capture count (slot = count mod
  16), two 128-bit words a row. The read side then takes one row every two
  cycles. When row 7 is written, the count advances, and the newest slot, its
  tag and the wrapped bit are updated. A frame dropped mid-way leaves the
  count where it was.
* End of a captured frame. A frame under way when CAPTURING ends is written
  in full only if its row 7 reaches the sequencer's row register within 48
  core cycles after the lane's registered ``cfg_capture`` falls. A frame
  without stalls reaches its row 7 within about 25. Otherwise its later rows
  are not written. The rows already written stay in the slot until the count
  reaches it again, and the count, newest slot, tag and wrapped bit do not
  change.
* Output spy. In CAPTURING, each live crossing is written to output spy slot
  = live count mod 64, and the newest slot and its tag are updated in the
  same way.
* Replay. With ``cfg_replay`` set, entry to CAPTURING starts a replay, and
  the input spy is not written while CAPTURING lasts. The stored crossings
  are played into the reference pipeline oldest first, one every 28 cycles.
  Link rows are read and discarded until the last stored crossing has been
  played, and go to the reference pipeline again after it. The slots played
  are the 16 after the newest, or only slots 0 to the newest if the spy has
  not wrapped. Slot s gets the tag (T - k) mod 3564, where T is the newest
  tag and k = (newest - s) mod 16. ``sts_replay_done`` rises after the last
  one and clears on the next arming. A freeze or a disarm during a replay
  stops it with ``sts_replay_done`` at 0.

Slots come from a count and not from the tag, so an orbit wrap (3564 is not a
multiple of 16 or 64) leaves the last 16 and 64 crossings in the spies. The
counts and newest-slot status are reset only by a core reset.

The lane sees the arming state through the two spine stages and its own
register. Counted from the ``core_clk`` edge at which STATE enters or leaves
CAPTURING, the spies take these crossings, both limits included:

.. list-table::
   :header-rows: 1

   * - Spy
     - Written for
     - First
     - Last
   * - output spy
     - a live crossing on the lane's ``live_*`` ports in a cycle that starts
     - 2 cycles after CAPTURING begins
     - 1 cycle after CAPTURING ends
   * - input spy
     - a frame whose row 0 reaches the sequencer's row register
     - 3 cycles after CAPTURING begins
     - 2 cycles after CAPTURING ends

By the latency table (Lane latency), a frame whose row 0 the lane's link
input registers less than 3.5 cycles before CAPTURING begins is captured,
and one registered more than 4.5 cycles before is not. Between the two it
depends on the synchronizer.

In a replay, the first replayed crossing reaches the alignment buffer 31
cycles after the ``core_clk`` edge that samples ``tc_crossing_zero``, after
the arming register, the spine, the lane's register, the sequencer's start
and two setup cycles, the reads of its 16 half rows and the reference
pipeline. Replayed crossing k (k = 0 for the oldest) arrives 28 x k cycles
later. Its live crossing pairs with it if it is on the lane's ``live_*``
ports in a cycle that starts from 30 + 28 x k cycles after that edge, until
``ALIGN_DEPTH`` further references have reached the buffer. For the first
crossing at ``ALIGN_DEPTH`` = 2 that is 30 to 86 cycles after the edge.

Reference clustering pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline takes one eta row a cycle. For the tower at (eta e, phi p):

* Window sum: the sum of the 3x3 transverse energies centred on it (14 bits).
  Seeds are e = 1 to 6 and p = 1 to 14 (84 positions). The overlap ring only
  feeds windows.
* Seed test: its energy is strictly greater than the energies at (e-1, p-1),
  (e-1, p), (e-1, p+1) and (e, p-1), at least those at (e, p+1), (e+1, p-1),
  (e+1, p) and (e+1, p+1), and at least ``cfg_threshold``.
* Ranking: seeds are ordered by window sum, highest first. Equal sums go to
  the lower eta, then the lower phi. The first eight become cluster words 0
  to 7, and unused words are zero.

The words are formed as in the interface document. The row sums, the line
buffers, the per-row partial sort and the merge into the running top eight
are pipelined so that each stage takes at most one row a cycle.

Alignment buffer
~~~~~~~~~~~~~~~~

The buffer pairs reference crossings with live crossings by tag. The
reference must reach it no later than the live crossing of the same tag, and
at most ``ALIGN_DEPTH - 1`` crossings earlier. It holds up to
``ALIGN_DEPTH`` reference crossings (tag and eight words), each with its age,
the number of references that have arrived after it, whether stored or
paired at once.

* An arriving live crossing looks its tag up, including a reference written
  in the same cycle. On a hit the entry leaves the buffer and the pair goes
  to the comparator. When two stored entries hold the tag, the oldest wins.
* A live crossing with no partner gives a "live without reference" record at
  once.
* A reference whose age reaches ``ALIGN_DEPTH`` leaves with a "reference
  without live" record. The buffer therefore never overflows, and a
  reference whose live crossing was dropped leaves after ``ALIGN_DEPTH``
  crossings, long before its tag comes round again in the next orbit.
* A pair and an age-out can leave in the same cycle. The lookup is made
  before the age-out of its cycle, so a reference found by a live crossing
  never also leaves by age.
* Entry to ARMED empties the buffer with no records, and so does every cycle
  in which the link side is unframed or its tag invalid, so that references
  still on their way at the loss are emptied too.

The buffer is unsynchronized from the disarm, starts unsynchronized after
arming and stays unsynchronized while the link is unframed or its tag
invalid. While unsynchronized, a live crossing with no partner is discarded
without a record. The buffer becomes synchronized when a live crossing
pairs, or when a reference ages out (that one gives its record). This keeps
the live crossings that were already on their way at arming, and those
around a link's relock, from filling the banks with false records. A link
fault leaves up to ``ALIGN_DEPTH - 1`` crossings from before the fault
uncompared, and they are not reported.

These rules are model-checked with one Murphi model of the messages and one
of the lookup pipeline (``make model``). With only a push-out at a full
buffer, a reference whose live crossing was dropped would wait until its tag
came round an orbit later and pair with the wrong crossing, which is why
entries age out.

Comparator and record FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparator compares the eight word pairs of a crossing and writes one
record for each differing word, lowest index first, one a cycle, into a
16-entry record FIFO. A live crossing without reference gives its one record
in the same way. An age-out record waits until no record of the live
crossing being written is waiting and then takes the next cycle, so it
follows that crossing's last record, or goes at once when none is waiting.
At the least live spacing of 9 cycles, eight word records and one age-out
record therefore fit between two live crossings.

``mismatch`` pulses for one cycle for each live crossing that gives a record
and for each age-out record, in the cycle in which the crossing's first
record, or the age-out record, enters the record FIFO. That record reaches
``rec_valid`` one cycle later when the FIFO is empty, because the FIFO's head
is a register.

A record is dropped, and counted in ``sts_drops``, when the record FIFO is
full. Records of a crossing still waiting when the next live crossing
replaces the held live words are counted as drops too, which the 9-cycle
spacing rules out, and so is an age-out record still waiting at the next
age-out, which the crossing rate rules out. The FIFO drains over the
``rec_valid`` and ``rec_ready`` port.

Lane root gates
~~~~~~~~~~~~~~~

Each lane has a root ICG on ``core_clk`` and one on ``lnk_clk``. Their enables
are registered beside the gates on the ungated clocks.

* The core gate is open while ``cfg_run`` is 1, while the core side is in
  reset or for two cycles after, while the link side asks for a FIFO reset,
  and after disarm until the lane has drained.
* The link gate is open while the synchronized ``cfg_run`` is 1, while a frame
  is being written, while the link side is in reset or for two cycles after,
  and while the core side asks for a FIFO reset.

On disarm, the lane takes no new live crossing or reference and empties the
alignment buffer without records. The comparator finishes and the record
FIFO drains through the merge. The link side stops writing when the
synchronized ``cfg_run`` falls, also inside a frame, and acknowledges
through a synchronizer. The rows of a cut frame already in the FIFO are read
and discarded, apart from those that the input spy still takes (Capture and
replay sequencer). The core side waits for the link side to stop for at most
63 core cycles after the disarm reaches it, and a running link side stops
within about 20, so the core gate closes even if a link stalls or its clock
stops. The core gate closes only when the FIFO is empty, the link side has
stopped or those 63 cycles have passed, the comparator and record FIFO are
empty and ``mismatch`` is low. ``sts_idle`` shows it.

Framing, tag tracking, the reset synchronizers, the FIFO handshake and the
status outputs are never gated.

Lane latency
~~~~~~~~~~~~

Times are counted from the ``lnk_clk`` edge that registers row 7 of frame T
in the lane's input register.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles after that edge
   * - row written into the FIFO (next ``lnk_clk`` edge)
     - 3.5
   * - write pointer through its two synchronizer stages
     - 4.5 to 6.5
   * - row 7 read into the sequencer's row register
     - 5.5 to 7.5
   * - reference at the alignment buffer, after the 6-cycle pipeline
     - 11.5 to 13.5

The spread comes from the phase between the clocks (one cycle) and the
synchronizer (one more). Each stalled link word inside a frame delays its
reference by 3.5 cycles.

A live crossing is looked up in the cycle after the one in which it is on
the lane's ``live_*`` ports, and it also sees a reference that reaches the
buffer in that cycle. The live crossing of tag T must therefore be on the
lane's ``live_*`` ports in a cycle that starts between 14.5 and
14.5 + 28 x (``ALIGN_DEPTH`` - 1) core cycles after the ``lnk_clk`` edge that
registers row 7 of frame T. At every phase between the clocks a live
crossing pairs from 12.5 to 10.5 + 28 x ``ALIGN_DEPTH`` cycles after that
edge, so the window keeps two cycles of margin at the start and 24 at the
end. At some phases it also pairs up to two cycles outside these limits.
Live crossings of one lane must be at least 9 cycles apart, which the
28-cycle crossing rate gives with room to spare.

Further lane rules:

* The link side writes a frame only if it starts at row 0 with the tag valid
  and the synchronized ``cfg_run`` set. While disarmed, the read side empties
  the FIFO and discards the rows.
* After either reset, the FIFO leaves reset only when the handshake has
  crossed both clocks twice, about 6 link and 6 core cycles after the later
  reset ends.
* A replay started when nothing was captured since the core reset plays
  nothing and sets ``sts_replay_done`` at once.

Top
---

Capture arming
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Lanes
     - Left by
   * - DISARMED
     - gated, ``cfg_run`` 0
     - ``arm`` or ``tc_arm`` to ARMED
   * - ARMED
     - running, spies idle
     - ``tc_crossing_zero`` to CAPTURING
   * - CAPTURING
     - running, spies written or replayed
     - a new pending interrupt or ``freeze`` to FROZEN
   * - FROZEN
     - running, spies held
     - ``disarm``

``disarm`` returns every state to DISARMED. Entry to ARMED clears the record
count, both drop counts and the lanes' alignment buffers. Comparison and
recording go on in ARMED, CAPTURING and FROZEN. A command write lasts two
``core_clk`` cycles, and the core side acts on its first cycle only.

* ``tc_arm`` acts at the third ``core_clk`` edge after its cycle and
  ``tc_crossing_zero`` at the second.
* ``arm`` passes one more register, so a ``disarm`` and an ``arm`` written
  together give exactly one DISARMED cycle, and the lanes see ``cfg_run``
  fall and rise.
* A new pending interrupt is a mismatch from the spine while
  ``irq_pending`` is 0 or being cleared. It freezes CAPTURING at edge 8,
  whatever ``irq_enable`` is.
* ``cfg_replay`` and ``cfg_threshold`` are copied to the core side only in
  DISARMED, so they are static while armed.

Mismatch merge
~~~~~~~~~~~~~~

Each lane's record port reaches the merge through two full-rate register
slices on the spine. The merge grants up to two lanes a cycle in round robin
and writes their records to the two banks alternately, record n to bank n mod
2, word n/2. That is 56 records per crossing against a worst case of 64, so a
storm on every lane fills the lane FIFOs and drops records there. When both
banks are full (512 records) the merge takes and drops records and counts
them in ``RECORD_DROPS``. ``drained`` is 1 when every lane shows ``sts_idle``
and the slices and the merge are empty.

Interrupt
~~~~~~~~~

The lanes' ``mismatch`` pulses pass two spine registers, are OR-ed into the
sticky ``irq_pending`` bit, and ``tc_irq`` is registered from pending AND
``irq_enable``. Counted from the cycle in which a live crossing is at a lane
port (its reference already waiting), ``tc_irq`` rises at the eighth
``core_clk`` edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - lane input register
   * - 2
     - tag match
   * - 3
     - word compare
   * - 4
     - ``mismatch``
   * - 5, 6
     - spine
   * - 7
     - ``irq_pending``
   * - 8
     - ``tc_irq``

SRAM readback
~~~~~~~~~~~~~

AXI reaches every SRAM word through a 32-bit window as the address map gives.
A read takes the macro's word and returns the addressed dword. A write reads
the word, merges the strobed bytes and writes it back. The access rules by
arming state keep AXI off a macro while a lane or the merge owns it, so no
two requests meet on one macro.

Top root gates
~~~~~~~~~~~~~~

The register groups of the top that hold still while the spy is disarmed sit
behind root gates on ``core_clk``, one ICG each, so that their branches of the
clock tree stop in idle. Each gate is open during the core reset, and
``scan_en`` opens it in test.

No lane port and no ``axi_clk`` register reaches the enable of one of these
gates. A root gate's clock pin runs ahead of the registers behind it, and the
lane's port budgets were derived for a flip-flop on the spine. The lane-end
status copy and each lane's first record slice therefore stay on the running
clock. A gate on the first slice would need the lane's ``rec_valid`` in its
enable, and a registered enable would hold the first record of a burst in the
lane's FIFO for one cycle, so that the record path's two slices would no
longer be full-rate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Registers behind it
     - Open while
   * - ``u_north_copy_gate``
     - 8
     - a lane's status at the north end of the spine (57 flip-flops)
     - the lane-end copy changed at the last edge (``moved``)
   * - ``u_north_slice_gate``
     - 8
     - a lane's second record slice
     - the first slice or this one holds a record
   * - ``u_merge_gate``
     - 1
     - the mismatch merge, except ``drained``
     - a record is offered or taken, the cycle of ``arm_entry``, and one
       cycle after any of these
   * - ``u_stage_gate``
     - 18
     - the AXI access stage of an SRAM wrapper
     - from the stage's start pulse until its write-back
   * - ``u_readback_gate``
     - 1
     - the SRAM readback, except the registered request
     - the registered request is 1, or the readback is in a step other than
       IDLE

From the first core reset on, a gated register misses only edges at which it
would have loaded its own value again, with one exception, so every port and
status field keeps the values and the timing that this specification gives.

The exception is the readback's operation registers (``op_write``,
``op_addr``, ``op_wdata``, ``op_wstrb``) and its two owner bits. While no
request is registered or under way they keep old values instead of following
the request and the settled arming state. They load again in the IDLE cycle
in which the registered request is 1, and they are read only from CHECK to
DONE, so the access stages and the access rules see the same operation and
owners as they would if these registers loaded in every cycle.

``drained``, the reset synchronizers, the spine's configuration and mismatch
stages, its lane-end status copies and first record slices, the readback's
registered request, arming, the interrupt, the AXI side and the SRAMs' own
gates stay on the running clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Macro
     - Size (um)
     - Written by
     - Read by
   * - input spy
     - 8
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - lane capture, AXI
     - lane replay, AXI
   * - output spy
     - 8
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - lane capture, AXI
     - AXI
   * - record bank
     - 2
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - merge
     - AXI

Each macro sits behind a wrapper with an ICG on its clock pin, enabled by its
chip enable, and the wrapper's AXI access stage has a root gate of its own.
Both views are typical only, so their pins carry a 10% derate and every
figure that rests on them is an estimate. The project writes the simulation
model of both macros. Read data is valid in the cycle after the
access and holds until the next access.
