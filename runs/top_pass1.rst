First full pass of the top
==========================

The top was built from synthesis through global route (``make top-finish``,
stopped in detailed route) on the lane views of the lane's third pass
(``lane_pass3``), with the RTL frozen at ``da3b575``. Setup at SS with 27 ps uncertainty and 5% derates, hold at FF.
The SRAMs have typical views only, derated by 10% each way.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS / TNS (ps)
     - Hold FF WNS / TNS (ps)
   * - synthesis
     - 23
     - 31,541 (26 macros)
     - –
     - –
   * - floorplan, scan, power grid
     - 11, 7, 216
     - –
     - –
     - –
   * - global placement
     - 629
     - 39,227
     - -57.7 / -58 (ideal clocks)
     - –
   * - placement
     - 280
     - 39,448
     - +3.4 / 0 (ideal clocks)
     - –
   * - scan stitching
     - 257
     - 39,574
     - –
     - +40.5 (ideal clocks)
   * - clock tree and repair
     - 663
     - 43,725
     - -57.1 / -485
     - -331.1 / -8,869
   * - shift hold repair
     - 308
     - 43,785
     - –
     - +11.8 (shift)
   * - global route and repair
     - 3,266
     - 46,293
     - -198.6 / -2,411
     - -366.6 / -10,129

Scan
----

Chain k runs from ``scan_in[k]`` through 723 or 724 of the top's flip-flops,
a lockup latch beside the last of them, and then chain k of lanes 0 to 7, to
``scan_out[k]``. Each lane chain ends on its own lockup latch.

Clock tree
----------

The top tree is built in two parts (``doc/floorplan.rst``, Clocking): the
register tree with the lanes' pins off the net and ``axi_clk`` undeclared,
then a balanced branch of equal arms to the eight lane pins, delayed until the
lanes' pins plus their own insertion meet the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure at SS after the tree
     - Value
   * - mean arrival at the top's ``core_clk`` registers
     - 853.2 ps
   * - mean arrival at the lanes' pins plus their insertion
     - 561.3 + 297.5 = 858.8 ps (8 delay buffers in front of the branch)
   * - delay buffers in front of early clock gates
     - 24
   * - copies of the divider gate that the builder made and that were merged
       back
     - 1
   * - mean arrival at the ``axi_clk`` registers
     - 945.4 ps

Three faults of the tree builder shaped this:

* With the lanes on ``core_clk`` it put them and every clock gate on one
  macro tree, and delayed the registers to 830 to 930 ps.
* With ``axi_clk`` declared on the divider gate it found no path into the
  ``axi_clk`` registers (CTS-0179) and balanced the gate as if nothing stood
  behind it (the ``axi_clk`` registers came out up to 1.5 ns late).
* It clones a clock gate whose sinks lie far apart, and a copy of the divider
  gate carries no ``axi_clk``, so the registers behind it were timed on
  ``core_clk``. The copies are merged back after the tree, and the divider
  gate is marked dont-touch for timing repair, which cloned it in placement.

The register tree is still far too deep: most of its paths cross five to
eighteen delay buffers that the builder adds to balance the gated branches
against the ungated registers (counted on a trial tree), and 922.5 ps of
insertion at SS stands against the specification's 595 ps.

Worst paths after the clock tree
--------------------------------

Setup at SS::

    -57.1  u_lane4/scan_in[3]        (core_clk, lane 3's end latch to lane 4, scan data in mode func)
    -47.8  acc_rdata[22]$_SDFFE_PP0P_/D   (axi_clk)

Hold at FF::

    -331.1  acc_addr[10]$_DFF_P_/SI       (axi_clk)
    -244.8  s_axi_rdata[30]$_DFF_P_/SI    (axi_clk)
    -242.9  acc_rdata[8]$_SDFFE_PP0P_/D   (axi_clk)

The setup misses into the lanes' ``scan_in[3..7]`` are scan data in mode
func, where ``scan_en`` is 0 and the lanes' scan inputs are deselected, as the
top's own ``scan_in`` and ``scan_out`` already are. The constraint that
declares them false in that mode belongs to the next pass, since a changed
constraint reruns the top from its floorplan. The ``axi_clk`` hold misses
come from the merged divider copy's branch, which the builder placed for the
copy and which arrives late under the divider gate.

Routing
-------

Global route had no overflow on either pass. Usage after repair was 9.8% on
M2, 17.6% on M3, 13.7% on M4, 17.7% on M5, 14.7% on M6 and 10.2% on M7, with
the busiest gcells in the spine between the lane column and the output spies
(x = 141 to 158 um). The repair at global route took 55 minutes, most of it in
hold repair, which added only 28 buffers: the hold misses come from clock
skew, which buffers on the data paths cannot repair within the setup room.

Detailed route did not converge in this pass. The first iteration ended with
34,434 markers after 28 minutes (six threads, 22 GB), against 16,249 on the
whole lane, and the second still had 25,148 at 60% of its way, after another
22 minutes. At that rate it would not have finished in hours, so the run was
stopped. The
markers arrived in bursts as the router reached particular regions (9,725 by
20% of the first iteration, another 8,000 by 50%), so they sit in a few
places rather than across the die. Without a routed database the top has no
final netlist, no GDS and no sign-off run in this pass.

To find the markers, the router was run again from the global-route database
on eight threads for two iterations, with its marker report
(``reports/route_diag_drc.rpt``, 46 minutes). It ended with 17,299 markers:

.. list-table::
   :header-rows: 1

   * - Where (x in um)
     - Markers
   * - the lanes' east pin edge, 137 to 139
     - 9,438
   * - over the lanes, below 130
     - 3,947
   * - the output spies' pins and east of them, from 150
     - 2,763
   * - the spine, 139 to 150
     - 1,142

.. list-table::
   :header-rows: 1

   * - Rule and layer
     - Markers
   * - rectangle only, M6
     - 4,748
   * - end-of-line keep-out, M7
     - 3,045
   * - short, M6
     - 2,358
   * - cut short, V6
     - 1,480
   * - end-of-line keep-out, M2
     - 1,131
   * - metal spacing, M6
     - 870

So the router fails at the lanes' east edge, where each lane brings 704 pins
out on M4 and M6 within 64 um of height, and the M6 pins can only be reached
from M7 between the top's M7 supply straps. The spine itself is a small part.
The next pass needs the lanes' east pins on layers that the top reaches from
the side (M4 and M5 only, at a wider pitch over more of the edge), or fewer
pins, and the top's M7 straps clear of the pin edge.

The picture of the placed top is ``images/castres_spy_placed.png``.
