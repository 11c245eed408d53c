Seventh pass of the top: on lane views with the derates in their checks
========================================================================

The seventh pass builds both levels again from an empty build folder. The
lane is the seventh pass's flow and RTL (``lane_pass7``); its views now carry
the lane constraints' derates in their input checks (``flow/views_derates.tcl``,
record ``lane_view_setup``). The top's RTL, constraints and flow are those of
the sixth pass (``top_pass6``), whose own flat check missed setup at SS by
10.7 ps on one endpoint while the top on the views read +8.5 ps.

Why the pass was needed
-----------------------

The sixth pass's build folder was lost with its machine after its own checks
and before its sign-off, so the path that missed flat setup was not read.
Flat timing and the top on the views differ only on paths that cross a
lane's pins: every other path is timed on the same netlists and parasitics.
The views' input checks left out the lane constraints' 5% derates, which at
hold on ``rec_ready`` at FF made 9.9 ps (``lane_view_hold``) and at setup at
SS make up to the figures of ``lane_view_setup``; the sixth pass's views read
its endpoint at least 19.2 ps above the flat figure. The flow of both levels
is unchanged apart from the views stage of the lane.

Lane
----

``make finish LEVEL=spy_lane`` at eight threads, from an empty folder, at
``bbad30c`` to the routed database and ``d08dac9`` from the views on (the
views stage is the only flow file that changed): 22:23 to 01:19 UTC, 10,252 s
of stage time, 6,787 s of it the detailed route, which shared the machine
with a bench and mutant run of the top, two scratch view sessions and a CI
rehearsal (the same route took 2,644 s alone in ``lane_pass7``). Every
figure of ``lane_pass7`` came out again: setup +28.7 ps at global route,
16,295 router violations after the first iteration and none after the
eighth, the same ECO lines (3 swaps, 858 and 7,823 cells, 3,438 port cells
of which 2,201 stay LVT), setup +10.6 ps at SS and hold +9.6 ps at FF in
both modes.

The views stage ran a second time at ``5bd0c01``, with the port budgets of
the model constraints set against the clock's edge (``lane_view_setup``),
before the top's build began: setup corrections 12.1 / 9.4 / 7.9 ps on
average at SS / TT / FF, largest 32.64 ps on ``rec_ready`` at SS; hold 12.8 /
9.8 / 8.3 ps, largest 21.93 ps on ``ispy_rdata[62]``.

``make signoff-lane SIGNOFF_JOBS=3`` (``signoff run --record``) at
``d08dac9``, from 01:19 UTC beside the top's first stages: 5,084 s,
**SIGNOFF PASS**, 27 checks passed. Its 14 figures equal those of
``lane_pass7``, so ``runs/signoff.csv`` is unchanged. The lane's sign-off
reads its layout, not its views, so the views' change does not reach it.

Top
---

``make top-route`` and the post-route rounds at the flow's threads (eight
to placement, twelve from the stitch on), at ``5bd0c01``, started 01:34 UTC
on 2027-01-01 beside the lane's sign-off (``make signoff-lane
SIGNOFF_JOBS=3``, started 01:19). A first start at 01:19 on the views with
the over-counted corrections was stopped in the floor plan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS (ps)
     - Hold (ps)
     - core_clk insertion / skew SS (ps)
   * - synthesis
     - 37
     - –
     - –
     - –
     - –
   * - global and detailed placement
     - 824 and 426
     - –
     - +31.3 and +30.2 (ideal clocks)
     - –
     - –
   * - stitched chains
     - 410
     - 40,311
     - -142.0 (ideal clocks, chains in: an unbuffered scan link of 1,956 ps slew)
     - –
     - –
   * - clock tree and repair
     - 1,076 and 399
     - 44,509
     - +28.9
     - +9.1 SS, +11.6 FF
     - 702.9 / 373.0
   * - shift hold
     - 519
     - 44,513
     - –
     - +25.3 SS, +12.0 FF (shift)
     - –

Against the sixth pass the tree stage came out 69.8 ps later and 65.8 ps
wider at SS (633.1 / 307.2 ps there). The lanes' insertion that the tree
stage reads from the view is now 220.3 ps, with the clock ports at 60 ps.
The release build, on views without either change, read 699.9 ps in the
flow's clock report, so the top's tree moves by this much between builds;
the cause in this build was not traced.

Global route: 5,880 s (2,422 s in the sixth pass), no overflow (14.92% of
the resources used, M3 18.99% at most), 60 wide nets split with 237 buffers.
Its slew repair inserted 1,631 buffers on 893 nets; its timing repair took
setup at SS from -338.7 ps on 1,538 endpoints to -92.1 ps on 339 (worst
``u_ispy7.wdata_q[22]``, an AXI write into input spy 7, the class that the
first post-route round's swaps and setup drivers mend), and hold to +12.2 ps.
On the stage's own report: setup -72.0 ps at SS (sixth pass -161.9 ps),
hold -57.6 ps at SS (-2.8 ps), core_clk insertion 846.7 ps and skew
485.2 ps at SS (667.7 / 315.4 ps), axi_clk 1,095.4 / 303.9 ps. The clock
figures on the global routes are much later and wider than the sixth
pass's; the cause was not traced in this session. The detailed route
started at about 04:20 UTC.
