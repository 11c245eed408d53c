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

* Scratch sessions at SS on the lane's global-route database of the top's
  seventh pass build (``build/spy_lane/grouted.odb``, flow of ``bbad30c``,
  global-route estimate of the wires), with the lane's model constraints,
  six threads: ``write_timing_model`` with no slew on the clock ports and
  again with 70 ps on ``core_clk`` and ``lnk_clk``, compared arc by arc.
* A scratch test on a four-flop netlist: the written Liberty is the same
  whatever the input and output delays are, with or without a reference
  pin, so the writer reads none of them.
* The views stage of the seventh pass at SS, TT and FF on the lane's final
  database (``make views-lane`` at ``5bd0c01``), which writes each
  correction to ``build/spy_lane/reports/views_derates_CORNER.txt``.

Figures
-------

Clock slew (70 ps against none, SS, global-route database):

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

Derates, on the final views (the difference that they make to each input's
worst path into the lane, with the clock ports at 60 ps), 1,356 setup and
1,348 hold checks at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup mean / largest (ps)
     - Hold mean / largest (ps)
   * - SS
     - 12.1 / 32.64 (``rec_ready``, rise)
     - 12.8 / 21.93 (``ispy_rdata[62]``, fall)
   * - TT
     - 9.4 / 24.51 (``rec_ready``)
     - 9.8 / 17.13 (``ispy_rdata[62]``)
   * - FF
     - 7.9 / 20.00 (``rec_ready``)
     - 8.3 / 14.31 (``ispy_rdata[62]``)

At FF the hold correction on ``rec_ready`` is 10.75 ps (rise) and 11.62 ps
(fall), against the 9.9 ps that ``lane_view_hold`` traced on one path of the
fifth pass's lane with no clock slew. At SS the views read every path into a
lane 12 ps better than the lane's own derated timing on average, and up to
33 ps on ``rec_ready``, whose paths into the lane are long.

The first run of the step on the seventh pass timed each input against the
lane constraints' budgets, which ``at_mean_arrival`` sets against a
register's clock pin, and so counted that register's derated latency as
well (SS setup mean 23.2 ps, largest 44.2 ps). The model constraints now set
the budgets against the clock's edge; the top's build started after that.

The change
----------

The views stage (``flow/views_lib.tcl``) now

* reads model constraints whose port budgets are set against the clock's
  edge, without driving cells (``flow/flow.mk``);
* gives the clock ports 60 ps of slew at every corner, the bar of
  sign-off's clocks check on a clock pin at TT; and
* after ``write_timing_model``, adds to each input's setup and hold checks,
  per capturing clock and transition, the slack that the derates take from
  its worst path into the lane (``flow/views_derates.tcl``).

The delay arcs are left as written: the top derates them with its own
constraints, as flat timing derates the same cells.

Not done
--------

* The clock-slew figures are from the global-route database, not the final
  one.
* The input checks are still timed at an ideal data slew: a slow net into a
  lane pin makes the path later flat than on the views at setup.
* 60 ps is a bar, not the top's figure: the top's trunk gave lane 1 60.4 ps
  at FF on its fifth pass, and the slew at SS is likely higher.
* The correction is the difference of the worst paths, not of each path: a
  check whose worst path changes with the derates gets at most the largest
  difference of its paths.
* The top's own Liberty (hand-off) is written without either change.
