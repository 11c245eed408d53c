source scripts/read_design.tcl
source scripts/link_check.tcl
set where "[string toupper $corner] $mode"

# LINK
# A cell that no netlist or Liberty defines would leave its paths untimed.
check_link

# SLACK
set failures 0
foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "flat_%s_wns %-9s %9.1f ps (at least 0) %s" $check $where $wns $verdict]
    puts [format "flat_%s_tns %-9s %9.1f ps (at least 0) %s" $check $where $tns $verdict]
}
if {$failures} {
    report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded
    error "flat timing fails at $where"
}
