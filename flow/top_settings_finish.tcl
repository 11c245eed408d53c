# SCAN CHAINS
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock core_clk ;# every top flop, axi_clk included, roots here
set scan_partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} ;# in chain order
set scan_band 2.16 ;# height of the serpentine's bands, eight rows
set lockup_cell DLLx1_ASAP7_75t_L
set synchronizer_first_stage {*.stage1*}
set functional_scan_exceptions {}

# CLOCK TREE
# The trunk's nets take the tree's non-default rule, which doubles their spacing. The tree's cells are SLVT, with
# BUFx8 leaves as in the lane: on the fourth pass's placement that took the registers' mean arrival at SS from
# 577.4 to 460.3 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_gate_tree_cell ICGx3_ASAP7_75t_SL
set clock_wire_layer M5
set clock_ndr root_only
set clock_leaf_span_um 40 ;# a clock net with registers on it spans no more (flow/top_cts.tcl, LONG LEAF NETS)
set clock_leaf_cluster_um 20 ;# side of the squares its registers are grouped in behind leaf buffers
set lane_branch_offset_um 3.0 ;# east of the lanes' clock pins, in the spine
# Without the builder's latency balancing, the lane branch of BUFx8 pairs and BUFx12 groups reached the lanes'
# registers 60 ps after the top's (trial on the second pass's placement, 648 against 588 ps at SS): one size up.
set lane_pair_buffer BUFx12f_ASAP7_75t_SL
set lane_group_buffer BUFx16f_ASAP7_75t_SL
set lane_delay_buffer BUFx4_ASAP7_75t_L
set lane_delay_step_ps 15
set lane_delay_limit 30
set divider_gate_instance u_axi_clock.u_gate.u_icg
set late_gate_ps_per_um 0.5 ;# wire charged when a late gate is fed from a farther buffer
set late_gate_max_um 40 ;# farthest feed for a late gate (fifth pass: moves of 100 um and more made groups later)
set late_gate_root_max_um 150 ;# farthest feed from the gate's own outer gate (flow/top_cts.tcl, LATE GATED BRANCHES)
set late_gate_clone_max_um 80 ;# farthest feed of a nested gate's copy of its outer gate (flow/top_cts.tcl, NESTED GATES)
# Each reset synchronizer chain in order, its reset register last.
set reset_sync_groups {
    {u_core_reset_sync.* core_rst_n_sync$* core_rst$*}
    {u_axi_reset_sync.* axi_rst_n_sync$* axi_rst$*}
}

# TIMING REPAIR
# axi_clk is generated from core_clk, and with both corners loaded in one session its latency mixes them: the fast
# scene took the slow corner's delay up to the divider gate, so hold into the axi_clk registers read about 300 ps
# worse than it is (the first pass: -331 ps at FF), and repair chased it for most of an hour at global route. The
# functional repairs therefore load one corner a session: the slow corner in the tree and global-route stages, and
# the fast corner in a hold session of its own after the tree (flow/top_hold.tcl). Mode shift has no generated
# clock, so its hold stage loads both (REPAIR_CORNERS from the Makefile).
set repair_corners [expr {[info exists ::env(REPAIR_CORNERS)] ? $::env(REPAIR_CORNERS) : {ss}}]
set setup_margin_ps 30
set hold_margin_ps 12
set hold_buffer_percent 40
# The lane's second pass kept 15% and six pins went over the slew limit after extraction; its third kept 30% and
# none did.
set slew_margin_pct 30
set cap_margin_pct 10

# GLOBAL ROUTE
set route_adjustment 0.25
# The first top tree leaves registers behind two clock gates up to 150 ps early (acc_addr at -305 ps after the
# tree), which repair cannot recover, so this pass routes whatever global route gives, to run every check once.
set setup_route_limit_ps -1000

# Wide nets before global route (flow/route_global.tcl, flow/wide_split.tcl): a net of wide_split_fanout loads or
# more on a setup path under wide_split_slack_ps at SS on placement parasitics is split into groups of
# wide_split_group_loads, each behind a buffer. The figures are the post-route patch's (flow/top_eco_settings.tcl);
# the slack bound allows for the 100 ps or more that these nets lost from placement parasitics to routed wires on
# the fourth pass (setup -123.0 ps at global route and -138.2 ps routed behind lane 2's ospy_ce).
set wide_split_fanout 24
set wide_split_slack_ps 100
set wide_split_group_loads 16
set wide_split_min_loads 4
set wide_split_cell BUFx6f_ASAP7_75t_L
set wide_split_row_um 4.32

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# CORNERS
# Every scene takes the macros' views as well: the lane's view of that corner and the SRAMs' typical one.
dict set corner_libs ss [concat [dict get $corner_libs ss] $macro_libs]

# POST-ROUTE THRESHOLD SWAPS
# Timed on the routed wires' own extraction, which sign-off repeats (the second pass's figures matched to 0.1 ps).
set eco_setup_margin_ps 5
set eco_rounds 20

# THREADS
# From the clock tree on, the top's stages run alone on the machine. The detailed router peaked at 28.6 GB on
# eight threads.
set thread_count 12
set_thread_count $thread_count
