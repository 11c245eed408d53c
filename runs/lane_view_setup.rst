Lane views: derates and clock slew in the input checks
=======================================================

The top is timed on the lane's Liberty views, written by
``write_timing_model``. Record ``lane_view_hold`` found that the writer leaves
the lane constraints' 5% derates out of the hold checks and times them at an
ideal slew on the lane's clock pin (12.0 ps at FF on ``rec_ready``). Setup
through the views was not measured there. The top's sixth pass met setup at
SS on the views (+8.5 ps) and missed it flat by 10.7 ps on one endpoint; no
path that stays inside the top can differ between the two readings, since
they share its netlist and parasitics. This record measures the views'
input checks against the lane's own timing at setup as well as hold, and
the effect of the clock slew, and describes the change to the views stage.

What was run
------------

Scratch sessions at SS on the lane's global-route database of the top's
seventh pass build (``build/spy_lane/grouted.odb``, flow of ``bbad30c``,
placement-and-route estimate of the wires), with the lane's model
constraints (the functional constraints without driving cells, as the
views stage reads them), six threads:

* ``write_timing_model`` as the views stage ran it, then
  ``flow/views_derates.tcl``: for every input, capturing clock, check and
  transition, the worst slack of the paths from the input into the lane
  with the derates and without them;
* ``write_timing_model`` again with 70 ps of input slew on ``core_clk`` and
  ``lnk_clk``, compared arc by arc with the first view.

Figures
-------

Derates (the difference that they make to each input's worst path, SS):

.. list-table::
   :header-rows: 1

   * - Check
     - Checks
     - Mean (ps)
     - Largest (ps)
     - Where
   * - setup
     - 1,356
     - 23.3
     - 44.1
     - ``rec_ready`` (rise), then ``cfg_run`` 36.2, ``ispy_rdata[62]`` 33.9
   * - hold
     - 1,348
     - 23.3
     - 33.6
     - ``ispy_rdata[62]`` (fall)

So at SS the views read every path into a lane 23 ps better than flat timing
on average, and up to 44 ps on ``rec_ready``: the 5% early derate on the
lane's clock path (about 300 ps to its registers at SS) and the 5% late
derate on the path from the pin.

Clock slew (70 ps against none, SS, first view against the second):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - Change (ps)
   * - clock to output (``rising_edge``)
     - 542
     - +3.8 to +8.2, mean +4.3
   * - setup checks
     - 678
     - -10.5 to -4.3, mean -6.4
   * - hold checks
     - 674
     - +3.8 to +10.4, mean +6.1
   * - clock tree (``max_clock_tree_path``)
     - 2
     - +3.8 to +14.7

With no slew on the clock port the lane's outputs launch early (optimistic
at setup into the top), its inputs' hold checks read low (optimistic), and
its inputs' setup checks read high (pessimistic).

The change
----------

The views stage (``flow/views_lib.tcl``) now

* gives the clock ports 60 ps of slew at every corner, the bar of
  sign-off's clocks check on a clock pin at TT, and
* after ``write_timing_model``, adds to each input's setup and hold checks,
  per capturing clock and transition, the slack that the derates take from
  its worst path into the lane (``flow/views_derates.tcl``), and writes the
  corrections to ``build/spy_lane/reports/views_derates_CORNER.txt``.

With both, on the same scratch database: 2,704 checks corrected, the largest
44.5 ps at setup and 34.0 ps at hold. The delay arcs are left as written: the
top derates them with its own constraints, as flat timing derates the same
cells.

Not done
--------

* The figures above are from the global-route database, not the final one;
  the views of the seventh pass's final database are in ``top_pass7``.
* The input checks are still timed at an ideal data slew: a slow net into a
  lane pin makes the path later flat than on the views at setup.
* 60 ps is a bar, not the top's figure: the top's trunk gave lane 1 60.4 ps
  at FF on its fifth pass, and the slew at SS is likely higher.
* The top's own Liberty (hand-off) is written without either change.
