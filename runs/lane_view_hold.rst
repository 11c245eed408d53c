Lane views against flat timing: hold on rec_ready
===================================================

The third post-route round of the top's fifth pass (record
``top_pass5_round3``) met hold at FF on the lanes' views (+2.4 ps), but the
own flat check missed by 1.44 ps on one endpoint: from the top's lane slice
``in_ready`` into lane 1's ``rec_valid`` through the lane pin ``rec_ready``,
which the top on the views reads at +10.58 ps. This record traces the
12.0 ps between the two readings.

What was run
------------

Scratch sessions, one corner each, at FF in mode func:

* the top on the lane views, on the third round's ``final.odb`` and
  ``final.spef``, with the flow's corner setup (``flow/finish.tcl``), path to
  ``u_lane1/rec_ready`` with the clock expanded;
* the flat path, as the own check ``check-flat`` of that record printed it
  (``build/own_checks_top5r4/flat_FF_func.log``);
* the lane alone on the fifth pass's ``final.odb`` and ``final.spef`` with
  the lane's model constraints (the ones ``flow/views_lib.tcl`` reads), path
  from the port ``rec_ready`` to ``rec_valid``, with the clock port's slew
  at 0 and at 60 ps and with the derates taken out;
* ``flow/views_lib.tcl`` again at FF on copies of those constraints, with
  the clock port at 60 ps and with the derates taken out.

Figures
-------

The hold requirement at the lane pin, taken as the capture clock from the
lane's clock pin to the flop, plus the flop's hold time, less the data path
from the pin to the flop's D:

.. list-table::
   :header-rows: 1

   * - Reading
     - Clock, pin to flop (ps)
     - Hold (ps)
     - Data, pin to D (ps)
     - Requirement (ps)
   * - flat (clock pin slew 60.4 ps, data slew 7.9 ps)
     - 167.72
     - 4.62
     - 38.18
     - 134.16
   * - lane alone, derates on, clock port 60 ps, data port 0 ps
     - 167.77
     - 4.62
     - 36.75
     - 135.64
   * - lane alone, derates off, clock port 60 ps
     - 159.78
     - 4.62
     - 38.69
     - 125.71
   * - lane view at FF, clock port 60 ps (scratch)
     - –
     - –
     - –
     - 125.71
   * - lane view at FF as built (clock port ideal)
     - –
     - –
     - –
     - 122.12

The scratch view's constraint equals the lane's path with the derates
taken out, to the hundredth of a picosecond, and taking the derates out of
the model's constraints leaves it unchanged (125.71 ps both): the model
leaves the derates out. The lane's constraints derate cells and nets 5%
late and 5% early; without them the capture clock inside the lane comes
8.0 ps earlier and the data path from the pin 1.9 ps later. The ideal slew on the clock port takes 3.6 ps
more (122.12 ps against 125.71 ps at the 60.4 ps that the top's trunk gives
lane 1 at FF). Together that is 13.5 ps; flat, the path's own input slew
slows the data by 1.4 ps and gives it back, which leaves the 12.0 ps seen
(134.16 against 122.12 ps).

What follows
------------

* Hold from the top into a lane's inputs reads about 12 ps better on the
  views than flat at FF. The top's sign-off judges the top on the views, so
  its hold figure on those paths carries the same error; the own flat check
  is the figure that counts for them.
* The post-route hold lists take a path across a lane's pin 14 ps worse than
  the views read it (``eco_hold_lane_margin_ps``, 8 ps before), which covers
  the 12.0 ps with 2 ps to spare. That change is in the release build
  (record ``release_1_0``), and no round with it has run yet.
* Not done: views that carry the derates and the clock slew.
  ``write_timing_model`` reads the constraints' input slew (the 60 ps run
  above) but not their derates, so a view written with the clock port at the
  top's slew would take the 3.6 ps, and the derates would need the
  constraints rewritten after the writer. Setup through the views is
  optimistic in the same way (the lane's data paths lose their late derate);
  it was not measured here, and flat setup is met (+4.6 ps at SS).
