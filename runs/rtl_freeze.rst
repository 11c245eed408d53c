Outlines and RTL freeze
=======================

The RTL of both levels is frozen at commit ``da3b575``, the last commit that
changed ``rtl/`` (the sequencer ends an unfinished spy frame at the arming
cycle). The builds below were made from it. From here on an RTL change needs
a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (``lane_pass3``)
     - Top (``top_pass1``)
   * - synthesized cells
     - 25,318 (7,996 flip-flops)
     - 31,541 cells (26 of them macros), 4,043.6 um2 of standard cells
   * - placed cells and cell area
     - 26,428, 4,918.6 um2 and 34.9 um2 of taps
     - 39,422 standard cells, 5,262.7 um2 and 712.1 um2 of taps
   * - macros
     - none
     - 8 lanes and 18 SRAMs, 99,226.8 um2
   * - core
     - 128.25 x 64.26 um (8,241.3 um2)
     - 256.77 x 704.43 um (180,876 um2)
   * - die
     - 132.57 x 68.58 um (9,091.7 um2)
     - 258.93 x 706.59 um (182,957 um2)
   * - starting utilization
     - 57.9% with the scan flip-flops
     - 58.2% of the core with the macros, 8.0% of the core less macros and
       halos

The lane outline follows from 58% starting utilization at an aspect of about
1:2, buses on the short west edge: 132.57 x 68.58 um is 1:1.93. The top
follows from it: the lane column (eight lanes and seven 11.96 um channels),
the 24.95 um spine, the output-spy column and the two input-spy columns behind
their 11.95 um pin channels, plus the margins, give 258.93 um, and the lane
column with the north region (68.83 um) gives 706.59 um (``doc/floorplan.rst``
derives each part).
