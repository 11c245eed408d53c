source scripts/read_design.tcl

# SRAMS
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 18} { error "found [llength $macros] SRAMs, expected 18" }

# POWER
# The SRAM's clock pin sits behind its clock gate, so its activity must come from the file. A clock pin that
# takes its clock's activity would count every SRAM as clocked in every cycle.
proc macro_power {activity macros} {
    if {![file exists $activity]} { error "missing activity $activity" }
    read_saif -scope $::env(ACTIVITY_SCOPE) $activity
    set scene [sta::cmd_scene]
    set figures {}
    foreach macro $macros {
        set clock [get_pins -of_objects $macro -filter "name == clk"]
        if {[lindex [get_property $clock activity] 2] ne "saif"} {
            error "[get_full_name $clock] is not annotated by $activity"
        }
        dict set figures [get_full_name $macro] [expr {[lindex [sta::instance_power $macro $scene] 3] * 1e3}]
    }
    return $figures
}
set idle [macro_power $::env(IDLE_ACTIVITY) $macros]
set workload [macro_power $::env(WORKLOAD_ACTIVITY) $macros]

# REPORT
set idle_total 0.0
set workload_total 0.0
foreach macro $macros {
    set name [get_full_name $macro]
    set idle_total [expr {$idle_total + [dict get $idle $name]}]
    set workload_total [expr {$workload_total + [dict get $workload $name]}]
    puts [format "sram_power %-18s %-16s %s %.4f mW idle, %.4f mW workload" $name [get_property $macro ref_name] \
        [string toupper $corner] [dict get $idle $name] [dict get $workload $name]]
}
puts [format "sram_power %-18s %-16s %s %.3f mW idle, %.3f mW workload" all "[llength $macros] SRAMs" \
    [string toupper $corner] $idle_total $workload_total]
