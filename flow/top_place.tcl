source flow/open.tcl
read_stage place_global
read_constraints func
set_layers
estimate_parasitics -placement

# REPAIR
# The test controls are constant in the functional constraints, and the resizer skips constant nets. They are
# released for the electrical repair, so that scan enable gets its buffer tree, and held again for timing.
foreach port $test_controls { unset_case_analysis [get_ports $port] }
repair_design
foreach port $test_controls { set_case_analysis 0 [get_ports $port] }

# CLOCK GATES
# Timing repair must not clone a clock gate: a copy of the AXI divider gate carries no axi_clk, so the registers
# that it takes over are timed on core_clk (seen in the first top clock tree). The mark stays in the database for
# every later repair, and comes after the electrical repair, which buffers the gates' test pins.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
source flow/checks.tcl
source flow/top_checks.tcl
check_supplies

estimate_parasitics -placement
report_stage placed
report_top_utilization placed
write_stage placed
write_def $out/placed.def
set channel [open $out/lefs.txt w]
puts $channel [join [concat $tech_lef $cell_lefs $macro_lefs] \n]
close $channel
