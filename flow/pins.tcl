source flow/open.tcl
read_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PORT ORDER
# Each edge takes its groups in the order listed, bus bits in ascending order.
set placed {}
set edge_ports {}
dict for {edge groups} $pin_edges {
    set ports {}
    foreach pattern $groups {
        set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $names]} { error "pin group $pattern on $edge matches no port" }
        foreach name $names {
            if {[dict exists $placed $name]} { error "$name is in two pin groups" }
            dict set placed $name $edge
            lappend ports $name
        }
    }
    dict set edge_ports $edge $ports
}
foreach port [get_ports *] {
    if {![dict exists $placed [get_full_name $port]]} { error "[get_full_name $port] is in no pin group" }
}

# SLOTS
# Every second track of each pin layer, or every track where an edge is crowded, along the die's edge but for a
# keep-out at each corner.
proc edge_slots {edge stride} {
    global block die pin_layers dbu pin_corner_keepout
    set keepout [expr {round($pin_corner_keepout * $dbu)}]
    set slots {}
    foreach name $pin_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid [$block findTrackGrid $layer]
        if {$edge in {west east}} {
            set positions [$grid getGridY]
            set low [expr {[$die yMin] + $keepout}]
            set high [expr {[$die yMax] - $keepout}]
        } else {
            set positions [$grid getGridX]
            set low [expr {[$die xMin] + $keepout}]
            set high [expr {[$die xMax] - $keepout}]
        }
        set index 0
        foreach position $positions {
            if {$position >= $low && $position <= $high && $index % $stride == 0} { lappend slots [list $position $name] }
            incr index
        }
    }
    return [lsort -integer -index 0 $slots]
}

# PLACEMENT
# Pins are spread evenly over the slots of their edge.
set report [open $out/reports/pins.txt w]
dict for {edge ports} $edge_ports {
    set count [llength $ports]
    set slots [edge_slots $edge 2]
    if {$count > [llength $slots]} { set slots [edge_slots $edge 1] }
    if {$count > [llength $slots]} { error "$edge edge has [llength $slots] slots for $count pins" }
    set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
    set index 0
    foreach name $ports {
        lassign [lindex $slots [expr {round($index * $step)}]] position layer
        set along [expr {double($position) / $dbu}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $along] }
            south { set location [list $along [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $pin_length / 2}]] }
        }
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
        set size [expr {$edge in {west east} ? [list $pin_length $width] : [list $width $pin_length]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
    puts $report [format "%-6s %4d pins over %4d slots, from %s to %s" $edge $count [llength $slots] [lindex $ports 0] [lindex $ports end]]
}
close $report
puts [read [open $out/reports/pins.txt]]

write_stage pins
