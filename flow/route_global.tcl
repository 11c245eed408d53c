source flow/finish.tcl
source flow/checks.tcl
load_corners $repair_corners
read_stage hold_shift
set ::clock_tree_built 1
read_functional
set_layers
set_wire_rc -clock -layer $clock_wire_layer

# WIDE NETS
# Where the level's settings ask for it (the top), the wide nets on the setup paths under wide_split_slack_ps at
# placement parasitics are split into groups behind buffers before the first global route (flow/wide_split.tcl).
# On the fourth pass such nets, whose loads stood within an 11 um square beside the SRAMs' pin edges, read 130 ps
# of wire delay routed and were split only after routing. A split on global-route parasitics was tried on the
# fifth pass: each buffer that insert_buffer adds then is legalized and routed at once, which took about a minute a
# net, and without a detailed placement before it the legalization crashed (SIGFPE in pointOffMacro).
source flow/wide_split.tcl
set wide_lines {}
if {[info exists wide_split_fanout]} {
    estimate_parasitics -placement
    set wide [wide_nets_on_paths $wide_split_fanout $wide_split_slack_ps]
    set split_nets 0
    set split_cells 0
    dict for {name entry} $wide {
        lassign [split_wide_net $name $wide_split_group_loads $wide_split_min_loads $wide_split_cell $wide_split_row_um \
            wide_split] buffers kept
        if {$buffers} { incr split_nets }
        incr split_cells $buffers
    }
    lappend wide_lines "wide_nets_split    $split_nets of [dict size $wide] on $::wide_path_count endpoints, with $split_cells buffers"
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
proc route_globally {name args} {
    global out
    tee -variable log [list global_route -congestion_report_file $out/reports/congestion_$name.rpt -allow_congestion -verbose {*}$args]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} { error "global route gave no overflow total" }
    return $overflow
}
set overflow_first [route_globally first]

# REPAIR
# Parasitics from the global routes. Cells that the repair adds or moves are routed again incrementally.
estimate_parasitics -global_routing

# The test controls are freed for the electrical repair (no repair buffers a net that case analysis holds), as at
# placement.
foreach port $test_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
foreach port $test_controls { set_case_analysis 0 [get_ports $port] }
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this only confirms that nothing is reported.
set antenna_nets [check_antennas -report_file $out/reports/antennas_global.txt]

# Overflow is counted again on the final global routes.
set overflow [route_globally final]
estimate_parasitics -global_routing
check_placement -verbose
check_supplies

# JUDGEMENT
# Detailed routing starts only from a clean global route with setup nearly met. The scan outputs are judged apart:
# in the functional mode each leaves its lockup latch on the falling edge, so half a period less 27 ps and the
# 300 ps budget remain for the latch and port buffer, which repair cannot shorten.
set all_slack [scene_slack ss max]
set_false_path -to [get_ports ${scan_out_port}*]
set setup_slack [scene_slack ss max]
report_finish grouted [list \
    "overflow_first     $overflow_first" \
    "overflow           $overflow" \
    "antenna_nets       $antenna_nets" \
    [format "setup_wns_logic    %.1f ps (scan outputs aside)" $setup_slack] \
    [format "setup_wns_all      %.1f ps" $all_slack] {*}$wide_lines]

set verdict ""
if {$overflow > 0} { set verdict "global route has $overflow overflow" }
if {$setup_slack < $setup_route_limit_ps} { set verdict "setup slack $setup_slack ps at global route" }
if {$verdict ne ""} {
    write_db $out/grouted_rejected.odb
    error $verdict
}
write_stage grouted
