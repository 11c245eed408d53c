# WIDE NET SPLIT
# Shared by the global-route stage (flow/route_global.tcl, where the level's settings ask for it) and the top's
# post-route patch (flow/top_eco_patch.tcl). A wide net's loads are taken in rows of row_um and along each row, in
# serpentine order, and go in groups of group_loads, each behind a buffer at its loads' centre, so that each routed
# net is short and light; a last group under min_loads stays on the driver. Returns {buffers loads_kept}.

# The centre of a pin or port, in micrometres.
proc wide_pin_centre {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst eq "NULL"} { error "no instance for $name" }
        set iterm [$inst findITerm [regsub {^.*/} $name {}]]
        if {$iterm eq "NULL"} { error "no pin $name in the database" }
        set box [$iterm getBBox]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "no pin or port $name" }
        set box [[lindex [$bterm getBPins] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A point clear of every macro (its outline and 1 um more) and inside the core, in micrometres. insert_buffer moves
# a buffer placed over a macro itself, and in the global-route stage of the fifth pass's trial that move crashed
# the detailed placer's code (SIGFPE in pointOffMacro), which had not been set up in that session.
proc wide_clear_point {x y} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / $dbu + 1.0), [$core xMax] / $dbu - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / $dbu + 1.0), [$core yMax] / $dbu - 1.0)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $dbu - 1.0}]
        set x1 [expr {[$box xMax] / $dbu + 1.0}]
        set y0 [expr {[$box yMin] / $dbu - 1.0}]
        set y1 [expr {[$box yMax] / $dbu + 1.0}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        # The nearest edge of the four.
        set moves [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
        lassign [lindex $moves 0] distance x y
    }
    return [list $x $y]
}

set ::wide_split_count 0
proc split_wide_net {net_name group_loads min_loads cell row_um prefix} {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} { error "wide nets: no net $net_name" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] + [llength [get_ports -quiet -of_objects $net -filter "direction == input"]] != 1} {
        error "wide nets: $net_name has no single driver"
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lassign [wide_pin_centre [get_full_name $load]] x y
        set row [expr {int(floor($y / $row_um))}]
        # Serpentine order: every other row runs from east to west, so that a group that spans two rows stays
        # together.
        set key [expr {$row % 2 ? -$x : $x}]
        lappend loads [list $row $key $load $x $y]
    }
    set loads [lsort -integer -index 0 [lsort -real -index 1 $loads]]
    set buffers 0
    set kept 0
    for {set first 0} {$first < [llength $loads]} {incr first $group_loads} {
        set members [lrange $loads $first [expr {$first + $group_loads - 1}]]
        if {[llength $members] < $min_loads} {
            incr kept [llength $members]
            continue
        }
        set pins {}
        set xs 0.0
        set ys 0.0
        foreach member $members {
            lassign $member row key load x y
            lappend pins $load
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        incr ::wide_split_count
        incr buffers
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [wide_clear_point [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]] \
            -buffer_name ${prefix}_$::wide_split_count -net_name ${prefix}_net_$::wide_split_count
    }
    return [list $buffers $kept]
}

# The nets of fanout loads or more on the setup paths under slack_ps at the current scene, as a dict of name to
# {fanout worst_slack endpoints worst_load_slew}; ::wide_path_count is the number of endpoints under slack_ps.
proc wide_nets_on_paths {fanout_min slack_ps} {
    set wide [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_ps]
    set ::wide_path_count [llength $paths]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "" || ![string is double $slack]} { error "no slack on the setup path to [get_full_name [get_property $path endpoint]]" }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set fanout [llength $loads]
            if {$fanout < $fanout_min} continue
            set name [get_full_name $net]
            if {[dict exists $wide $name]} {
                lassign [dict get $wide $name] fanout worst count slew
                dict set wide $name [list $fanout [expr {min($worst, $slack)}] [incr count] $slew]
                continue
            }
            set slew 0.0
            foreach load $loads {
                set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
            }
            dict set wide $name [list $fanout $slack 1 $slew]
        }
    }
    return $wide
}
