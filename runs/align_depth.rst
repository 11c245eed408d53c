Alignment depth from the first lane synthesis
=============================================

We synthesized ``spy_lane`` with the flow's own synthesis script
(``flow/synth.tcl``, ASAP7 SS, LVT, RVT and SLVT, clock gates inserted, before
scan) at every accepted ``ALIGN_DEPTH``, by changing only the parameter's
default in a copy of the RTL. The lane RTL was otherwise that of the first
full-size commit.

.. list-table::
   :header-rows: 1

   * - ``ALIGN_DEPTH``
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - 2
     - 25,396
     - 7,997
     - 44
     - 4,188.0
   * - 3
     - 25,906
     - 8,275
     - 46
     - 4,301.5
   * - 4
     - 26,535
     - 8,555
     - 48
     - 4,414.2
   * - 5
     - 27,200
     - 8,837
     - 50
     - 4,546.8
   * - 6
     - 27,691
     - 9,121
     - 52
     - 4,655.4
   * - 7
     - 28,234
     - 9,407
     - 54
     - 4,772.5

Each entry costs about 570 cells and 280 flip-flops, mostly the eight stored
words and the 256-bit select behind the tag match. The reference pipeline is
about 10,400 cells of every row.

We set ``ALIGN_DEPTH`` to 2, the accepted depth nearest the 25,000-cell
estimate for a lane (25,396 cells, 1.6% over). The live latency window is then
one crossing wide (the specification gives it in cycles, Lane latency), which
the testbench's live delay has to respect.
