# Derates in the views' input checks, sourced by flow/views_lib.tcl after write_timing_model.
#
# write_timing_model leaves the constraints' timing derates out: each setup and hold constraint of an input pin is
# the pin-to-register path and the register's clock path at their library delays. The top derates the view's
# delay arcs (clock to output) with its own constraints, as the flat netlist would be derated, but no derate
# reaches a check arc. So, flat, the derates made a path into a lane's input about 5% of the lane's clock path and
# of the pin-to-register path worse than the views read it, at setup as at hold (lane_view_hold). This step puts
# that difference into the view: for each input pin, capturing clock, check and transition, the worst slack of
# the paths from the pin into the block is read with the derates and again without them, and the difference is
# added to that pin's constraint values. The delay arcs and the clock tree arcs are left as written. Paths that
# end at an output port have no check arc in the view and are left out. A check arc that no path explains, or a
# path whose pin and clock have no check arc, stops the stage.
#
# In:  lib_file, the Liberty that write_timing_model has just written, with the design, its constraints and
#      parasitics still loaded. The input delays must be set against the clock's edge (flow/flow.mk writes the
#      model constraints so): against a register's clock pin, the difference would take in that register's derated
#      latency, which is not part of the paths into the block.
# Out: lib_file rewritten; derates_report, a table of every correction.

# Paths from one input and transition, worst first, up to this many endpoints; the first that ends inside the block
# counts for each capturing clock.
set derate_path_count 200

# Clock name to the port that the view names as related_pin. A clock generated inside the block has no check arc in
# the view, and its paths are left out.
proc derate_clock_ports {} {
    set ports [dict create]
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] == 1 && [get_property [lindex $sources 0] is_port]} {
            dict set ports [get_name $clock] [get_full_name [lindex $sources 0]]
        }
    }
    if {[dict size $ports] == 0} { error "views derates: no clock has a port as its source" }
    return $ports
}
set clock_ports [derate_clock_ports]

proc derate_slacks {} {
    global derate_path_count clock_ports
    set slacks [dict create]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach side {max min} {
            foreach tr {rise fall} {
                set paths [find_timing_paths -${tr}_from $port -path_delay $side \
                    -group_path_count $derate_path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
                set inside 0
                foreach path $paths {
                    set end [get_property $path endpoint]
                    if {[get_property $end is_port]} { continue }
                    incr inside
                    set clock [get_property $path endpoint_clock]
                    if {$clock eq "" || ![dict exists $clock_ports [get_name $clock]]} { continue }
                    set key [list $name [get_name $clock] $side $tr]
                    set slack [get_property $path slack]
                    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                        dict set slacks $key $slack
                    }
                }
                if {[llength $paths] >= $derate_path_count && !$inside} {
                    error "views derates: the $derate_path_count worst $side paths from $name ($tr) all end at ports"
                }
            }
        }
    }
    return $slacks
}

set with_derates [derate_slacks]
unset_timing_derate
set without_derates [derate_slacks]

# Correction for each pin, related pin, side and transition: the slack that the derates take away.
set corrections [dict create]
dict for {key slack} $with_derates {
    lassign $key pin clock side tr
    if {![dict exists $without_derates $key]} { error "views derates: no path without derates for $key" }
    set delta [expr {[dict get $without_derates $key] - $slack}]
    dict set corrections [list $pin [dict get $clock_ports $clock] $side $tr] $delta
}
if {[dict size $corrections] == 0} { error "views derates: no path from an input into the block" }

# LIBERTY
# write_timing_model writes each check as a timing() group with related_pin, timing_type and rise_constraint and
# fall_constraint groups whose values() lines hold the constraint. Every number of such a values() line gets the
# correction of its pin, related pin, check side and transition.
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel

set pin ""
set related ""
set side ""
set tr ""
set applied [dict create]
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
        set pin $name
        set related ""
        set side ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set related ""
        set side ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*"?([a-z_]+)"?\s*;} $line -> type]} {
        if {[regexp {^(setup|recovery)_} $type]} {
            set side max
        } elseif {[regexp {^(hold|removal)_} $type]} {
            set side min
        } else {
            set side ""
        }
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> which]} {
        set tr $which
    } elseif {$side ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set key [list $pin $related $side $tr]
        if {![dict exists $corrections $key]} { error "views derates: no path explains the check $key" }
        set delta [dict get $corrections $key]
        set shifted {}
        foreach number [split $numbers ,] {
            lappend shifted [format %.5f [expr {[string trim $number] + $delta}]]
        }
        set line "$head[join $shifted {, }]$tail"
        dict set applied $key $delta
    } elseif {$side ne "" && [regexp {^\s*values\(} $line]} {
        error "views derates: a values() line of $pin that this step cannot read: [string trim $line]"
    }
    lappend out $line
}

# Every correction must have found its check.
set unused {}
dict for {key delta} $corrections {
    if {![dict exists $applied $key]} { lappend unused $key }
}
if {[llength $unused]} {
    error "views derates: [llength $unused] paths have no check in the view, first [lindex $unused 0]"
}

set channel [open $lib_file.new w]
puts -nonewline $channel [join $out \n]
close $channel
file rename -force $lib_file.new $lib_file

# REPORT
set channel [open $derates_report w]
puts $channel "# Corrections added to the view's input checks at $corner (ps): pin, related pin, check, transition"
set worst [dict create max 0 min 0]
foreach key [lsort [dict keys $applied]] {
    lassign $key pin related side tr
    set delta [dict get $applied $key]
    puts $channel [format "%-24s %-8s %-5s %-4s %7.2f" $pin $related [expr {$side eq "max" ? "setup" : "hold"}] $tr $delta]
    if {$delta > [dict get $worst $side]} { dict set worst $side $delta }
}
close $channel
puts [format "views derates: %d checks corrected, largest %.2f ps at setup and %.2f ps at hold" \
    [dict size $applied] [dict get $worst max] [dict get $worst min]]
