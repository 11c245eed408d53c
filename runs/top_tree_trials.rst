Top clock tree trials for the fourth pass
=========================================

The third pass's tree misses the flat insertion and skew targets by far
(core_clk 836.5 ps and 313.9 ps at SS after routing, against 595 ps and
100 ps). We tried fixes on that pass's stitched database, through the tree
stage and its hold repair (``flow/top_cts.tcl``, ``flow/top_hold.tcl``),
and judged each on the stage's own reports and on a global route of the
result. Nothing here was routed in detail. The fixes that helped are in the
tree stage for the next full run.

Arrivals at SS
--------------

A probe of the third pass's tree (every register clock pin, grouped by the
buffer that drives it) showed where the spread came from:

* the core reset synchronizer and its neighbours at the die's north-west
  corner, hung from a leaf 400 um away through four repeaters, arrived last
  (726 ps);
* the registers behind three clock gates came 80 to 150 ps after the rest,
  because each gate hangs from a leaf and adds its own tree below the leaf's
  depth (``_26416_``, ``_26411_`` at 673 to 691 ps);
* the axi_clk registers behind the gate ``_52122_`` arrived at 706 to 738 ps
  against 442 to 459 ps for the ungated axi_clk registers, since that gate
  hung from the far branch of the divider's merged-back copy.

Fixes
-----

* **Reset synchronizers by their consumers.** Each synchronizer chain and its
  reset register move to the centre of the pins that the reset register
  drives, through buffers, and are legalized there before the tree is built
  (core chain from 10.0, 688.5 um to 151.6, 404.0 um; axi_clk chain from
  16.1, 704.7 um to 125.9, 527.4 um). Their inputs are asynchronous and
  bounded by set_max_delay.
* **Port buffer (dropped).** A BUFx24 at the channel's mouth, taking the
  core_clk port's whole load, left the root buffer's input at 116.9 ps at SS
  with 81 ps of slew: the delay is in the 130 um of clock wire from the
  channel's repeater to the root, not in the port's driver. It was taken out.
* **Late gated branches.** A gate whose registers arrive more than a step
  after the registers' mean is fed from a buffer higher in the same tree, the
  one nearest the gate that arrives early by about as much as the gate's
  registers are late (0.5 ps charged per um of extra distance). A gate behind
  the divider is judged against the other axi_clk registers and may be fed
  from the divider's own output. 50 gates moved, 7 to 107 um away (``_52122_``, behind the divider, the farthest).

Results
-------

All figures from the tree stage's reports (``cts_repair`` at SS after the
electrical and timing repair, ``cts`` at FF after the hold repair), on the
third pass's stitched database.

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk insertion / skew SS (ps)
     - axi_clk insertion / skew SS (ps)
     - core_clk insertion / skew FF (ps)
     - axi_clk insertion / skew FF (ps)
     - Hold FF (ps)
   * - third pass
     - 726.0 / 266.3
     - 1,209.8 / 436.4
     - 442.2 / 153.4
     - 794.3 / 308.7
     - +11.8
   * - synchronizers moved, port buffer
     - 691.5 / 263.7
     - 1,109.7 / 381.4
     - 447.2 / 168.9
     - 745.5 / 275.9
     - +11.6
   * - synchronizers moved, late gates
     - 632.2 / 190.7
     - 1,080.3 / 376.9
     - 408.1 / 130.5
     - 706.4 / 270.9
     - +11.6
   * - the same, gates behind the divider too
     - 632.2 / 190.7
     - 1,017.8 / 210.1
     - 408.1 / 130.5
     - 639.0 / 148.6
     - +11.6

axi_clk insertion here counts from the core_clk port, through the divider.
The stage's own skew is the timer's (latest less earliest register); the
flat targets also take in the lanes.

Global route
------------

On the third pass's own tree, global routing changed the picture at FF:

.. code-block:: text

   placement: hold_wns_ff 11.8 tns 0.0
   placement latencies: axi_clk {794.33 308.71} core_clk {442.24 153.36}
   global route 558 s
   global_routing: hold_wns_ff -208.4 tns -6195.0
   routing latencies: axi_clk {1058.34 410.39} core_clk {778.60 442.99}

The tree is balanced and its hold repaired on the placement estimate, which
takes every clock wire on M5, and the global routes read 336 ps more
insertion and three times the skew. The routed wires read close to the
placement estimate on average, but not on the paths that fail. On the third
pass's routed and swapped database at FF, with its own extraction against the
placement estimate:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - core_clk insertion / skew (ps)
     - axi_clk insertion / skew (ps)
     - Hold WNS / TNS (ps)
   * - routed extraction
     - 448.8 / 156.7
     - 838.0 / 315.0
     - -103.9 / -468.0
   * - placement estimate, clock wires on M5
     - 444.1 / 155.1
     - 797.5 / 310.7
     - -1.9 / -1.9
   * - placement estimate, clock wires on M4
     - 462.7 / 159.6
     - 832.4 / 321.8
     - –
   * - placement estimate, clock wires on M3
     - 515.4 / 182.2
     - 927.6 / 357.7
     - –

The worst endpoint, ``u_core_reset_sync.stage1``, loses 102 ps between the
two: its clock comes over 400 um of repeated wire, which the estimate reads
short. Three more endpoints lose 20 to 25 ps each. Moving the synchronizers
takes away the worst of them, and the post-route patch mends the rest on the
routed extraction, so a global change of the clock wire setting would not
help.

The same global route of the last trial's tree (late gates behind the
divider too) read much less, though still far from the placement estimate:

.. code-block:: text

   placement: hold_wns_ff 11.6 tns 0.0
   placement latencies: axi_clk {639.00 148.56} core_clk {408.10 130.51}
   global route 587 s
   global_routing: hold_wns_ff -113.4 tns -47508.0
   routing latencies: axi_clk {836.38 214.42} core_clk {548.26 219.97}

Insertion fell by 230 ps and skew by half at FF on the global routes, and
the worst hold by 95 ps, but the hold TNS grew from -6,195 to -47,508 ps.
Which paths make up that growth was not broken down on this trial.

Not done
--------

* The core_clk port is still on the west edge. Its wire to the root costs
  about 117 ps at SS before the first tree buffer.
* The lanes' own trees were not touched (418 ps of insertion at SS).
* No trial was routed in detail or signed off, and no flat timing was run on
  them.
