Idle power of the top by group
==============================

The idle-power check of the third pass found the top at 99.4% of full load
at TT (10.446 of 10.505 mW). This note splits both figures by kind of cell
and by register group, to find the groups that need a clock gate at the root
of their branch. It changes nothing in the design.

Inputs and command
------------------

We used copies of the inputs that the idle-power check read for the record
"Third pass of the top, threshold swaps on a separate extraction" (sign-off
run ``top_pass3_extract``):

* ``layout/final.v`` and ``parasitics/TT.spef`` of the sign-off run
* ``power/top/idle.saif``, ``workload.saif`` and ``macros.v`` of the check
  (scope ``power_trace/bench/dut``)

``scripts/idle_power_groups.tcl`` loads the design as the check does, since
both now take the cell list and the power sum from ``scripts/cell_power.tcl``.

.. code-block:: sh

   make -f scripts/checks.mk idle-power-groups-top TOP_OUT=<copy of the run> \
       POWER_DIR=<copy of the power folder> \
       -o <power>/top/idle.saif -o <power>/top/workload.saif -o <power>/top/macros.v

The ``-o`` options keep make from running the simulation again, as the copy
holds no simulator build. The run took 1 min 50 s on three threads and about
1.1 GB. Both SAIF files annotate 100.0% of the 146,081 cell pins, and the
totals equal the check's, which we ran again on the same copies:

.. code-block:: text

   idle_power castres_spy TT  99.4 % of full load (at most 15) FAIL, 10.446 mW idle, 10.505 mW workload, 45298 cells
   idle_power_groups castres_spy TT 10.446 mW idle, 10.505 mW workload, 99.4 %, 45298 cells

How cells are grouped
---------------------

* A cell with a pin on a clock network is in the clock tree. The clock gates
  (ICG) are a row of their own.
* A register takes the group of its module instance. Synthesis named a flop
  that drives a module's output after the top net (``north_rec_data``,
  ``ispy_dword``, ``s_axi_rdata``), so the script lists those nets with the
  module that drives them. Every register found a group.
* Logic and repair buffers carry no module in their names. They take the
  group that most of their loads lead to, through further logic. Hold
  buffers are a row of their own.
* "Clocked" is a register's clock-pin toggle rate in idle against its
  clock's, averaged over the group.

Figures marked (est.) rest on stubs. The SRAMs and lanes are empty modules
here, so their input pins have no capacitance and their outputs are driven
by stand-in buffers. This run reads no SRAM Liberty, so none of its figures
rest on the SRAMs' typical views.

Results
-------

=========== ============================ ====== ======= ======== ====== ======= ========
Kind        Group                        Cells  Idle    Workload Idle % Share % Clocked
                                                (mW)    (mW)                    %
=========== ============================ ====== ======= ======== ====== ======= ========
clock tree  buffers and inverters         1,346   5.943    5.875  101.2    56.9
clock tree  clock gates (est.)               92   0.084    0.083  101.4     0.8
registers   spine lane slices             1,328   0.960    0.956  100.4     9.2     51.1
registers   spine north slices            1,312   0.937    0.933  100.4     9.0     50.5
registers   spine status                    912   1.286    1.280  100.4    12.3    100.0
registers   spine mismatch                   16   0.023    0.023  100.1     0.2    100.0
registers   spine configuration              28   0.039    0.039  100.2     0.4    100.0
registers   u_ispy0 to 7                    664   0.060    0.063   94.3     0.6      6.1
registers   u_ospy0 to 7                    656   0.060    0.061   96.8     0.6      6.2
registers   u_bank0 and 1                   168   0.018    0.017  100.5     0.2      7.2
registers   u_mismatch_merge                407   0.572    0.571  100.2     5.5    100.0
registers   u_sram_readback                  92   0.086    0.059  145.7     0.8     65.1
registers   u_axi_slave                      91   0.010    0.015   62.0     0.1     12.1
registers   u_register_file                  54   0.038    0.038   99.4     0.4     99.8
registers   u_capture_arming                 50   0.071    0.055  127.5     0.7    100.0
registers   u_irq_tree                        6   0.008    0.008  100.3     0.1    100.0
registers   resets                            6   0.008    0.008   99.5     0.1     99.9
registers   u_axi_clock                       1   0.006    0.006  100.3     0.1    100.0
registers   scan lockups                      8   0.004    0.004  104.8     0.0     50.0
logic       spine lane slices             1,818   0.003    0.001  232.7     0.0
logic       spine north slices            2,189   0.003    0.001  372.2     0.0
logic       spine status                    865   0.010    0.009  103.1     0.1
logic       spine mismatch                   28   0.000    0.000  295.7     0.0
logic       spine configuration              30   0.000    0.000  426.1     0.0
logic       u_ispy0 to 7 (est.)           6,733   0.016    0.118   13.5     0.2
logic       u_ospy0 to 7 (est.)          12,211   0.011    0.026   43.1     0.1
logic       u_bank0 and 1 (est.)          1,552   0.004    0.003  136.7     0.0
logic       u_mismatch_merge              2,551   0.010    0.005  188.7     0.1
logic       u_sram_readback               1,568   0.010    0.016   60.4     0.1
logic       u_axi_slave                     417   0.008    0.030   27.6     0.1
logic       u_register_file                 786   0.015    0.030   48.0     0.1
logic       u_capture_arming                106   0.000    0.000  297.0     0.0
logic       u_irq_tree                       20   0.000    0.000  122.1     0.0
logic       resets                            8   0.000    0.000  199.8     0.0
logic       u_axi_clock                      11   0.032    0.032  100.0     0.3
logic       lane inputs (est.)            4,289   0.112    0.131   85.3     1.1
logic       hold buffers                  2,870   0.002    0.004   49.1     0.0
logic       no loads                          1   0.000    0.000  124.4     0.0
logic       other                             8   0.000    0.000  100.0     0.0
total                                    45,298  10.446   10.505   99.4   100.0
=========== ============================ ====== ======= ======== ====== ======= ========

The script also puts each buffer and inverter of the tree with the group
that most of its loads lead to. A trunk buffer that several groups share
counts whole for one of them, so this split is coarser than the one above.
The two wire buffers in front of the core reset synchronizer make up about
half of the resets row. "No loads" is the tree builder's 533 dummy loads.

============================ ====== ======= ======== =======
Clock tree feeding           Cells  Idle    Workload Share %
                                    (mW)    (mW)
============================ ====== ======= ======== =======
spine status                    139   1.498    1.498    14.3
spine lane slices               163   1.127    1.127    10.8
spine north slices              160   1.004    1.004     9.6
u_mismatch_merge                 66   0.738    0.738     7.1
no loads                        533   0.454    0.450     4.3
u_ispy0 to 7                     98   0.215    0.218     2.1
lane inputs (est.)                7   0.195    0.195     1.9
u_ospy0 to 7                     94   0.153    0.155     1.5
u_sram_readback                  13   0.128    0.079     1.2
resets                            4   0.125    0.125     1.2
u_capture_arming                 10   0.103    0.078     1.0
u_axi_clock                       8   0.051    0.051     0.5
u_axi_slave                      19   0.048    0.053     0.5
u_bank0 and 1                    23   0.031    0.031     0.3
u_register_file                   5   0.031    0.031     0.3
spine configuration               2   0.022    0.022     0.2
u_irq_tree                        1   0.010    0.010     0.1
spine mismatch                    1   0.009    0.009     0.1
============================ ====== ======= ======== =======

What it shows
-------------

Idle power is clock power. The tree with its gates draws 58% of it, and the
registers 40%, almost all of it the internal power that each clock edge
costs a flop whose output barely moves. Logic and repair buffers draw
0.24 mW in idle and 0.41 mW under the workload. The workload adds almost no
data activity, so only clocks that stop in idle can bring the share down.

The netlist holds 73 gates on register enables besides the 18 SRAM gates
and the divider. All but one sit on leaf nets of the tree, and that one
behind a padding buffer. They save little, for two reasons.

* The tree above a leaf gate keeps running. The SRAM wrappers' registers are
  clocked 6% of the time and draw 0.14 mW, but their branches draw 0.40 mW.
* Half of the spine's slice gates stay open. ``register_slice`` loads
  ``out_data`` on ``advance``, which is high whenever the slice is empty, so
  those gates open every cycle in idle. The skid gates stay shut.

Adding tree, register and logic rows, four groups draw 78% of idle:

============================ ======= =======
Group                        Idle    Share %
                             (mW)
============================ ======= =======
spine status                   2.794    26.7
spine lane slices              2.090    20.0
spine north slices             1.944    18.6
u_mismatch_merge               1.320    12.6
============================ ======= =======

These need root clock gates first.

* Spine record slices, one gate per lane's pair, opened while the reset,
  ``lane_rec_valid`` or that lane's ``slices_busy`` is high. ``out_data``
  should load only when a word moves, so that its leaf gate shuts as well.
* Spine status has no enable today. ``status_lane`` and ``north_status``
  copy ``lane_status`` every cycle. It needs an enable, such as a change of
  ``lane_status`` or a slower sample strobe, before a gate can help.
* The mismatch merge loads ``first_q``, ``second_q``, ``bank_addr`` and
  ``bank_wdata`` every cycle. A grant, or ``first_valid`` and
  ``second_valid``, is the natural enable, with ``arm_entry`` and the reset
  for the counters. ``drained`` must stay on the running clock.

If those gates closed completely in idle, 2.30 mW would be left, still 22%
of the present workload. The SRAM wrappers' branches (0.57 mW with their
registers) and the readback (0.22 mW) would have to be gated as well. The
wrappers' root gates would open on their AXI stage's own state or on the
macro's ``ce``.

That leaves 1.51 mW against the 1.58 mW that 15% of the present workload
allows. It holds the AXI side, capture arming, resets, the divider, the
lanes' clock branch and input buffers (0.31 mW, est.) and all 533 dummy
loads. The margin is thin and rests on rows, not on a run. The trunk above
the new gates stays on but is counted here with the groups it feeds, most
dummy loads would stop with their branches, and the workload, and with it
the limit, would fall as well.

Readback and capture arming draw more in idle than under the workload (up
to 162% for their rows). The idle run is 1 us long and includes bring-up and
the register reads that check the idle state, so these cells are busier for
their time than in the 15 us workload.

Not run or not checked
----------------------

* The lane's idle-power check was not run after the change to
  ``scripts/idle_power.tcl``. Its inputs were not among the copies.
* The top's check gave the same log as before, except that its final error
  line now names line 16 of ``idle_power.tcl`` instead of 51.
* The script failed as it must on a missing SAIF file, on a scope that
  annotates 1.7% of the pins, on a missing netlist, and on a copy of itself
  that left out one cell's power (the rows then gave 10.446422 against
  10.446439 mW). Each stopped with exit status 1.
* No gate was tried. The savings above are not measured.
* The lanes' own power is outside these figures.
