Second full pass of the lane
============================

The lane was rebuilt from synthesis (``make finish LEVEL=spy_lane``) with
three changes that the first pass (``lane_route``, ``lane_signoff``) called
for:

* The RTL ends a spy frame left unfinished by the previous capture at the
  arming cycle (``capture_sequencer``), as the specification now says.
* Lockup latches stand beside the flip-flop whose leaf wire they share. In the
  first pass the end latches stood at their ports, and their clock pins hung
  on long leaf wires with 75.6 ps of slew at TT against the sign-off's 60 ps.
* Repair before routing aims 30 ps above zero (it was 5), because the
  alignment lookup lost 27 ps between global route and extraction, and the
  electrical repair keeps 15% below the slew and 10% below the capacitance
  limits, because 15 nets reached 0.369 ns after extraction against 0.32 ns.

Setup at SS with 27 ps uncertainty and 5% derates, hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS (ps)
     - Hold FF (ps)
     - Insertion SS core / lnk (ps)
     - Skew SS core / lnk (ps)
   * - synthesis
     - –
     - 25,619
     - –
     - –
     - –
     - –
   * - placement
     - –
     - 26,631
     - +70.6
     - –
     - –
     - –
   * - stitched
     - 63
     - 26,649
     - –
     - –
     - –
     - –
   * - clock tree and repair
     - 102
     - 29,829
     - +32.1
     - +9.6
     - 408 / 310
     - 87 / 60
   * - shift hold repair
     - 61
     - 30,725
     - –
     - +11.5 (shift)
     - –
     - –
   * - global route
     - 383
     - 30,809
     - +27.5
     - +10.6
     - 422 / 319
     - 87 / 60
   * - detailed route, fill, extraction
     - 2,836 and 80
     - 30,809
     - +23.6
     - +9.0 (func), +1.3 (shift)
     - 403 / 308
     - 85 / 63

Global route had no overflow. Detailed route ended with 0 violations after
six iterations (16,249, 3,092, 2,390, 108, 1, 0). After extraction, one
session a corner and mode (``reports/timing_MODE_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +23.6 / +113.8 / +140.2
     - +31.3 / +17.2 / +9.0
   * - shift
     - +4,435 / +4,584 / +4,609
     - +31.3 / +12.1 / +1.3

The skew figures above are OpenSTA's ``report_clock_latency``, which counts
the clock gates' and latches' clock pins too. Over the edge-triggered
registers alone the arrivals at SS after the clock tree spread 368 to 408 ps
on ``core_clk`` and 289 to 310 ps on ``lnk_clk``. The eight chains hold 1,000
or 999 flip-flops with 11 lockup latches, as in the first pass.

A post-route repair stage was tried and withdrawn. On the first pass's routed
lane it fixed setup (-21.0 to +10.8 ps by ten cell swaps) but its incremental
detailed route stopped with a segmentation fault after ``checkConnectivity
break, net core_rst_n``, and on this pass it reached 538,173 markers at 30%
of the first iteration, so the routed database goes to fill as before. The
repair margins made it unnecessary on this pass.

The picture of the routed lane is ``images/spy_lane_final.png``.

Sign-off run
------------

``signoff run signoff/spy_lane.toml -j 6 --record --out build/signoff/spy_lane``
on this pass gave SIGNOFF FAIL with 23 checks passing, among them slack,
clocks, drc, lvs, equiv, gatesim, power (9.31 mW), ir, coverage and mutants.
Its figures are the first rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - met at every corner and mode (setup +23.6 ps, hold +0.8 ps); failed
       only because the pending row for it was still there
   * - clocks
     - met, including clock-pin slew at TT; failed only on its stale pending
       row
   * - electrical
     - open: six pins over the 0.32 ns slew limit at SS, worst 0.387 ns on
       ``ospy_wdata[192]$_DFF_P_/SI``
   * - rtl
     - 36 registers' next states differ from the RTL (``ispy_addr``,
       ``ispy_ce``, ``replay_done`` and the sequencer's replay state), because
       synthesis recoded ``u_sequencer.setup`` as a state machine
   * - record
     - failed only on its stale pending row; 14 figures were written

Synthesis now runs with ``-nofsm`` and the electrical repair keeps 30% below
the slew limit, for the third pass.
