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

# AXI DIVIDER
# Timing repair must not clone the divider gate: a copy of it carries no axi_clk, so the registers that it takes
# over are timed on core_clk (seen in the first top clock tree). The mark stays in the database for every later
# repair. Other clock gates stay free, because a dont-touch gate also stops the buffering of its enable.
set divider_gate [get_cells -of_objects [get_property [get_clocks axi_clk] sources]]
[sta::sta_to_db_inst $divider_gate] setDoNotTouch 1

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
