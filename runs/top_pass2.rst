Second full pass of the top
===========================

The top was built again from synthesis (``make top-finish``) on the lane
views of the lane's fourth pass (``lane_pass4``), whose pins are all on M4,
with the RTL frozen at ``da3b575``. Eight threads. Setup at SS with 27 ps
uncertainty and 5% derates, hold at FF. The SRAMs have typical views only,
derated by 10% each way.

Changes against the first pass (``top_pass1``), each for a cause found there:

* The lanes' pins are on M4 only, since the router could not reach their M6
  pins (9,438 markers at the east pin edge, about 3,900 at the west).
* Setup into the lanes' ``scan_in`` is false in mode func, with its reason in
  the constraints: scan data into deselected scan inputs, like the top's own
  scan ports. Its misses had set the placed slack (+3.4 ps then).
* The functional repairs load one corner a session. With both corners in one
  session, ``axi_clk``'s latency mixed them: the fast scene took the slow
  corner's delay up to the divider gate, so hold into the ``axi_clk`` registers
  read about 300 ps worse than it is (-331.1 ps after the first tree), and
  repair chased it for most of the hour that global route took. The tree and
  global-route stages repair at SS; a session at FF alone repairs hold after
  the tree (``flow/top_hold.tcl``). Mode shift has no generated clock and
  repairs both corners at once.
* The tree builder's copy of the divider gate is still merged back, and its
  long clock wire then gets repeaters (``repair_clock_nets``).
* The electrical repair keeps a 30% slew margin, as the lane's does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS / TNS (ps)
     - Hold FF WNS / TNS (ps)
   * - synthesis
     - 22
     - 31,541 (26 macros)
     - –
     - –
   * - floorplan, scan, power grid
     - 10, 10, 241
     - –
     - –
     - –
   * - global placement
     - 526
     - 39,337
     - -90.6 / -91 (ideal clocks)
     - –
   * - placement
     - 305
     - 39,712
     - +79.7 / 0 (ideal clocks)
     - –
   * - scan stitching
     - 291
     - 39,720
     - -16.6 / -17 (ideal clocks)
     - –
   * - clock tree and repair at SS
     - 587
     - 41,715
     - +37.3 / 0
     - -0.1 at SS
   * - hold repair at FF alone
     - 303
     - 43,054
     - –
     - -24.7 / -2,070 before, +11.8 / 0 after
   * - shift hold repair
     - 296
     - 43,057
     - –
     - +12.0 (shift)
   * - global route and repair at SS
     - 2,406
     - 44,536
     - -58.3 / -1,534
     - -81.1 / -3,318 at SS

The tree and repair figures in this table come from sessions that load one
corner each, so they are free of the mixed ``axi_clk`` latency that the first
pass's figures carried.

Clock tree
----------

The two-part tree of the first pass, on the new views: the register tree with
the lanes' pins off the net and ``axi_clk`` undeclared, then the balanced
branch to the lanes.

.. list-table::
   :header-rows: 1

   * - Figure at SS after the tree
     - Value
   * - mean arrival at the top's ``core_clk`` registers
     - 829.5 ps
   * - mean arrival at the lanes' pins plus their insertion
     - 830.4 ps (290.6 ps of it in the lane; 7 delay buffers in front of the
       branch)
   * - delay buffers in front of early clock gates
     - 30
   * - copies of the divider gate merged back
     - 1
   * - ``axi_clk`` registers' arrival
     - 840.4 to 1,030.6 ps, mean 902.0 ps
   * - insertion and skew in the timer's latency report, ``core_clk``
     - 859.0 ps and 191.3 ps (target 595 ps)

The register tree is as deep as in the first pass: the builder puts a chain of
up to twelve delay buffers (about 25 ps each at SS) at the root of the
ungated register tree to balance it against the gated branches, and the
insertion stays some 260 ps above the specification's 595 ps.

Global route
------------

No overflow on either global route (usage after repair: M2 11.9%, M3 19.2%, M4
15.2%, M5 17.5%, M6 11.2%, M7 8.4%). The repair at SS alone took 13 minutes
(1,261 buffers for 720 slew violations, setup to +30.1 ps, 180 hold buffers),
against 55 minutes in the first pass. Timed again on the final global routes,
the figures fell back to setup -58.3 ps and hold -81.1 ps at SS, with
``core_clk`` insertion at 1,001 ps and skew at 310 ps: the clock nets' global
routes read longer than the placement estimate that the tree was balanced on.
Detailed routing started from there, since the limit for this pass is set to
route whatever global route gives (``top_settings_finish.tcl``).

Worst setup paths on the final global routes, at SS::

    -58.3  u_lane3/ispy_addr[6] -> u_ispy3.u_macro/addr_in[6]   (core_clk)
    -51.8  op_write -> u_ispy7.axi_write_back                     (axi_clk to core_clk)
    -51.4  u_ispy7.axi_lost -> mem_rdata[29]                      (core_clk to axi_clk)
    -28.7  north_status[317] -> acc_rdata[19]                     (core_clk to axi_clk)

The first shows two faults of the tree for the next pass. The lane branch's
group buffer drives some 160 um of wire to its pair buffers and took 224 ps
on the global routes, so the lanes' clock now arrives later than the
placement estimate had it. And each SRAM's own clock gate is the smallest one
(``ICGx1``), which drives the macro's clock pin with a 311 ps slew and 145 ps
of delay.

Detailed route
--------------

Detailed route converged: 0 violations after eight iterations (21,165,
3,885, 3,063, 126, 15, 2, 2, 0) in 4,649 s on eight threads, against 34,434
markers after the first iteration and no end in the first pass. The first
iteration's markers were mostly on M2 and M3 in the spine; M6 and M7 held 222
of them, where the first pass's diagnostic route had 4,748 rectangle-only
markers on M6 alone. With the
lanes' pins on M4, the top's router reached them from the side.

Net names
---------

The first timing after extraction read the lane branch's root net as 1.7 fF of
pins and no wire, and hold missed by 153.8 ps at SS on 1,170 endpoints behind
the lanes. The SPEF reader had dropped 44 nets (STA-1652, "pin
lane_clock_root:261 not found"): the tree stage names each net that it creates
after the buffer that drives it, and where an instance and a net share a name,
OpenSTA reads NAME:N as a pin of the instance. A step after routing now renames
each such net NAME_net (``flow/top_names.tcl``, in the routed stage of
``flow/top.mk``); no wire or cell moves. On this run the step was run once by
hand on the routed database, with the stage's input hash brought up to date,
in place of routing the top again; make runs both steps in one recipe. The
tree stage itself should give its nets other names, which reruns the top from
its tree.

After extraction
----------------

Fill, extraction and a database of 44,536 cells (``make top-finish``; the
final stage took 547 s). One session a corner and mode (``reports/timing_*``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - -119.8 (49 endpoints) / +78.5 / +204.8
     - -36.9 (32) / -56.8 (181) / -68.6 (500)

Worst paths at SS::

    setup -119.8  op_wstrb[2] -> u_ispy6.wstrb_q[2]          (axi_clk to core_clk, one byte strobe to 18 SRAM wrappers)
    setup  -34.5  north_status[317] -> acc_rdata[19]         (core_clk to axi_clk)
    hold   -36.9  north_rec_data[592] -> u_mismatch_merge.first_q[25]

and at FF, hold -68.6 ps from ``acc_wdata[17]`` to ``acc_wdata[21]``, inside
``axi_clk``. The hold misses come from skew that the tree took on after its
repair: ``core_clk`` reads 931 ps of insertion and 300 ps of skew at SS here,
against 859 ps and 191 ps after the tree. 149 pins are over the 320 ps slew
limit at SS (worst 690 ps) and one is over its capacitance limit.

The picture of the routed top is ``images/castres_spy_pass2_final.png`` (the
lanes are drawn as their outlines).

Scan
----

The scan shift simulation of the final top with the lane's final netlist in
all eight places (``make -f scripts/scan.mk scan-shift LEVEL=castres_spy
DB=build/castres_spy/final.odb``) flushed all eight chains through the top and
the eight lanes: 8,724 stages on chains 0 to 3, 8,716 on chains 4 to 6 and
8,715 on chain 7, in 1,029 s.

Own checks
----------

On a copy of the sign-off run's database and parasitics
(``build/signoff/castres_spy_pass2``, taken once its extraction was written),
with the lane's fourth-pass run for the lanes, each target of
``scripts/checks.mk`` run by itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (limit)
     - Verdict
   * - ``core_clk`` insertion, flat, SS / TT / FF
     - 976.9 / 751.3 / 622.2 ps (595)
     - fail
   * - ``core_clk`` skew, flat, SS / TT / FF
     - 268.0 / 226.5 / 199.7 ps (100)
     - fail
   * - ``axi_clk`` insertion, flat, SS / TT / FF
     - 1,008.8 / 773.6 / 641.6 ps (715)
     - fail at SS and TT
   * - hold-repair area, every corner and mode
     - 1.99%, 120.5 of 6,040.4 um2 (10%)
     - pass
   * - SLVT share
     - 2.36%, 1,050 of 44,510 cells (32%)
     - pass
   * - flat timing, SS func
     - setup -131.4 ps, hold -529.1 ps (0)
     - fail
   * - idle power at TT
     - 99.5%, 11.667 of 11.727 mW (15%)
     - fail

The flat hold figure is not the design's: it is a scan path inside a lane,
from a lockup latch on ``lnk_clk`` into a ``core_clk`` flip-flop, which the
lane's own constraints except and which the flat run does not copy (it takes
only the lane's crossing section). The check needs the lane's scan exceptions
too. The idle and workload runs differ by 0.5% at the top, so almost none of the
top's standard-cell power follows arming in this bench. How much of it is the
clock tree, and which register groups keep their clock when disarmed, is not
measured yet.

Sign-off run
------------

``signoff run signoff/castres_spy.toml -j 8 --record --out
build/signoff/castres_spy``, started at 10:29 UTC on this pass's final
database. Two earlier starts were stopped once they had shown faults of the
configuration: structure failed on the AXI response bit and the low address
bits that the interface fixes (now listed with their reason), crossings
lacked schemes for the resets and the scan chains into the lanes (now
listed; crossings then passed, 5 of 5), and equiv and rtl compare the lanes'
inputs, where the chains rewire lane 0's scan inputs (the pending rows that
start with 'tool:'). When this record was written, 48 minutes into the run,
these checks had finished:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - pass
     - lock, design, size, structure, bench, coverage, crossings, placement,
       gatesim, mutants, grid, power, parasitics, corners, lvs
   * - open (on its pending row)
     - equiv and rtl (tool rows: u_lane0/scan_in[0..7], 8 of 8,982 macro
       inputs), electrical (149 pins over the slew limit at SS, 83 at TT, 36
       at FF; one or two over their capacitance), slack (setup -119.8 ps at
       SS on 49 of 20,526 endpoints; hold -36.9 / -56.8 / -68.6 ps at SS /
       TT / FF)

drc, clocks, routing, ir, sdc, constrained, exceptions, macros, levels, goals
and record had not finished, so the run's verdict is not known to this
record, and ``runs/signoff.csv`` holds no top figures from it yet. The
pending list expects clocks and levels to fail as well. ir_split, the own
check that needs the run's drop figures, has not run on the top.

A fault that the run will show: an early run of the same configuration on
this tree, with the lane's Liberty present, fails constrained ("core_clk to
lnk_clk0: no bound on the paths to u_lane0/scan_in[0], ..."). The setup false
path into the lanes' ``scan_in`` that this pass added also covers chains 0 to
2, which enter the lanes on link flip-flops, and so removes the bound that
their crossing from ``core_clk`` had. The false path should take only
``scan_in[3..7]``; that change reruns the top from its floorplan, so it waits
for the next pass, and the full run's constrained check fails without a
pending row. In CI the lane has no Liberty, so these paths are not judged there.
