Fourth pass of the top
======================

The fourth pass starts from the third pass's stitched database (placement,
scan chains and lanes unchanged) with the tree fixes of "Top clock tree
trials for the fourth pass" and the mended post-route patch (hold chains at
the endpoint pin, clock leaves on standard-cell registers only). From the
tree on, the top's stages run on twelve threads. ``make top-finish``.

Tree
----

The tree stage came out as its last trial did, figure for figure (core_clk
633.8 / 192.0 ps insertion / skew at SS after the tree, 408.1 / 130.5 ps at
FF after the hold repair; axi_clk 639.0 / 148.6 ps at FF; hold +11.6 ps at
FF). The shift-mode hold repair left hold at +21.9 ps at SS and +12.0 ps at
FF.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, global routes)
     - Third pass
     - Fourth pass
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS (ps)
     - -63.5 / -451
     - -123.0 / -10,322
   * - hold WNS (ps)
     - -17.5
     - -99.9
   * - core_clk insertion / skew (ps)
     - 951.9 / 439.8
     - 730.5 / 232.2
   * - axi_clk skew (ps)
     - –
     - 257.4

The tree reads 221 ps less insertion and half the skew on the global routes.
Setup got worse. The worst paths run from lane 2's ``ospy_ce`` into
``u_ospy2.u_macro/wd_in``:

.. code-block:: text

   19   18.37  118.35  574.28 1100.70 ^ u_lane2/ospy_ce (spy_lane)
   77   49.01  119.91   71.04 1171.74 ^ place21025/Y (BUFx5_ASAP7_75t_SL)
   97   59.28  119.11   99.43 1271.17 ^ place21024/Y (BUFx6f_ASAP7_75t_SL)
    ...
                                       -122.99   slack (VIOLATED)

These are the wide select nets in the SRAM wrappers (an output spy's chip
enable into every write-data mux), which still have no buffer tree of their
own before routing. On the lane branch, ``lane_clock_pair_2`` read 188.6 ps
on its global route. The hold miss at SS was not broken down.

Stage times: stitched 333 s, tree 862 s, hold repair 399 s, shift hold
repair 483 s, global route and repair 3,156 s.

Detailed route and threshold swaps
----------------------------------

Detailed routing converged in seven iterations (20,907, 3,708, 3,006, 113, 6,
6, 0 violations) in 4,663 s on twelve threads, with no swap space on the
machine. On the routed extraction at SS, before and after the threshold
swaps:

.. list-table::
   :header-rows: 1

   * - Figure (SS, routed extraction)
     - Third pass, after swaps
     - Fourth pass, before / after swaps
   * - setup WNS / TNS (ps)
     - +7.0 / 0
     - -138.2 / -68.1, TNS -1,220.7 after
   * - hold WNS / TNS (ps)
     - -1.4 / -1.4
     - -85.8 / -393.2 after
   * - core_clk insertion / skew (ps)
     - 836.5 / 374.5
     - 684.5 / 236.4
   * - axi_clk insertion / skew (ps)
     - 1,241.1 / 439.4
     - 1,029.7 / 217.4
   * - pins over the slew limit
     - 44
     - 112 / 111

The swaps took 1,000 cells (990 for setup in four rounds), and setup is
still missed, on the wide select nets above. 37 register clock pins are over
56 ps of slew at TT, against 57 on the third pass.

Not done
--------

* The post-route patch was running when this record was written; the pass
  has no GDS, no timing at every corner and no sign-off. The build folder
  keeps its finished stages.
* The wide select nets need a buffer tree before routing, and the hold at
  SS on the routed extraction was not broken down.
