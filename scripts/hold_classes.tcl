source scripts/read_design.tcl
source scripts/link_check.tcl
set where "[string toupper $corner] $mode"

# LOAD
# The lanes are leaf cells when read as their timing views, and modules when their netlists are read with the top.
set lane_cells [get_cells -quiet -filter "ref_name == spy_lane" *]
if {[llength $lane_cells] != 8} { error "[llength $lane_cells] instances of spy_lane in castres_spy, 8 expected" }
set flat [expr {![[lindex $lane_cells 0] is_leaf]}]
set load [expr {$flat ? "flat" : "top"}]
if {$flat} { check_link }

# CLASS MEMBERS
proc members {what objects} {
    if {![llength $objects]} { error "no $what in the $::load load at $::where" }
    set names {}
    foreach object $objects { dict set names [get_full_name $object] 1 }
    return $names
}

if {$flat} {
    set lockups [members "lane lockup latches" [get_cells -quiet u_lane*/scan_lockup_*]]
    set lane_scan_inputs [members "lane SI pins" [get_pins -quiet u_lane*/*/SI]]
    set classes {lane_scan other}
} else {
    set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
    set sram_inputs [members "SRAM input pins" [get_pins -quiet -of_objects $srams -filter "direction == input"]]
    set lane_pins [members "lane pins" [get_pins -quiet -of_objects $lane_cells]]
    set classes {sram lane_port axi_core scan other}
    if {$mode eq "func"} {
        if {[llength [get_clocks -quiet {axi_clk core_clk}]] != 2} { error "no axi_clk or no core_clk at $where" }
    } else {
        members "scan_clk" [get_clocks -quiet scan_clk]
        set scan_inputs [members "SI pins" [get_pins -quiet */SI]]
        set scan_inputs [dict merge $scan_inputs [members "lane scan_in pins" [get_pins -quiet u_lane*/scan_in*]]]
    }
}

# CLASS OF A PATH
# A path that fits two classes counts as an SRAM path first, then as a clock crossing or a scan stitch, and as a
# lane port last. The scan stitches thus keep the lanes' scan_in pins.
proc clock_name {clock} { expr {$clock in {"" NULL} ? "" : [get_full_name $clock]} }

proc hold_class {end} {
    set pin [$end pin]
    set start [get_property $end startpoint]
    set end_name [get_full_name $pin]
    set start_name [get_full_name $start]
    set start_cell [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
    if {$::flat} {
        if {[dict exists $::lockups $start_cell] || [dict exists $::lane_scan_inputs $end_name]} { return lane_scan }
        return other
    }
    set from_lane [dict exists $::lane_pins $start_name]
    if {[dict exists $::sram_inputs $end_name] && $start_cell ne "" && !$from_lane} { return sram }
    if {$::mode eq "func"} {
        set clocks [lsort [list [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]]]
        if {$clocks eq {axi_clk core_clk}} { return axi_core }
    } elseif {[dict exists $::scan_inputs $end_name]} {
        return scan
    }
    if {$from_lane || [dict exists $::lane_pins $end_name]} { return lane_port }
    return other
}

# ENDPOINTS
# Each endpoint keeps the worst of its paths over all path groups, and counts in that path's class. Path ends are
# read only here, since the next search frees them.
set endpoints {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0]} {
        dict set endpoints $name [list $slack [hold_class $end] $pin [get_full_name [get_property $end startpoint]]]
    }
}

set count {}
set worst {}
dict for {name entry} $endpoints {
    lassign $entry slack class
    dict incr count $class [expr {$slack < 0}]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} { dict set worst $class $entry }
}

# REPORT
set sum 0
foreach class $classes {
    if {($class eq "axi_core" && $mode ne "func") || ($class eq "scan" && $mode ne "shift")} {
        puts [format "hold_class %-4s %-9s %-9s not in this mode" $load $class $where]
        continue
    }
    if {![dict exists $worst $class]} { error "class $class has no timed endpoint in the $load load at $where" }
    lassign [dict get $worst $class] slack _ pin start
    set violators [dict get $count $class]
    incr sum $violators
    puts [format "hold_class %-4s %-9s %-9s %8.1f ps %5d under 0, worst from %s to %s" $load $class $where \
        $slack $violators $start [get_full_name $pin]]
}

# Classes against the timer
set total [sta::endpoint_violation_count min]
puts [format "hold_classes %-4s %-9s %d endpoints under 0 in the classes, %d in the timer" $load $where $sum $total]
if {$sum != $total} { error "the hold classes hold $sum violating endpoints and the timer $total at $where" }

# WORST PATHS
dict for {class entry} $worst {
    lassign $entry slack _ pin
    if {$slack >= 0} continue
    puts "\nWorst hold path of class $class ($load, $where)"
    report_checks -path_delay min -to $pin -format full_clock_expanded
}
