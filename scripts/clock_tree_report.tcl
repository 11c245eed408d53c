source scripts/read_design.tcl
set failures 0
set where "[string toupper $corner] $mode"

proc judge {name value limit {note ""}} {
    global failures where
    set limit [format %g $limit]
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%-26s %-9s %9.1f ps (at most %s) %s %s" $name $where $value $limit $verdict $note]
}

# ARRIVALS
# The late arrival of each clock's rising edge at every register's clock pin, port to pin, at this corner.
report_worst_slack -max
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\^max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
        if {$kind eq "ideal"} { error "$clock is ideal at [get_full_name $pin]" }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        dict set arrivals $clock [get_full_name $pin] $time
    }
    $paths finish
}

# INSERTION AND SKEW
# Limits are pairs of clock name and ps. Skew is the spread of the late arrivals, so the derates cancel.
foreach {kind limits} [list insertion $::env(INSERTION_LIMITS) skew $::env(SKEW_LIMITS)] {
    foreach {pattern limit} $limits {
        set clocks [lsearch -all -inline -glob [dict keys $arrivals] $pattern]
        if {![llength $clocks]} {
            puts [format "%-26s %-9s no register is clocked by %s FAIL" "${kind}_$pattern" $where $pattern]
            incr failures
            continue
        }
        foreach clock $clocks {
            set times [dict values [dict get $arrivals $clock]]
            set latest [tcl::mathfunc::max {*}$times]
            set earliest [tcl::mathfunc::min {*}$times]
            set value [expr {$kind eq "insertion" ? $latest : $latest - $earliest}]
            judge ${kind}_$clock $value $limit "over [llength $times] registers"
        }
    }
}

# CLOCK PIN SLEW
# Every pin that a clock reaches (buffers, gates, muxes and register clock pins) is held to its clock's limit. The
# limit is read back from the constraints as the tool holds them, so any form of set_max_transition -clock_path
# counts.
file mkdir $::env(WORK_DIR)
set written $::env(WORK_DIR)/constraints_${corner}_$mode.sdc
write_sdc $written
set channel [open $written]
set slew_limits {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_max_transition.*-clock_path} $line]} continue
    if {![regexp {^set_max_transition -clock_path (?:-(rise|fall) )?([0-9.]+) \[get_clocks \{(.+)\}\]$} $line -> transition value names]} {
        error "unparsed line in $written: $line"
    }
    foreach name $names {
        foreach side [expr {$transition eq "" ? {rise fall} : $transition}] { dict set slew_limits $name $side $value }
    }
}
close $channel

if {![dict size $slew_limits]} {
    puts [format "%-26s %-9s no set_max_transition -clock_path in %s, not judged here (sign-off's clocks check judges clock-pin slew at TT)" \
        clock_pin_slew $where $::env(SDC)]
} else {
    set worst {}
    foreach pin [get_pins -hierarchical *] {
        if {![$pin is_leaf]} continue
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {![dict exists $slew_limits $name]} continue
            foreach side [dict keys [dict get $slew_limits $name]] {
                set excess [expr {[get_property $pin slew_max_$side] - [dict get $slew_limits $name $side]}]
                if {![dict exists $worst $name] || $excess > [lindex [dict get $worst $name] 0]} {
                    dict set worst $name [list $excess [get_full_name $pin] $side]
                }
            }
        }
    }
    dict for {name limit} $slew_limits {
        if {![dict exists $worst $name]} {
            puts [format "%-26s %-9s no clock pin measured FAIL" clock_pin_slew_$name $where]
            incr failures
            continue
        }
        lassign [dict get $worst $name] excess pin side
        set bar [dict get $limit $side]
        judge clock_pin_slew_$name [expr {$bar + $excess}] $bar "at $pin ($side)"
    }
}

if {$failures} { error "$failures clock tree figures failed at $where" }
