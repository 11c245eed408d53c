Hold slack by class, third pass of the top
==========================================

The top misses hold at every corner. We split its hold endpoints into classes
to see which kind of path each miss belongs to, at every corner and mode, on
the third pass of the top as its sign-off run ``top_pass3_extract`` left it.

Method
------

``make hold-classes`` runs ``scripts/hold_classes.tcl`` twice for each corner
and mode, one session at a time on three threads. The first session reads the
top's database on the lane views, as sign-off reads the top. The second reads
the top and lane netlists flat, as the flat timing check does, for the lanes'
scan crossings. Each endpoint keeps its worst hold path and counts in that
path's class:

* SRAM paths run from a top flip-flop into an input pin of a fakeram macro.
* Lane port paths run into or out of a lane's pin, whose clock tree inside
  the lane arrives apart from the top's.
* AXI against core paths run between ``axi_clk`` and ``core_clk`` either
  way. Only mode func has both clocks.
* Scan stitches end on an SI pin or a lane's ``scan_in`` pin. They are read
  in mode shift only, where ``scan_clk`` drives every tree.
* Lane scan crossings, read in the flat session, start at a lane's lockup
  latch (``scan_lockup_*``) or end on an SI pin of a lane's flip-flop.
* The rest takes everything else, in each session.

A path that fits two classes counts as an SRAM path first, then as a clock
crossing or a scan stitch, and as a lane port last. In mode func the scan
stitches therefore fall under the rest. Each session checks that its classes
add up to the timer's own count of endpoints under 0, and fails if not.

Inputs
------

* The top is the third pass as its sign-off run ``top_pass3_extract`` left
  it, with that run's database, netlist and SS, TT and FF parasitics, read
  from a frozen copy.
* The lanes come from the lane's sign-off run (netlist and parasitics) and
  its SS, TT and FF views.
* The standard cells are read from the Liberty files of the top's sign-off
  run. Its copies of the kit's sequential files leave out the condition on
  one clock arc of every ICG. With the kit's own files, OpenSTA passes no
  rising edge through an ICG whose SE is held at 1, so in mode shift the
  registers and SRAMs behind the clock gates go untimed. At FF in mode shift
  that gave 26 violating endpoints at the top instead of 82, and no timed
  SRAM pin.

The command, from the work tree's root, with the logs in
``build/hold_classes``::

    make hold-classes TOP_OUT=/var/cache/castres-spy/top_pass3_ref \
        LANE_OUT=/work/main/build/signoff/spy_lane \
        LANE_LIB=/work/main/build/spy_lane/views/spy_lane_CORNER_nldm.lib \
        TOP_LIBERTY_COPIES=/work/main/build/signoff/castres_spy/liberty

The twelve sessions took 45 minutes. A top session needed 3.9 GB and
2 minutes, a flat one 5.0 GB and 5 to 8 minutes.

Results
-------

Worst hold slack in ps, with the number of endpoints under 0 in brackets. A
dash marks a class that the mode does not read.

.. list-table::
   :header-rows: 1

   * - Class
     - SS func
     - SS shift
     - TT func
     - TT shift
     - FF func
     - FF shift
   * - 1 SRAM
     - +56.7 (0)
     - +56.7 (0)
     - +4.9 (0)
     - +4.9 (0)
     - -24.3 (48)
     - -24.3 (48)
   * - 2 lane ports
     - +31.0 (0)
     - +31.0 (0)
     - +8.1 (0)
     - +8.1 (0)
     - -6.3 (14)
     - -6.3 (14)
   * - 3 AXI against core
     - +43.7 (0)
     - –
     - +32.2 (0)
     - –
     - -22.6 (1)
     - –
   * - 4 scan stitches
     - –
     - -1.4 (1)
     - –
     - -65.0 (5)
     - –
     - -103.9 (16)
   * - 6 rest, top
     - -1.4 (1)
     - +9.8 (0)
     - -65.0 (5)
     - +7.4 (0)
     - -103.9 (19)
     - -0.6 (4)
   * - all, top
     - 1
     - 1
     - 5
     - 5
     - 82
     - 82
   * - 5 lane scan crossings, flat
     - -298.0 (24)
     - +31.7 (0)
     - -235.7 (24)
     - +14.6 (0)
     - -202.2 (24)
     - +1.6 (0)
   * - rest, flat
     - -1.4 (1)
     - -292.5 (2,241)
     - -65.0 (15)
     - -252.3 (2,255)
     - -103.9 (90)
     - -235.8 (2,330)
   * - all, flat
     - 25
     - 2,241
     - 39
     - 2,255
     - 114
     - 2,330

The top's totals and worst slacks are those of the sign-off run at every
corner and mode (1, 5 and 82 endpoints, -1.4, -65.0 and -103.9 ps). Every
session's classes added up to the timer's count. The lines of the FF func
sessions::

    hold_class top  sram      FF func      -24.3 ps    48 under 0, worst from u_ospy2.word_q[3]$_DFF_P_/QN to u_ospy2.u_macro/addr_in[3]
    hold_class top  lane_port FF func       -6.3 ps    14 under 0, worst from lane_cfg_threshold[7]$_DFF_P_/QN to u_lane2/cfg_threshold[7]
    hold_class top  axi_core  FF func      -22.6 ps     1 under 0, worst from u_ispy0.wdata_q[24]$_DFF_P_/QN to acc_wstrb[0]$_DFF_P_/SI
    hold_class top  scan      FF func   not in this mode
    hold_class top  other     FF func     -103.9 ps    19 under 0, worst from core_rst_n_sync$_DFF_P_/QN to u_core_reset_sync.stage1$_DFF_P_/SI
    hold_classes top  FF func   82 endpoints under 0 in the classes, 82 in the timer
    hold_class flat lane_scan FF func     -202.2 ps    24 under 0, worst from u_lane2/scan_lockup_1_1/Q to u_lane2/u_align_buffer.slot_words[0][88]$_DFF_P_/SI
    hold_class flat other     FF func     -103.9 ps    90 under 0, worst from core_rst_n_sync$_DFF_P_/QN to u_core_reset_sync.stage1$_DFF_P_/SI
    hold_classes flat FF func   114 endpoints under 0 in the classes, 114 in the timer

Worst paths
-----------

At the top, the worst SRAM path runs from ``u_ospy2.word_q[3]`` to
``u_ospy2.u_macro/addr_in[3]`` and the worst lane port path from
``lane_cfg_threshold[7]`` into ``u_lane2/cfg_threshold[7]``, where the lane
view asks for 210.2 ps of hold. The only AXI miss runs from
``u_ispy0.wdata_q[24]`` on core_clk to ``acc_wstrb[0]/SI`` on axi_clk, and
the worst scan stitch (the worst of the rest in func) from
``core_rst_n_sync`` to ``u_core_reset_sync.stage1/SI``, at -103.9 ps at FF
and -65.0 ps at TT. At SS it is ``u_mismatch_merge.second_q[58]`` into
``u_mismatch_merge.second_q[49]/SI``.

Flat, the lane scan crossings miss in func only, on 24 endpoints at every
corner. The worst runs from ``u_lane2/scan_lockup_1_1``, a latch on
``lnk_clk2``, into ``u_lane2/u_align_buffer.slot_words[0][88]/SI`` on
core_clk. In mode shift the flat rest is led by the lanes' link FIFO, for
instance from ``u_lane2/u_link_fifo.storage[4][207]`` to
``u_lane2/row_data[207]/D`` at FF, where the capturing flip-flop's clock
comes through the lane's core tree 328 ps after the launching one's through
its link tree.

Notes
-----

* The own checks that read mode shift (flat timing, flat clocks and the
  top's hold-repair area) still read the kit's Liberty, and so leave the
  gated registers untimed there. With the kit's files, the flat session at FF
  in shift counted 60 endpoints under 0 (-223.0 ps, the flat timing check's
  figure), against 2,330 with sign-off's copies. We did not change those
  checks.
* The link check that flat timing ran inline is now a shared procedure. Flat
  timing at FF in mode shift gave the same log as the last own checks, except
  for the script's line number in its closing error (25, now 22). The other corners and
  modes of that check were not run again.
* The SS and FF lane views in the build tree were written again after the
  top's sign-off run. We did not compare them with the views that sign-off
  read, though the top's figures agree with it, the lane pins' included.
* With a top run that does not exist, the target failed in both sessions
  (``missing database``, ``missing netlist``). Without the Liberty copies'
  folder it failed on ``no Liberty copies``.
* The first top session ran on an earlier text of the script, which differed
  in comments and in one check on the clocks. It was run again on the final
  text and gave the same lines.
* Sign-off itself was not run.
