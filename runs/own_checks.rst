Own checks on the first full pass
=================================

The own checks measure the targets of the specification that sign-off does not
judge: clock insertion and skew, the area of hold repair, the SLVT share, the
split of the IR drop between the levels, idle power and timing across the
hierarchy. We ran every lane check on the routed lane of the first full pass.
The top has no clock tree or routing yet, so its checks were tried on stand-ins
only.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - database
     - ``build/spy_lane_pass1/final.odb``, byte for byte the sign-off copy
       ``build/signoff/spy_lane.full/layout/final.odb``
   * - netlist
     - ``build/spy_lane_pass1/final.v``, equal to ``layout/final.v`` of the
       sign-off run
   * - parasitics
     - ``build/signoff/spy_lane.full/parasitics/{SS,TT,FF}.spef``
   * - lane Liberty (top checks)
     - ``build/spy_lane_pass1/views/spy_lane_{SS,TT,FF}.lib``
   * - IR drop
     - ``build/signoff/spy_lane.full/report.json``

The sign-off run holds ``layout/final.odb``, ``layout/final.v`` and
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``, as the checks assume. The
three SPEF files are one extraction with the same checksum, because the kit has
one set of rules. The flow's own ``final.spef`` differs from sign-off's, which
sets the via resistances before it extracts, but it gave the same clock figures
at SS to 0.1 ps.

Two defaults were changed. The databases now come from each sign-off run
(``layout/final.odb``) and no longer from the flow, because sign-off renames the
escaped slashes of a kept module before it extracts, so its SPEF follows its own
copy of the names. The lane's Liberty is now ``spy_lane_CORNER_nldm.lib``, as the
flow writes its views now.

Lane results
------------

Insertion is the latest arrival of the rising edge at a register clock pin, from
the clock port. Skew is the spread of those late arrivals over the registers of
one clock, so the derates cancel. Both are judged in the functional mode.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Limit
   * - insertion ``lnk_clk`` (ps)
     - **407.5**
     - 299.0
     - 238.2
     - 350
   * - skew ``core_clk``, 5,523 registers (ps)
     - 59.5
     - 48.9
     - 42.8
     - 80
   * - skew ``lnk_clk``, 2,474 registers (ps)
     - **82.1**
     - 57.1
     - 42.3
     - 80
   * - hold-repair area, func and shift
     - 1.83%
     - 1.83%
     - 1.83%
     - 8%
   * - hold WNS beside it, func / shift (ps)
     - +22.1 / +32.2
     - +13.4 / +17.9
     - +6.2 / +10.4
     - not judged

The hold cells are 1,354 buffers named ``hold*``, 98.7 of 5,401.0 um2 of
standard-cell area.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - SLVT share
     - 3.43% (1,037 of 30,195 cells)
     - 32%
     - pass
   * - IR drop VDD / VSS
     - 0.285% / 0.288%
     - 1%
     - pass
   * - idle power at TT
     - 9.0% (0.853 mW idle, 9.492 mW workload)
     - 15%
     - pass

So the lane misses only at SS, where ``lnk_clk`` reaches its registers 58 ps
too late and spreads 2 ps too wide. The flow's report after the tree quoted
107 ps and 125 ps of skew, because the timer's latency report sets the latest
late arrival against the earliest early one, so the 5% derates widen it.

Neither mode's constraints set ``set_max_transition -clock_path``, so the clock
report prints for every corner and mode that clock-pin slew is not judged
there. Sign-off's own clocks check judges it at TT, and there it fails at 75.6 ps
against 60 ps on two pins of the lockup latch ``scan_lockup_0_0``.

Idle power
----------

The bench runs ``+test=idle`` (disarmed, clocks running) and ``+test=workload``
with ``u_lane0`` as the final netlist and every other block in RTL. Verilator
writes the activity of the lane's cell pins as SAIF, and OpenSTA reads it at
TT with the lane's SPEF and sums the power of the kit's cells. The workload
gives 9.492 mW, against 9.473 mW in sign-off's power check on the same run, so
the two methods agree to 0.2%. The idle run lasts 1.41 us and the workload
15 us, both from reset, so bring-up and set-up are counted in each.

The first runs annotated almost nothing. OpenSTA's ``read_saif`` takes activity
only from cell pins, whereas the cell models were untraced, Verilator leaves out
names that begin with an underscore, and a net named after a flattened instance
counts as one scope deeper. A package also opened a second top scope, which the
SAIF reader refused.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Annotated pins
   * - cell models untraced, ``-levels 1`` on ``u_lane0``
     - 1,232 (the ports)
   * - ``--trace-underscore``, cell ports traced, scopes by pattern, all other
       scopes off
     - 115,095 of 115,095

At the top a second fault showed on the stand-in. OpenSTA spreads activity from
inputs, registers and clock gates only, so every cell behind an SRAM or lane
output was left at zero activity whatever the SAIF said: 77.9% of the pins had
activity. The top's power session now reads the SRAMs and lanes as empty modules
whose outputs are driven by uncounted buffers, and all pins had activity.

The lane model takes about 6 minutes to build on three threads. The idle run
takes 0.6 s, the workload 10 s and the power session 40 s.

Top checks on stand-ins
-----------------------

The top stand-in is the synthesised top from the early sign-off run
(``build/signoff/castres_spy.early/layout``), with SPEF from
``estimate_parasitics`` after random placement, pins placed and no clock tree.
It tries the reading of the design and parasitics, the lane section in eight
copies, the annotation check and the SAIF recipe. The figures mean nothing.

.. list-table::
   :header-rows: 1

   * - Check
     - Ran on the stand-in
     - Result
   * - flat timing
     - SS func, FF shift (4.4 and 2.9 min on one thread)
     - runs; slack fails, as it must without a tree
   * - flat clocks
     - SS func
     - runs; insertion 18,122.5 ps over 49,845 registers
   * - top hold-repair area
     - TT func
     - 0.00%, no hold cells yet
   * - top SLVT share
     - all
     - 7.63% (2,409 of 31,573)
   * - IR split
     - lane report and a top stand-in report
     - sums 1.595% and 1.408%
   * - idle power
     - build, both runs, power
     - runs, 100% of pins annotated; 99.9% because the stand-in has no tree

Failing inputs
--------------

``make own-checks-bad`` runs every check once on an impossible limit or a broken
input and requires the check to fail with its own figure or message.

.. list-table::
   :header-rows: 1

   * - Case
     - Must print
     - Result
   * - ``check-clocks-lane`` with 0 ps skew allowed
     - ``skew_core_clk ... FAIL``
     - failed
   * - ``check-hold-lane`` with -1%
     - ``hold_repair_area spy_lane ... FAIL``
     - failed
   * - ``check-vt-lane`` with -1%
     - ``slvt_share spy_lane ... FAIL``
     - failed
   * - ``check-ir-lane`` with 0%
     - ``ir_drop spy_lane ... FAIL``
     - failed
   * - ``check-idle-power-lane`` with 0%
     - ``idle_power spy_lane ... FAIL``
     - failed
   * - ``check-clocks-flat`` with 0 ps skew allowed (stand-in)
     - ``skew_core_clk ... FAIL``
     - failed
   * - ``check-hold-top`` with -1% (stand-in)
     - ``hold_repair_area castres_spy ... FAIL``
     - failed
   * - ``check-vt-top`` with -1% (stand-in)
     - ``slvt_share castres_spy ... FAIL``
     - failed
   * - ``check-ir`` with a 0% sum (stand-in report)
     - ``ir_drop sum ... FAIL``
     - failed
   * - ``check-flat`` with the top's SPEF alone (stand-in)
     - ``drivers lack parasitics``
     - failed
   * - ``check-idle-power-top`` with 0% (stand-in)
     - ``idle_power castres_spy ... FAIL``
     - failed

All eleven cases failed as they must, in 11 minutes on three threads.

Once the routed top and both sign-off runs exist, ``make signoff`` runs the lane
and then the top in full with ``--record``, and then every own check. The own
checks alone are ``make own-checks``, and ``make own-checks-lane`` needs only
the lane's run.

Not checked
-----------

- Nothing of the top ran on a clock tree, routing or sign-off SPEF. Flat timing
  and flat clocks ran at one or two corner and mode pairs only, and top hold at
  TT func only.
- Top idle power ran on a synthesised netlist with an unbuffered clock. Its share
  will depend on how much of the top's clock is gated when disarmed.
- The full sign-off runs of the ``signoff`` target were not started here.

Lane, third pass
----------------

``make own-checks-lane OWN_THREADS=4`` on the lane's third pass and its sign-off
run (``build/signoff/spy_lane``, SIGNOFF OPEN): every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Limit
   * - ``lnk_clk`` insertion (ps)
     - 316.0
     - 234.5
     - 188.8
     - 350
   * - ``core_clk`` skew (ps)
     - 42.6
     - 37.1
     - 34.5
     - 80
   * - ``lnk_clk`` skew (ps)
     - 36.1
     - 30.3
     - 27.1
     - 80
   * - hold-repair area, func and shift
     - 2.84%
     - 2.84%
     - 2.84%
     - 8%

SLVT share 3.29% (1,012 of 30,784 cells), static drop 0.267% on VDD and
0.324% on VSS against 1%, and idle power 8.6% of the workload at TT (0.810 mW
against 9.456 mW) against 15%.
