source flow/finish.tcl
source flow/checks.tcl
load_corners $repair_corners
read_stage stitched
read_functional
set_layers

# CLOCK GATES
# Each gate drives a buffer tree of its own. ICGx1 spent 45 to 60 ps at SS on that load, and two levels of gates
# lie between a port and most registers.
set gate_master [[ord::get_db] findMaster $clock_gate_tree_cell]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# CLOCK TREE
# The platform's clock wire estimate is M3-like at 51 ohm/um. The tree runs on M5, with 19.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $clock_buffers -root_buf $clock_root_buffer

# END LATCH CLOCKS
# The tree gave each end latch, beside its port, a short branch of its own, 70 ps ahead of the registers at SS.
# Each latch moves to the leaf net of the flop that it follows, and a leaf buffer left without a load goes.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set latch [$block findInst scan_lockup_$chain]
    set flop ""
    foreach iterm [[[$latch findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set flop [$iterm getInst] }
    }
    if {$flop eq "" || ![string match SDF* [[$flop getMaster] getName]]} { error "scan_lockup_$chain follows no flop" }
    set clock_pin [$latch findITerm CLK]
    set branch [$clock_pin getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$branch eq $leaf} continue
    $clock_pin disconnect
    $clock_pin connect $leaf
    if {[llength [$branch getITerms]] == 1} {
        set buffer [[lindex [$branch getITerms] 0] getInst]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
    }
}
global_connect

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_functional
estimate_parasitics -placement
report_finish cts_tree

# REPAIR
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_finish cts
write_stage cts
