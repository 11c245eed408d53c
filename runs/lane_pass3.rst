Third full pass of the lane
===========================

The second pass (``lane_pass2``) met timing but its sign-off run found two
faults of the flow: synthesis had recoded the sequencer's replay setup count
as a state machine, so 36 registers no longer matched the RTL, and six pins
were still over the slew limit. This pass ran with ``synth -nofsm`` and a 30%
slew margin in the electrical repair (it was 15%). It is the lane that the top
is built on.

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
     - 25,318 (7,996 flip-flops)
     - –
     - –
     - –
     - –
   * - placement
     - –
     - 26,428
     - +49.1
     - –
     - –
     - –
   * - clock tree and repair
     - 97
     - 29,697
     - +36.2
     - +10.2
     - 417 / 321
     - 88 / 75
   * - global route
     - 294
     - 30,784
     - +4.6
     - +6.6
     - 440 / 327
     - 92 / 71
   * - detailed route, fill, extraction
     - 2,532 and 82
     - 30,784
     - -35.4 (14 endpoints)
     - +6.2 (func), -2.5 (shift)
     - –
     - –

Detailed route ended with 0 violations after five iterations (17,115, 2,997,
2,540, 103, 0), and global route had no overflow. After extraction, one
session a corner and mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - -35.4 / +87.7 / +115.2
     - +30.4 / +14.4 / +6.2
   * - shift
     - +4,441 / +4,515 / +4,557
     - +28.0 / +14.4 / -2.5

The worst setup path runs from the link FIFO's write-pointer synchronizer
through the empty compare and a 54-load buffer tree to ``row_data``::

    -35.36 Startpoint: u_link_fifo.g_pointer_sync[2].u_wr_sync.q$_DFF_P_ Endpoint: row_data[70]$_DFF_P_

The larger slew margin cost the setup slack that the second pass kept (+27.5
ps at global route there, +4.6 here), and this pass lost 40 ps between global
route and extraction. The misses stand in ``signoff/pending``. They need the
post-route repair stage, whose incremental detailed route does not work yet
(``lane_pass2``), or a slew margin between the two.

The outline is 132.57 x 68.58 um (core 128.25 x 64.26 um), 1:1.93 with the
buses on the short west edge, at 57.9% starting utilization with the scan
flip-flops. Placed cell area is 4,918.6 um2 with 34.9 um2 of taps.

Sign-off run
------------

``signoff run signoff/spy_lane.toml -j 6 --record --out build/signoff/spy_lane``
on this pass gave **SIGNOFF OPEN**: 26 checks passed and slack is open on
its pending row. rtl now passes (the state encoding is the RTL's), and so do
electrical (no slew over the limit with the 30% margin), clocks, drc, lvs,
equiv, gatesim, power (9.44 mW), ir, coverage and mutants. Its figures are in
``runs/signoff.csv`` (setup slack -35.4 ps, hold slack -2.5 ps, 33,186 timed
endpoints, 282,110 um of wire). The scan shift simulation on this pass's
final database (``make scan-shift LEVEL=spy_lane
DB=build/spy_lane/final.odb``) flushed all eight chains (1,000, 1,000, 1,000,
1,000, 999, 999, 999 and 999 stages) in 24 s.
