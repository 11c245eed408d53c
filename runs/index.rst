Runs
====

Setup figures at SS with 27 ps uncertainty and 5% derates, hold at FF.
Ideal clocks before the clock tree. A dash means the stage did not measure
it. Top figures rest on an estimated lane abstract and the SRAMs' typical
views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``align_depth``
     - lane
     - synthesis at depths 2 to 7
     - –
     - –
     - –
     - –
     - –
     - 4,188 to 4,773
   * - ``lane_place`` (depth 4)
     - lane
     - placement
     - +73.1
     - 0
     - –
     - –
     - –
     - 5,307.9
   * - ``lane_place`` (depth 2)
     - lane
     - placement
     - +54.0
     - 0
     - –
     - –
     - –
     - 4,919
   * - ``lane_place`` (rewrite)
     - lane
     - placement
     - +34.2
     - 0
     - +40.3 (SS, ideal)
     - –
     - –
     - 4,938.8
   * - ``top_place`` (first)
     - top
     - placement, stopped
     - -226.7
     - -222,964
     - –
     - –
     - –
     - –
   * - ``top_place`` (second)
     - top
     - placement
     - +25.1
     - 0
     - –
     - –
     - –
     - 95,326 with macros
   * - ``top_place`` (lane views)
     - top
     - placement
     - -31.3 (``scan_out`` only; logic +190)
     - -45.0
     - –
     - –
     - –
     - 104,606 with macros
   * - ``lane_route``
     - lane
     - GDS and views
     - -33.6
     - -573
     - +6.2 (func), +1.3 (shift)
     - 0
     - 0
     - 5,401
   * - ``lane_pass2``
     - lane
     - GDS, views and sign-off
     - +23.6
     - 0
     - +9.0 (func), +1.3 (shift)
     - 0
     - 0
     - 5,432
   * - ``lane_pass3``
     - lane
     - GDS, views and sign-off (SIGNOFF OPEN)
     - -35.4
     - -221
     - +6.2 (func), -2.5 (shift)
     - 0
     - 0
     - 5,442
   * - ``top_pass1``
     - top
     - global route; detailed route stopped, not converging
     - -198.6
     - -2,411
     - -366.6
     - 0
     - 34,434 router markers
     - 105,335 with macros
   * - ``lane_pass4``
     - lane
     - GDS, views and sign-off (SIGNOFF OPEN)
     - +7.8
     - 0
     - -0.85 (func and shift)
     - 0
     - 0
     - 5,442
   * - ``lane_pass4_eco``
     - lane
     - threshold swaps after routing; GDS, views and sign-off (SIGNOFF PASS)
     - +7.8
     - 0
     - +0.9 (func and shift)
     - 0
     - 0
     - 5,442
   * - ``top_pass2``
     - top
     - GDS and sign-off
     - -119.8
     - -1,138
     - -68.6
     - 0
     - 0 router markers
     - 105,267 with macros
   * - ``top_pass3``
     - top
     - GDS and sign-off (SIGNOFF FAIL)
     - +7.0
     - 0
     - -103.9
     - 0
     - 0 router markers
     - 105,253 with macros
   * - ``top_pass3_extract``
     - top
     - post-route stage again, GDS and sign-off (SIGNOFF OPEN)
     - +7.0
     - 0
     - -103.9
     - 0
     - drc, lvs and routing pass
     - 105,253 with macros
   * - ``top_pass3_patch``
     - top
     - post-route patch, GDS and timing at every corner (not signed off)
     - -174.6
     - -826
     - -0.1
     - 0
     - 0 router markers
     - 105,277 with macros
   * - ``top_tree_trials``
     - top
     - clock tree and its hold repair, three trials on the third pass
     - +34.8
     - 0
     - +11.6
     - –
     - –
     - 104,871 to 105,038 with macros
   * - ``lane_tree_trials``
     - lane
     - clock tree and global route, four trials on the fourth pass
     - -0.4 (global route)
     - –
     - –
     - 0
     - –
     - –
   * - ``top_pass4``
     - top
     - GDS after the post-route patch, timing at every corner, sign-off (SIGNOFF FAIL)
     - -20.2
     - -29
     - -14.6
     - 0
     - 0 router markers
     - 105,499 with macros
   * - ``lane_pass5``
     - lane
     - new tree and constraints; GDS, views, one swap after its first sign-off run, sign-off (SIGNOFF PASS)
     - +4.6
     - 0
     - +5.4 (func and shift)
     - 0
     - 0
     - 5,276
   * - ``top_pass5`` (first attempt)
     - top
     - global route, stopped in detailed route
     - -123.7
     - -3,181
     - -146.4 (SS)
     - 0
     - –
     - 105,514 with macros
   * - ``top_pass5`` (second attempt)
     - top
     - global route
     - -96.3
     - -818
     - -64.7 (SS)
     - 0
     - –
     - 105,520 with macros
   * - ``top_pass5`` (second attempt)
     - top
     - GDS after the post-route patch, timing at every corner, sign-off (SIGNOFF FAIL: clocks; slack and electrical open)
     - +5.6
     - 0
     - -34.9
     - 0
     - 0 router markers
     - 105,724 with macros
   * - ``top_pass5_round2``
     - top
     - second post-route round with the port registers' clocks; GDS, timing at every corner, sign-off (SIGNOFF FAIL: clocks, electrical)
     - +8.5
     - 0
     - +1.8
     - 0
     - 0 router markers
     - 105,739 with macros
   * - ``top_pass5_round3``
     - top
     - third post-route round and closing swap; GDS, timing at every corner, sign-off (SIGNOFF PASS)
     - +5.0
     - 0
     - +2.4
     - 0
     - 0 router markers
     - 105,755 with macros
   * - ``top_pass6``
     - top
     - on the lane's seventh pass: three post-route rounds with the setup drivers, closing swap, GDS, timing at every corner (sign-off not run)
     - +8.5
     - 0
     - +3.2
     - 0
     - 0 router markers
     - 105,584 (the flow's cell area, as above)
   * - ``top_tree_routes_trial``
     - top
     - tree stage with a trim on global routes, stopped in its repair
     - –
     - –
     - –
     - 0
     - –
     - –
   * - ``lane_view_hold``
     - both
     - lane views against flat hold at FF on the third round's database (scratch sessions)
     - –
     - –
     - +10.58 on the views, -1.44 flat
     - –
     - –
     - –
   * - ``lane_leakage``
     - both
     - idle power at every corner on the fifth passes, and the lane's leakage recovery (scratch sessions)
     - +3.61 (lane, scratch)
     - –
     - +10.84 (lane, scratch)
     - –
     - –
     - –
   * - ``release_1_0``
     - both
     - release build from an empty build folder, in parts; the lane signed off under the release bars, the top built to GDS after three post-route rounds (flow setup +5.6 ps at SS, hold +2.0 ps at FF), its sign-off not run
     - see record
     - –
     - see record
     - –
     - –
     - –
   * - ``lane_pass6``
     - lane
     - the repaired RTL from an empty build folder; two SLVT swaps on the tag compare; GDS, views, sign-off
     - +9.0
     - 0
     - +7.6 (func and shift)
     - 0
     - 0
     - 5,298
   * - ``lane_pass7``
     - lane
     - floor plan in whole rows down and sites up, port paths out of the leakage recovery; GDS, views, sign-off
     - +10.6
     - 0
     - +9.6 (func and shift)
     - 0
     - 0
     - 5,304
   * - ``lane_view_setup``
     - lane
     - derates and clock slew in the views' input checks (scratch sessions and the views stage of the seventh pass)
     - –
     - –
     - –
     - –
     - –
     - –
   * - ``top_pass7``
     - both
     - both levels from an empty build folder on views with the derates; lane to GDS, views and sign-off, top to global route (setup -72.0 at SS, no overflow); stopped in detailed route, build folder lost
     - +10.6 (lane)
     - 0
     - +9.6 (lane)
     - –
     - –
     - –
   * - ``top_pass8``
     - both
     - the seventh pass built again: lane to GDS, views and sign-off (SIGNOFF PASS), top to the tree with equal figures; the tree's spread read on placement parasitics and global routes; the long leaf nets split and the nested gate fed from its outer gate; top to global route on them
     - +10.6 (lane), -73.0 (top, global route)
     - -325.6 (top)
     - +9.6 (lane), -47.1 at SS (top, global route)
     - 0 (top)
     - –
     - –
   * - ``top_pass9``
     - both
     - both levels built again from an empty folder (lane SIGNOFF PASS again); the tree stage moves the reset chains' link cells and gives late nested gates copies of their outer gates; top to global route, detailed route started
     - +10.6 (lane), -48.3 (top, global route)
     - -214.8 (top)
     - +9.6 (lane), -21.1 at SS (top, global route)
     - 0 (top)
     - –
     - –

Records: ``align_depth.rst``, ``lane_place.rst``, ``top_place.rst``,
``lane_route.rst``, ``lane_signoff.rst``, ``lane_pass2.rst``,
``lane_pass3.rst``, ``top_pass1.rst``, ``lane_pass4.rst``, ``top_pass2.rst``, ``lane_pass4_eco.rst``, ``top_pass3.rst``, ``top_pass3_extract.rst``, ``rtl_freeze.rst``, ``own_checks.rst``, ``bench.rst``, ``model_check.rst`` and ``top_idle_gating.rst``. ``signoff.csv``
holds the figures of the latest sign-off run of each level, as ``signoff run
--record`` writes them.

The third pass's idle power is split by kind of cell and register group in
"Idle power of the top by group".
Its hold endpoints are split by class at every corner and mode in "Hold slack
by class, third pass of the top".
The patch on the third pass is in "Third pass of the top with the post-route
patch", the tree trials for the fourth pass in "Top clock tree trials for the
fourth pass", and the lane's lockup bound in "Bound on the lane's lockup
crossing".
The fourth pass of the top is in "Fourth pass of the top". The lane's tree
trials for its next pass are in "Lane core_clk tree trials", the top's tree
in SLVT cells in "Top clock tree in SLVT cells", and the lane's crossings in
mode shift in "Hold of the lane's crossings in mode shift".
The root clock gates that the idle-power split called for are in "Root clock
gates for the top's idle power", with an estimate of their effect and the
changes after their design review.
The lane's fifth pass, with its new tree and constraints, is in "Fifth full
pass of the lane", and the top's fifth pass, with the idle power of the root
gates on its first global route, in "Fifth pass of the top". Which clock
estimate follows the routed wires, and a trim of the top's tree on global
routes, are in "Trial: the top's tree trimmed on global routes".
Why the lanes' views read hold across a lane's pins about 12 ps better than
flat timing is in "Lane views against flat timing: hold on rec_ready", idle
power at every corner and the lane's leakage recovery in "Idle power at
every corner and the lane's leakage",
the release build, its plan, split and parts, in "Release 1.0 build", and
the lane's three RTL faults, their tests and the lane built again on the
repaired RTL in "Sixth pass of the lane: the repaired RTL".
The lane's seventh pass, which meets its die-area goal and keeps the port
paths out of the leakage recovery, is in "Seventh pass of the lane: die area
and port paths".
The top built on that lane, with the setup drivers of its post-route patch,
is in "Sixth pass of the top: on the repaired lane".
The same flow on the lane views with the derates is in "Seventh pass of the
top: on lane views with the derates in their checks", and that pass built
again, with where its tree's insertion and skew come from and the long
clock nets that the global router takes off the clock layers, in "Eighth
pass of the top: the seventh pass built again, and its tree read".
