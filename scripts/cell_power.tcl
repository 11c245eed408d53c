# STANDARD CELLS
# The kit's cells alone count, so the SRAMs and, at the top, the lanes are left out, and so are the buffers that
# stand in for their outputs.
proc standard_cells {} {
    set cells {}
    foreach inst [sta::network_leaf_instances] {
        if {[string match *_ASAP7_75t_* [get_property $inst ref_name]] && ![string match */power_stub_* [get_full_name $inst]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} { error "$::env(TOP) has no standard cells" }
    return $cells
}

proc cell_pins {cells} {
    set pins {}
    foreach inst $cells {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ne "internal" && [$pin net] ne "NULL"} { lappend pins $pin }
        }
    }
    return $pins
}

# POWER
# read_saif sets the activity of every cell pin that the file names, and each run names the same pins. A pin
# that the file misses keeps an activity propagated from its inputs, so too few annotated pins mean that the
# scope or the names do not match. Clock pins take their clock's activity, and tied pins their constant.
proc cell_power {activity cells pins} {
    if {![file exists $activity]} { error "missing activity $activity" }
    read_saif -scope $::env(ACTIVITY_SCOPE) $activity
    set annotated 0
    foreach pin $pins {
        incr annotated [expr {[lindex [get_property $pin activity] 2] in {saif clock constant}}]
    }
    set share [expr {100.0 * $annotated / [llength $pins]}]
    puts [format "activity %s: %.1f %% of %d cell pins annotated" [file tail $activity] $share [llength $pins]]
    if {$share < 95} { error "$activity annotates only $annotated of [llength $pins] cell pins" }
    set scene [sta::cmd_scene]
    set total 0.0
    foreach inst $cells { set total [expr {$total + [lindex [sta::instance_power $inst $scene] 3]}] }
    return [expr {$total * 1e3}]
}
