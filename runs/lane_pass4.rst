Fourth full pass of the lane
============================

The top's first pass (``top_pass1``) stopped in detailed route at the lanes'
pin edges: the top's router reached the lanes' M6 pins only by vias dropped
inside them, which shorted the lane's obstruction and put the M7 line ends of
neighbouring pins 0.128 um apart. The lanes' M4 pins on the same edges were
reached from the side. This pass moves every lane pin to M4: every second M4
track along the whole edge, but 0.3 um at each corner (``flow/pins.tcl``,
``flow/spy_lane.tcl``). The east edge takes 704 pins over 709 such slots and
the west edge 528. Nothing else in the lane's settings changed; the RTL is the
frozen one (``rtl_freeze``). Run with ``make finish LEVEL=spy_lane`` on eight
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
     - Setup SS WNS (ps)
     - Hold FF (ps)
     - Insertion SS core / lnk (ps)
     - Skew SS core / lnk (ps)
   * - synthesis
     - 37
     - 25,318 (7,996 flip-flops)
     - –
     - –
     - –
     - –
   * - placement
     - 59
     - 26,430
     - +25.0
     - –
     - –
     - –
   * - clock tree and repair
     - 126
     - 29,687
     - +29.7
     - +10.5
     - 414 / 305
     - 87 / 59
   * - global route
     - 474
     - 30,801
     - +17.7
     - +4.9
     - 440 / 310
     - 101 / 56
   * - detailed route, fill, extraction
     - 3,833 and 102
     - 30,801
     - +7.8
     - -0.85 (func and shift)
     - 418 / 303
     - 95 / 62

Global route had no overflow (usage M2 60.8%, M3 40.9%, M4 54.8%, M5 14.3%,
M6 47.7%). Detailed route ended with 0 violations after nine iterations
(17,486, 3,096, 2,376, 61, 10, 7, 6, 6, 0), and took 1,300 s longer than the
third pass, since the pins now all leave on M4.

After extraction, one session a corner and mode (``reports/timing_*``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +7.8 / +82.6 / +109.2
     - +27.3 / +9.2 / -0.85
   * - shift
     - +4,485 / +4,550 / +4,589
     - +28.3 / +9.2 / -0.85

Setup is met at every corner (the third pass missed by 35.4 ps). Two hold
endpoints miss at FF by 0.85 and 0.43 ps, both in the reference pipeline,
where the capture flop's leaf buffer drives ten sinks and arrives 51 ps after
the launch flop's::

    -0.85  u_ref_pipeline.seed_energy[36] -> u_ref_pipeline.slot_words[97]
    -0.43  u_ref_pipeline.seed_energy[26] -> u_ref_pipeline.seed_energy[21]

They stand in ``signoff/pending``; the post-route repair that would mend them
is not working yet (``lane_pass2``).

Sign-off run
------------

``signoff run signoff/spy_lane.toml -j 6 --record --out build/signoff/spy_lane``
on this pass gave **SIGNOFF OPEN**: 26 checks passed and slack is open on its
pending row, for the two hold endpoints above (2 of 16,027 in func, 2 of 16,047
in shift, 1.27 ps in all). Setup slack is +7.8 ps, power 9.51 mW, 283,704 um
of wire; rtl, electrical, clocks, drc, lvs, equiv, gatesim, ir, coverage and
mutants pass. Its figures are in ``runs/signoff.csv``.

Own checks (``make own-checks-lane``, on this sign-off run's database and
parasitics) all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (limit)
   * - ``lnk_clk`` insertion, SS / TT / FF
     - 302.6 / 223.4 / 179.1 ps (350)
   * - skew at SS, ``core_clk`` / ``lnk_clk``
     - 47.7 / 22.6 ps (80)
   * - hold-repair area, every corner and mode
     - 2.85%, 154.9 of 5,442.4 um2 (8%)
   * - SLVT share
     - 3.35%, 1,031 of 30,801 cells (32%)
   * - static drop, VDD / VSS
     - 0.278% / 0.284% (1%)
   * - idle power at TT
     - 8.4%, 0.798 of 9.530 mW (15%)

The scan shift simulation of this pass's final database (``make -f
scripts/scan.mk scan-shift LEVEL=spy_lane DB=build/spy_lane/final.odb``)
flushed all eight chains in 23 s.

The picture of the routed lane is ``images/spy_lane_pass4_final.png``.
