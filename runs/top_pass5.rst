Fifth pass of the top, to global route
======================================

The fifth pass rebuilds the top from synthesis on the lane's fifth-pass views
("Fifth full pass of the lane") with what main gained since the fourth pass:
the root clock gates ("Root clock gates for the top's idle power"), the tree
in SLVT cells ("Top clock tree in SLVT cells"), the tree stage's fix of
design review row 22, the lanes' insertion read from the lane view's own
``core_clk`` group, the test controls freed for every electrical repair, and
the wide nets split before global routing. ``make top-finish``, eight threads
to placement and twelve from the stitch on. The first attempt's files are
those of commit ``8d827e6``, the second attempt's those of ``13907e8``.
Neither attempt below was routed in detail by the time of this record; the
pass has no GDS and no sign-off run.

Lane insertion in the branch
----------------------------

The tree stage reads the lanes' insertion from the lane view's Liberty, as
the mean of the ``core_clk`` pin's earliest and latest clock tree path. One
regular expression over the whole file did this until now. In Tcl an
expression takes the greed of its first quantifier, so ``.*?`` matched as
``.*`` and the latest path came from the ``lnk_clk`` pin's group: 271.9 ps in
place of 366.2 ps on the fourth pass's views. The fourth pass thus built its
lane branch for 290.6 ps of lane insertion where the view gives 337.8 ps,
and the lanes came out 47 ps later than the branch was built for. The stage
now cuts the ``core_clk`` pin's group out first and fails unless it holds
exactly one earliest and one latest path (checked on the fourth pass's view,
on a copy without the latest path and on one without the pin). On the fifth
pass's views the lane's ``core_clk`` tree path is 186.6 to 241.9 ps at SS,
mean 214.2 ps.

Synthesis to stitched scan chains
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS (ps)
   * - synthesis
     - 29
     - 32,466 (5,800 flip-flops, 128 clock gates)
     - –
   * - floor plan, scan, power grid
     - 13, 12 and 363
     - –
     - –
   * - global and detailed placement
     - 825 and 409
     - 40,471
     - +27.3 (ideal clocks)
   * - stitched chains
     - 375
     - 40,479
     - -94.4 (ideal clocks, chains in)

First attempt: tree and global route
------------------------------------

The tree stage (897 s) put the registers' mean arrival at 512.0 ps at SS on
placement parasitics and the lanes, one delay buffer after the branch, at
532.8 ps (pin arrival and 214.2 ps of lane insertion). It added 8 gate delay
buffers and 210 leaf delay buffers on 60 leaves. Its new gated-group line:
29 groups more than 15 ps off their clock's mean, the latest +55.7 ps (a gate
behind the divider, judged against the ``axi_clk`` registers), the earliest
-29.5 ps. After the repairs of the tree stage (SS) and the hold stage (FF):
setup +28.6 ps at SS, hold +11.5 ps at FF, ``core_clk`` 571.4 / 223.3 ps of
insertion / skew at SS and 387.5 / 150.9 ps at FF. The shift-mode hold stage
left +17.2 ps at SS and +12.0 ps at FF.

Before the first global route, the wide-net split took 10 nets on 117
endpoints, with 41 buffers. Global routing had no overflow (14.8% of the
tracks used; M3 the busiest at 19.5%) and the repair came to +30.9 ps of
setup slack before the last global route. On the last global route:

.. list-table::
   :header-rows: 1

   * - Figure (SS, global routes)
     - Fourth pass
     - Fifth pass, first attempt
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS (ps)
     - -123.0 / -10,322
     - -123.7 / -3,181
   * - hold WNS / TNS (ps)
     - -99.9 / -711
     - -146.4 / -22,166
   * - core_clk insertion / skew (ps)
     - 730.5 / 232.2
     - 764.4 / 369.6
   * - axi_clk insertion / skew (ps)
     - 1,259.7 / 257.4
     - 1,094.1 / 293.4

The tree that the stage balanced on placement parasitics did not hold on the
global routes. The registers' clock arrivals at SS (``core_clk``, 5,834 pins,
read on the attempt's database with both estimates):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean (ps)
     - 10th / 90th percentile (ps)
     - Latest (ps)
   * - placement
     - 509.2
     - 491.0 / 529.6
     - 579.4
   * - global routes
     - 615.9
     - 572.5 / 669.1
     - 764.4

Three causes, read from the paths and the nets:

* **Clock wires in the spine.** ``clknet_3_1_1_core_clk`` (ten pins in a
  22 x 104 um strip of the spine) reads 27.6 fF of wire on placement
  parasitics and 66.2 fF on its global route; the slew at its far pin goes
  from 83 to 460 ps at SS. The leaf behind it was padded to the mean with
  four delay buffers on the placement figures and came out at 741.8 ps, so
  hold from lane 5's status outputs into the lane-end status copy missed by
  146.4 ps at SS.
* **A long late-gate move.** The readback's nested gate ``_53867_`` was fed
  from a buffer 124 um away, which the tree stage scored at 0.5 ps a
  micrometre. Its registers (``op_*``) came out at 729 to 734 ps on the
  global routes, about 115 ps after the mean; the worst setup path runs from
  ``op_write`` into ``u_ospy6.axi_write_back`` (-123.7 ps), whose stage gate
  arrives at 429 ps. Moves of 100 to 131 um also left four other groups later
  than before the move.
* **The lane branch.** The clock-net repair after the late-gate moves put a
  repeater (``wire21370``) between the branch's root and the northern group
  only. On the global routes lanes 4 to 7 had their ``core_clk`` pins at 319
  to 325 ps, lanes 0 and 1 at 377 to 379 ps and lanes 2 and 3 at 410 to
  415 ps.

The detailed route of this attempt was stopped early, since the global route
was far from met.

Idle power on the first attempt's global routes
-----------------------------------------------

The root clock gates had not been measured on a layout. The first attempt's
global-route database was written out with its nets named apart from their
instances, as the rename after routing does, as a netlist and a SPEF of its
global-route estimate (a session of its own, not part of the flow), and the
project's idle-power check and its split by group ran on them with the lane's
fifth-pass sign-off netlist (``make check-idle-power-top`` and ``make
idle-power-groups-top`` with ``TOP_NETLIST``, ``TOP_PARASITICS`` and
``LANE_NETLIST`` pointed at them, at TT):

.. code-block:: text

   idle_power castres_spy TT  98.9 % of full load (at most 15) FAIL, 6.455 mW idle, 6.526 mW workload, 45972 cells

The third pass drew 10.446 mW idle against 10.505 mW under the workload. The
gates took both figures down by about 4 mW, as "Root clock gates for the
top's idle power" estimated, and the share stays at 98.9%. By group:

.. list-table::
   :header-rows: 1

   * - Part
     - Idle (mW)
     - Workload (mW)
     - Share of idle
   * - clock buffers and inverters
     - 4.170
     - 4.103
     - 64.6%
   * - of which feeding the spine's lane slices / status copies
     - 1.362 / 1.594
     - 1.361 / 1.566
     - 21.1% / 24.7%
   * - registers of the spine's lane slices / status copies
     - 0.950 / 0.675
     - 0.946 / 0.657
     - 14.7% / 10.5%
   * - everything else
     - 0.660
     - 0.820
     - 10.2%

The lane-end status copies and each lane's first record slice run on the
free clock by the design review's rows 23 and 24 (no lane port ends at a gate
enable), and with their share of the tree they are 71% of the idle power.
Under the bench's workload the top's standard cells draw no more than in
idle, because that workload gives three records in all: it is not a full
load for the top. Both points stay open on the idle-power row.

Second attempt
--------------

The tree stage now undoes a late-gate move that does not take its group at
least half a delay step nearer its reference, and takes no feed farther than
40 um. Each arm of the lane branch from its root to a group gets a repeater
halfway (the arms were about 200 um long), and the branch's nets are then
kept from every later repair. The nets that the stage creates are named
apart from their buffers (the rename after routing did this before, so a
netlist of an earlier stage did not simulate in Verilator). Two starts of
this attempt stopped in the tree stage, on a pin connected to a net already
marked for no repair (ODB-0373) and on the clock-net repair, which stops on
such a net (RSZ-3006); both are mended on main. The pass ran again from the
stitch stage.

Tree stage (498 s): registers' mean 512.0 ps at SS on placement parasitics,
lanes 531.0 ps after one delay buffer, 11 gate delay buffers, 206 leaf delay
buffers on 59 leaves. Of 49 late gates, 34 moved, each within 40 um and each
nearer its mean than before (the largest, 102.4 ps late, to -52.3 ps); 5
moves were undone, where the nearest earlier buffer was a whole tree level
ahead (a gate 18.6 ps late would have come out 110.1 ps early); 10 had no
earlier buffer within 40 um, among them the gate behind the divider that the
first attempt moved 91 um (155.4 ps late). Its group is now the latest, at
+99.4 ps against the ``axi_clk`` registers' mean; 41 groups stand more than
15 ps off their clock's mean, the earliest at -30.4 ps. After the stage's
repair: setup +40.4 ps and hold +5.4 ps at SS, ``core_clk`` 577.4 / 247.4 ps
of insertion / skew at SS.

The FF hold stage left +11.5 ps at FF (``core_clk`` 388.4 / 168.8 ps at FF).
Before the first global route the wide-net split took 7 nets on 105
endpoints, with 26 buffers. Global route: no overflow (14.8% of the tracks;
M3 19.1%). On the last global route:

.. list-table::
   :header-rows: 1

   * - Figure (SS, global routes)
     - Fourth pass
     - Fifth, first attempt
     - Fifth, second attempt
   * - setup WNS / TNS (ps)
     - -123.0 / -10,322
     - -123.7 / -3,181
     - -96.3 / -818
   * - hold WNS / TNS (ps)
     - -99.9 / -711
     - -146.4 / -22,166
     - -64.7 / -1,312
   * - core_clk insertion / skew (ps)
     - 730.5 / 232.2
     - 764.4 / 369.6
     - 692.4 / 316.9
   * - axi_clk insertion / skew (ps)
     - 1,259.7 / 257.4
     - 1,094.1 / 293.4
     - 1,131.7 / 371.9
   * - registers' clock arrivals, mean / 10th-90th percentile / latest (ps)
     - –
     - 615.9 / 572.5-669.1 / 764.4
     - 585.9 / 544.4-631.6 / 742.3
   * - lanes' ``core_clk`` pins (ps)
     - –
     - 319 to 415
     - 348 to 393

On placement parasitics the same database reads a mean of 507.9 ps and a
10th-90th percentile of 483.7 to 536.2 ps, so the tree still spreads and
grows by about 80 ps on the global routes. The worst setup paths run from
the readback's ``op_wdata`` registers, clocked at 647 ps behind the
readback's nested gate (51.3 ps late, no earlier buffer within 40 um), to
the input spies' write-data stages in the south (``u_ispy6``, -96.3 ps),
through about 650 ps of buffered wire; the next group runs from the north
status copies into ``acc_rdata`` (-58.2 ps). The worst hold endpoints are
between output-spy dword registers (-64.7 ps).

Global route is not met, and the detailed route was started on this database
so that its result is in the build folder for the next step; it had not
ended when this record was written. The tree's balance on placement
parasitics is the cause that remains: the next step is to time the tree's
balancing on estimates that match the routed clock nets (the clock nets
routed globally inside the tree stage) rather than to patch its result after
routing.
