Third pass of the top with the post-route patch
===============================================

The third pass's sign-off run (``top_pass3_extract``) left hold, clock-pin
slew and the slew limit open. This run puts the post-route patch into the
flow after the threshold swaps and runs it on the third pass's routed top.
It was not signed off, because the timing at every corner showed a fault of
the patch (below), which the fourth pass mends.

Patch
-----

``make top-finish`` ran the post-route stages again from the routed
database (``flow/top_eco.tcl``, ``flow/top_eco_list.tcl``,
``flow/top_eco_patch.tcl``), then fill, outputs, GDS and timing at every
corner and mode:

.. code-block:: text

   limit_violations_before 44
   limit_violations_after  26 (estimated on the repaired nets)
   hold_endpoints     185
   hold_cells         288 (0 endpoints short of the target, setup bound)
   new_cells          306
   clock_leaves       15 (2 listed pins left, short of launch slack)
   nets_changed       538 (0 removed), routed again globally
   nets_unwired       56569, all routed again in detail on their guides
   router_violations  0
   antenna_nets       0

The lists came from single-corner sessions on the routed extraction: 57 of
5,833 register clock pins over 56 ps of slew at TT, 185 hold endpoints at FF
(136 under 2 ps, the rest on registers that take a clock leaf, up to 22 ps),
and their setup slack at SS.

Detailed route
--------------

The trial of the third pass routed only the changed nets and stopped with
DRT-1231 on ``north_status[253]$_DFF_P_/SE``. We placed the same patch in a
scratch session and looked at that pin: it stands 15.3 um from the nearest
new or moved cell, and its nets (``net21662`` on SE) keep their pins. The
router had found an access point for it when it routed the whole top. The
likeliest cause, not traced in the router's source, is that an incremental
run works out access only for the pins of the nets that it routes, and the
router later tore up the untouched net to clear a neighbour's violation.

The patch now takes every net's wires off after the incremental global
route, so the untouched nets keep their guides and every pin takes part from
the start. The router converged in eight iterations (21,232, 4,002, 3,527,
368, 142, 57, 45, 0 violations), against seven for the whole top in its own
stage (20,788 to 0). It took 1 h 56 min on eight threads, beside other runs,
and peaked at 28.6 GB. The whole patch stage took 7,635 s.

Timing
------

One corner and mode a session on the final extraction (``make top-timing``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Pins over the slew limit SS / TT / FF
   * - func, third pass
     - +7.0 / +194.8 / +258.8
     - -1.4 / -65.0 / -103.9
     - 44 / 5 / 58
   * - func, patched
     - -174.6 / -14.1 / +207.2
     - +11.7 / +7.1 / -0.1
     - 111 / 61 / 83
   * - shift, patched
     - +3,548.5 / +3,648.8 / +3,712.7
     - +11.7 / +7.1 / -0.1
     - –

Hold came within 0.1 ps of closing at every corner, and the core reset
synchronizer's -104 ps went with it. Setup and slew broke. The worst setup
path ends on ``u_lane1/rec_ready``:

.. code-block:: text

   1   23.05  189.83   78.62  891.85 ^ hold23313/Y (BUFx2_ASAP7_75t_R)
   1    0.54   20.65  133.08 1024.93 ^ eco_hold_21626281/Y (BUFx2_ASAP7_75t_R)
   1   33.42  280.41   89.78 1114.71 ^ eco_hold_21726282/Y (BUFx2_ASAP7_75t_R)
              358.13   83.53 1198.24 ^ u_lane1/rec_ready (spy_lane)
                                     -174.60   slack (VIOLATED)

The patch placed each hold chain at its endpoint's instance, and a lane's
instance location is its lower-left corner, up to 130 um from its east-edge
pins. The chains on lane pins thus drove long wires (280 to 460 ps of slew);
20 of the 111 slew violators at SS are hold cells, and setup through them
failed. The patch also gave clock leaves to the lanes' clock pins, which
shift the lanes against the branch that balances them.

Fixes, for the fourth pass:

* a hold chain goes to the endpoint pin's own place;
* clock leaves go to standard-cell registers only.

The picture of this top is ``images/castres_spy_pass3_patch_final.png``.

Not done
--------

* This top was not signed off and no own check ran on it.
* The router's stop was not reproduced in a small case, and the cause above
  was not confirmed.
