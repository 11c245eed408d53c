Interface
=========

castres-spy is seen from outside at its ports and through its AXI4-Lite
register and memory map. The lane partition ``spy_lane`` is seen by the top at
its own ports, listed at the end. Bit 0 is the least significant bit
everywhere. A reset named "core", "link i" or "AXI" is the synchronized reset
of that domain, as the specification describes (Resets).

Top ports
---------

``i`` runs from 0 to 7. Budgets count from the mean clock arrival at the
registers and are used for both the minimum and the maximum delay.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     -
     -
     - 1.122 GHz from the chip PLL
   * - ``core_rst_n``
     - in
     - async
     -
     - core reset, active low
   * - ``axi_phase``
     - in
     - ``core_clk``
     - 0.40 ns
     - AXI clock phase: the ``core_clk`` edge after one that samples it high
       is an ``axi_clk`` rising edge
   * - ``axi_rst_n``
     - in
     - async
     -
     - AXI reset, active low
   * - ``lnk_clk{i}``
     - in
     -
     -
     - 320.64 MHz recovered link clock of lane i
   * - ``lnk_rst_n{i}``
     - in
     - async
     -
     - link reset of lane i, active low, with ``lnk_clk{i}`` running
   * - ``lnk_data{i}[255:0]``, ``lnk_valid{i}``
     - in
     - ``lnk_clk{i}``
     - 1.40 ns
     - link words, one 256-bit lane word a cycle while valid
   * - ``live_data{i}[255:0]``, ``live_tag{i}[11:0]``, ``live_valid{i}``
     - in
     - ``core_clk``
     - 0.45 ns
     - one live crossing (eight cluster words and its tag) in a cycle
   * - ``tc_arm``, ``tc_crossing_zero``
     - in
     - ``core_clk``
     - 0.40 ns
     - arm request and capture start, each a one-cycle pulse
   * - ``tc_irq``
     - out
     - ``core_clk``
     - 0.31 ns
     - mismatch interrupt, high while pending and enabled
   * - ``s_axi_*``
     - in/out
     - ``axi_clk``
     - 0.71 ns
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``AxPROT``
   * - ``scan_en``, ``test_mode``
     - in
     - static
     -
     - scan shift enable and test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - ``scan_clk``
     -
     - scan chains

The AXI4-Lite slave has the five channels with ``AWADDR``, ``AWVALID``,
``AWREADY``, ``WDATA``, ``WSTRB``, ``WVALID``, ``WREADY``, ``BRESP``,
``BVALID``, ``BREADY``, ``ARADDR``, ``ARVALID``, ``ARREADY``, ``RDATA``,
``RRESP``, ``RVALID`` and ``RREADY``, in lower case after ``s_axi_``.

Link frame
----------

A crossing is eight lane words with ``lnk_valid`` high, word w carrying eta
row w. Tower phi p of a word is bits [16p+15:16p].

.. list-table::
   :header-rows: 1

   * - Tower bits
     - Field
   * - [9:0]
     - transverse energy
   * - [14:10]
     - detector flags
   * - [15]
     - link control bit: frame mark in tower (row, phi 0), BC0 in tower
       (row 0, phi 1), ignored elsewhere

Cluster word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - valid
   * - [30:17]
     - 3x3 window sum of transverse energy
   * - [16:14]
     - eta of the seed (1 to 6)
   * - [13:10]
     - phi of the seed (1 to 14)
   * - [9:5]
     - OR of the nine towers' flags
   * - [4:0]
     - seed energy bits [9:5]

A live crossing carries word k in ``live_data[32k+31:32k]``, k = 0 being the
highest window sum. Unused words are zero.

Mismatch record
---------------

Each record bank word holds one record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - live word (zero for kind 2)
   * - [63:32]
     - expected (reference) word (zero for kind 3)
   * - [75:64]
     - crossing tag
   * - [78:76]
     - word index (0 for kinds 2 and 3)
   * - [80:79]
     - kind: 1 word mismatch, 2 reference without live, 3 live without
       reference
   * - [83:81]
     - lane
   * - [127:84]
     - zero

For kind 2 the expected field holds reference word 0, and for kind 3 the live
field holds live word 0. Records are numbered n = 0 to 511 in the order the
merge writes them, and record n is word n/2 of bank n mod 2.

Address map
-----------

The AXI address is a byte address. Accesses are 32 bits wide and aligned
(``ADDR[1:0]`` is ignored). ``WSTRB`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
     - Address bits
   * - 0x0000 to 0x7FFF
     - input spy of lane L (256 words of 128 bits)
     - L = [14:12], word = [11:4], dword = [3:2]
   * - 0x8000 to 0xBFFF
     - output spy of lane L (64 words of 256 bits)
     - L = [13:11], word = [10:5], dword = [4:2]
   * - 0xC000 to 0xDFFF
     - record bank B (256 words of 128 bits)
     - B = [12], word = [11:4], dword = [3:2]
   * - 0xE000 to 0xE0FF
     - registers
     - [7:2]
   * - 0xE100 to 0xFFFF
     - unmapped, SLVERR
     -

Dword d of a memory word is bits [32d+31:32d]. A write to a memory word is a
read-modify-write of that word, in which only the strobed bytes change.

Input spy word layout: row r of the crossing in slot s is at word
``{s[3:0], r[2:0], h}``, where h = 0 holds lane word bits [127:0] and h = 1
holds bits [255:128]. Output spy slot s is word s, holding the live crossing
as on ``live_data``.

Memory access rules
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - DISARMED
     - ARMED, CAPTURING
     - FROZEN
   * - input and output spies
     - OKAY
     - SLVERR
     - OKAY
   * - record banks
     - OKAY while ``drained`` is 1, else SLVERR
     - SLVERR
     - SLVERR

A memory becomes reachable 64 ``core_clk`` cycles after the state that
allows it begins, which covers the spine and the frame that a lane may still
be writing when capture stops. The record banks open 64 cycles after
DISARMED begins, once ``drained`` is 1. A core reset starts the 64 cycles
again.

``drained`` rises within 256 ``core_clk`` cycles after STATE becomes
DISARMED, whatever the links deliver and also with a link clock stopped,
because each lane waits for its link side and its reference pipeline for at
most 63 cycles and the eight 16-entry record FIFOs drain through the merge at
two records a cycle. A link reset opens that lane's core gate for the FIFO
reset handshake, so ``drained`` is 0, and the banks answer SLVERR, from about
20 cycles after ``lnk_rst_n{i}`` falls until about 20 cycles after it rises.

A refused read returns zero data with SLVERR, and a refused write changes
nothing. While the core domain is in reset every access, to registers too,
waits with ``ARREADY`` and ``AWREADY`` low. An access already accepted when
the synchronized core reset reaches the AXI side completes normally, with
its data, if its register or memory access has finished, and with SLVERR and
zero read data if it is still under way.

Registers
~~~~~~~~~

Offsets are from 0xE000. Unlisted offsets in the register range read zero and
ignore writes, with OKAY. Writes to read-only registers are ignored, with
OKAY. RW fields reset to zero on the AXI reset; status fields follow the core
domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``irq_enable``, [1] ``replay``
   * - 0x04
     - ``COMMAND``
     - W, reads 0
     - [0] ``arm``, [1] ``freeze``, [2] ``disarm`` (write 1 to act)
   * - 0x08
     - ``STATE``
     - R
     - [1:0] arming state (0 DISARMED, 1 ARMED, 2 CAPTURING, 3 FROZEN),
       [2] ``drained``, [3] ``irq_pending``
   * - 0x0C
     - ``IRQ``
     - R, W1C
     - [0] ``irq_pending``
   * - 0x10
     - ``THRESHOLD``
     - RW
     - [9:0] seed threshold (transverse energy)
   * - 0x14
     - ``RECORD_COUNT``
     - R
     - [9:0] records written to the banks since arming (0 to 512)
   * - 0x18
     - ``RECORD_DROPS``
     - R
     - [31:0] records lost because both banks were full, since arming,
       saturating
   * - 0x40 + 16L
     - ``LANE_STATUS``
     - R
     - [0] framed, [1] tag locked, [2] synchronized, [3] replay done,
       [31:16] lane record FIFO drops since arming, saturating
   * - 0x44 + 16L
     - ``LANE_INPUT_SPY``
     - R
     - [3:0] newest input-spy slot, [4] input spy has wrapped, [27:16] its
       tag
   * - 0x48 + 16L
     - ``LANE_OUTPUT_SPY``
     - R
     - [5:0] newest output-spy slot, [6] output spy has wrapped, [27:16] its
       tag

``COMMAND`` bits take effect in this order when several are written at once:
``disarm``, then ``freeze``, then ``arm``. ``arm`` acts only in DISARMED,
``freeze`` only in CAPTURING and ``disarm`` in every state. A write of
``IRQ`` bit 0 in the same cycle as a new mismatch leaves the bit set.

When a read and a write are both waiting, the read is served first. Each
access completes before the next is accepted.

Lane ports
----------

All lane ports but ``lnk_*`` are on ``core_clk``. Every output is driven by a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``lnk_clk``, ``lnk_rst_n``, ``lnk_data[255:0]``, ``lnk_valid``
     - in
     - link clock, raw link reset and link words
   * - ``live_data[255:0]``, ``live_tag[11:0]``, ``live_valid``
     - in
     - live crossing
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - core reset, already synchronous to ``core_clk``
   * - ``ispy_ce``, ``ispy_we``, ``ispy_addr[7:0]``, ``ispy_wdata[127:0]``
     - out
     - input spy access
   * - ``ispy_rdata[127:0]``
     - in
     - input spy read data, valid in the cycle after the access
   * - ``ospy_ce``, ``ospy_we``, ``ospy_addr[5:0]``, ``ospy_wdata[255:0]``
     - out
     - output spy write
   * - ``rec_valid``, ``rec_data[80:0]``
     - out
     - record FIFO head, bits as in the record above without the lane field
   * - ``rec_ready``
     - in
     - the record is taken in a cycle with both high
   * - ``mismatch``
     - out
     - one-cycle pulse for each crossing that gave a record
   * - ``cfg_run``
     - in
     - 1 in ARMED, CAPTURING and FROZEN
   * - ``cfg_capture``
     - in
     - 1 in CAPTURING
   * - ``cfg_replay``
     - in
     - replay mode, static while armed
   * - ``cfg_threshold[9:0]``
     - in
     - seed threshold, static while armed
   * - ``sts_framed``, ``sts_locked``, ``sts_synced``, ``sts_replay_done``
     - out
     - status bits
   * - ``sts_idle``
     - out
     - record path of the lane empty and core root gate closed or closing
   * - ``sts_ispy_slot[3:0]``, ``sts_ispy_wrapped``, ``sts_ispy_tag[11:0]``
     - out
     - newest input-spy slot
   * - ``sts_ospy_slot[5:0]``, ``sts_ospy_wrapped``, ``sts_ospy_tag[11:0]``
     - out
     - newest output-spy slot
   * - ``sts_drops[15:0]``
     - out
     - record FIFO drops since arming, saturating
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - scan, chains stitched in layout
