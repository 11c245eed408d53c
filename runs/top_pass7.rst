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

Top
---

``make top-route`` and the post-route rounds at the flow's threads (eight
to placement, twelve from the stitch on), at ``5bd0c01``, started 01:34 UTC
on 2027-01-01 beside the lane's sign-off (``make signoff-lane
SIGNOFF_JOBS=3``, started 01:19). A first start at 01:19 on the views with
the over-counted corrections was stopped in the floor plan.
