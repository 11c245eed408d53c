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

``make finish LEVEL=spy_lane`` at eight threads, from an empty folder,
started 22:23 UTC on 2026-12-31.
