Bound on the lane's lockup crossing
===================================

Flat timing of the third pass missed hold in mode func by about 300 ps at
every corner (-298.0, -235.7 and -202.2 ps at SS, TT and FF). The misses ran
from each lane's lockup latches, where a chain passes from link flops to
core flops, into the next core flop's scan input. The latch is clocked by
lnk_clk, the flop by core_clk, and the lane's constraints left the path
timed as an ordinary lnk_clk to core_clk path. In the lane alone both clocks
enter at zero latency and it passed. At the top core_clk reaches the lane
about 380 ps after lnk_clk, and it failed.

Fix
---

The bound below treats the latch like every other crossing in the lane, in
the section of the lane's functional constraints that the flat check repeats
in every copy (CLOCK DOMAIN CROSSINGS). We ran it from a copy of the
constraints. It joins the lane's own constraints with the lane's next pass,
since any change to them builds the lane again:

.. code-block:: tcl

   set lockup_latches [get_cells scan_lockup_*]
   set_max_delay 891 -ignore_clock_latency -from $lockup_latches -to [get_clocks core_clk]
   set_false_path -hold -from $lockup_latches -to [get_clocks core_clk]

In mode func scan_en is 0, so the core flop never captures its scan input,
and the two clocks are asynchronous. The exception names core_clk only, so
it also matches in the flat run, where each lane's link clock has its own
name. Hold of the latch is timed in mode shift, where both trees take
scan_clk.

Result
------

``make -f scripts/checks.mk check-flat MODES=func`` on the third pass's
sign-off run of the top (``top_pass3_extract``) and the lane's sign-off run
(``lane_pass4_eco``), with the new lane constraints:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flat setup, before / after (ps)
     - Flat hold, before / after (ps)
     - Top sign-off hold on the lane views (ps)
   * - SS
     - -67.3 / -14.4
     - -298.0 / -1.4
     - -1.4
   * - TT
     - met / +106.6
     - -235.7 / -65.0
     - -65.0
   * - FF
     - met / +161.0
     - -202.2 / -103.9
     - -103.9

Flat hold in mode func now equals the top's own sign-off figure at every
corner. The remaining flat setup miss is a path from lane 0's register
``ispy_ce`` through the top's access logic into ``u_ispy0.u_macro/wd_in[32]``
(-14.4 ps at SS). The top's sign-off on the lane views gives that class +7.0
ps. The lane's views are written with no driving cell on the clock port, so
their clock-to-output arcs start from an ideal edge at the lane's core_clk
pin, while in the flat run that pin sees the slew of the top's lane branch.
That is the likely cause of the 21 ps between them. It was not measured.

Not done
--------

* The lines are not yet in ``constraints/spy_lane.func.sdc``. The lane was
  not built again with them, and the lane's sign-off was not run on them.
  Both are part of the next lane pass.
* Mode shift was not changed. Its flat hold misses (-250.3, -232.2 and
  -223.0 ps) run from link flops into the lanes' synchronizers, whose data
  input a scan flop ignores while scan_en is high. An exception there would
  sit inside one clock (scan_clk) and needs a proof first.
