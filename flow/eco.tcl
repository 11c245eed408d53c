# POST-ROUTE ECO
# Threshold swaps on the routed database. A cell takes another flavour of the same cell, whose layout differs only in
# its implant, so the wires stay as they are and no routing runs. The swaps of a level are listed, each with its
# reason, in flow/LEVEL_eco.tcl as eco_swaps {instance master ...}; a level without that file passes through.
source flow/finish.tcl
read_stage routed

set eco_swaps {}
set eco_file flow/${level}_eco.tcl
if {[file exists $eco_file]} { source $eco_file }

set block [ord::get_db_block]
set db [ord::get_db]
set lines {}

proc swap_flavour {cell master_name} {
    global db
    set inst [sta::sta_to_db_inst $cell]
    set name [get_full_name $cell]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set old [$inst getMaster]
    # Same footprint and the same pins, or the wires would no longer meet them.
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco: [$master getName] has another outline than [$old getName]"
    }
    set old_pins [lsort [lmap term [$old getMTerms] {$term getName}]]
    set new_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    if {$old_pins ne $new_pins} { error "eco: [$master getName] has other pins than [$old getName]" }
    if {[regsub {_[A-Z]+$} [$old getName] {}] ne [regsub {_[A-Z]+$} [$master getName] {}]} {
        error "eco: [$master getName] is not a flavour of [$old getName]"
    }
    # Through the timer, which keeps the nets' parasitics; a swap in the database alone drops them.
    replace_cell $cell [get_lib_cells */$master_name]
    if {[[$inst getMaster] getName] ne $master_name} { error "eco: $name did not take $master_name" }
    return [$old getName]
}

# LISTED SWAPS
foreach {name master_name} $eco_swaps {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { error "eco: no instance $name" }
    set old [swap_flavour $cell $master_name]
    lappend lines [format "swap %s %s -> %s" $name $old $master_name]
}
lappend lines [format "swaps %d" [expr {[llength $eco_swaps] / 2}]]

# LEAKAGE RECOVERY
# A level that sets leakage_slack_ps in its ECO file has its leakage cut at SS, on the routed stage's extraction.
# Every LVT cell off the clock network and off the port paths with more setup slack than that takes the RVT flavour,
# and every leaf buffer of the clock tree (the tree's sink buffer, on register clock pins) the LVT one. A swap whose
# net then reads more slew than leakage_slew_ps goes back, and so do swapped cells on a path with less slack than
# leakage_margin_ps until no such path holds one.
if {[info exists leakage_slack_ps]} {
    read_spef $out/routed.spef
    set ::clock_tree_built 1
    read_functional
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    set swapped {}

    foreach clock_pin [all_registers -clock_pins] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {$master ne $clock_leaf_buffer || [dict exists $swapped [get_full_name $cell]]} continue
            dict set swapped [get_full_name $cell] [swap_flavour $cell [regsub {_SL$} $master _L]]
        }
    }
    set leaves [dict size $swapped]

    # Cells on a path from an input port or to an output port keep their flavour. The top spends the time that the
    # lane's port budgets leave, and a top built on views of a recovered lane missed flat setup at SS behind such cells.
    set port_cells {}
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -flat] [get_fanin -to [all_outputs] -flat]] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        dict set port_cells [get_full_name [$pin instance]] 1
    }
    set kept_on_ports 0

    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![string match *_L $master] || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} $master]} continue
        if {[$db findMaster [regsub {_L$} $master _R]] eq "NULL"} continue
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {![llength $outputs]} continue
        set slack ""
        foreach pin $outputs {
            if {[sta::is_clock $pin]} { set slack ""; break }
            set value [get_property $pin slack_max]
            if {$value eq "INF"} continue
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
        if {$slack eq "" || $slack <= $leakage_slack_ps} continue
        if {[dict exists $port_cells [get_full_name $cell]]} { incr kept_on_ports; continue }
        dict set swapped [get_full_name $cell] [swap_flavour $cell [regsub {_L$} $master _R]]
    }
    set picked [dict size $swapped]

    # A weaker flavour slows its net's edges: a swapped cell whose net reads more than leakage_slew_ps at any pin
    # goes back.
    set slewed 0
    foreach name [dict keys $swapped] {
        set cell [get_cells $name]
        set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        foreach pin [get_pins -quiet -of_objects $nets] {
            if {[get_property $pin slew_max] > $leakage_slew_ps} {
                swap_flavour $cell [dict get $swapped $name]
                dict unset swapped $name
                incr slewed
                break
            }
        }
    }

    set reverted 0
    while {1} {
        set back 0
        foreach path_end [find_timing_paths -path_delay max -slack_max $leakage_margin_ps -group_path_count 2000 \
                -endpoint_path_count 5] {
            foreach pin [[$path_end path] pins] {
                set cell [$pin instance]
                set name [get_full_name $cell]
                if {![dict exists $swapped $name]} continue
                swap_flavour $cell [dict get $swapped $name]
                dict unset swapped $name
                incr back
            }
        }
        if {!$back} break
        incr reverted $back
    }

    set leaf_count 0
    dict for {name old} $swapped { if {$old eq $clock_leaf_buffer} { incr leaf_count } }
    lappend lines [format "leakage: %d clock leaf buffers to LVT, %d cells to RVT over %g ps" \
        $leaves [expr {$picked - $leaves}] $leakage_slack_ps]
    lappend lines [format "leakage: %d cells on port paths, %d of them left in LVT" [dict size $port_cells] $kept_on_ports]
    lappend lines [format "leakage: %d back over %g ps of slew, %d back under %g ps of slack" \
        $slewed $leakage_slew_ps $reverted $leakage_margin_ps]
    lappend lines [format "leakage: kept %d leaf buffers and %d cells" $leaf_count [expr {[dict size $swapped] - $leaf_count}]]
    # The timer's running worst slack goes stale over thousands of swaps, so the paths are searched again.
    set setup_after ""
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$setup_after eq "" || $slack < $setup_after} { set setup_after $slack }
    }
    lappend lines [format "leakage: setup at SS %.2f -> %.2f ps" $setup_before $setup_after]
}

set channel [open $out/reports/eco.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
write_stage eco
