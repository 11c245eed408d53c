# POST-ROUTE PATCH OF THE TOP
# On the swapped top (flow/top_eco.tcl), with the routed wires' own extraction (flow/extract.tcl):
#   PORT    the port registers' clock groups and delay chains (flow/top_eco_settings.tcl, PORT REGISTER CLOCKS);
#   CLOCK   a leaf buffer beside the register clock pins on the clock-slew list (flow/top_eco_list.tcl), one for each
#           clock net that they share, for the sinks that stand far from their leaf (the third pass: 34 pins over
#           sign-off's 60 ps at TT, the reset synchronizers at the die's north-west corner);
#   WIDE    the wide nets on the failing setup paths at SS (flow/top_eco_list.tcl) get a buffer for each group of
#           their far loads (the fourth pass: 62 endpoints of the SRAM wrappers failed by up to 68.1 ps behind the
#           chip enables of lanes 1 and 2);
#   SIZE    the slow buffers on the failing setup paths at SS (flow/top_eco_list.tcl) take the next drive (the
#           sixth pass: a string of four BUFx2 placement buffers behind op_write, 44.8 ps short after round 1);
#   SLEW    repair_design at the slow and fast corners mends the nets over the slew target (under sign-off's limit
#           by a margin), capacitance and fanout limits that a threshold swap could not (the third pass: 44 pins at
#           SS and 58 at FF over 320 ps);
#   REPEAT  a net still over the slew target after that gets a repeater halfway to its loads, or is split like a
#           wide net when it has as many loads;
#   HOLD    a chain of hold cells ahead of each endpoint on the fast corner's hold lists (flow/top_eco_list.tcl),
#           as long as the chain's delay at SS leaves the endpoint's setup slack there.
# Only the new and changed cells move when the placement is legalized. Global routing is incremental: the nets whose
# pins changed or moved are routed again and every other net keeps its guides.
#
# Both corners are loaded here for repair_design, which judges slew, capacitance and fanout and no clock latency.
# Hold and setup slack are not judged in this session: with both corners loaded axi_clk's latency mixes them
# (top_settings_finish.tcl, TIMING REPAIR), so they come from the single-corner lists.
source flow/finish.tcl
source flow/checks.tcl
source flow/top_eco_settings.tcl
source flow/wide_split.tcl
load_corners {ss ff}
read_stage ${eco_tag}_swapped
set ::clock_tree_built 1
read_functional
set_layers
set_wire_rc -clock -layer $clock_wire_layer
# Once for each scene: read once, the extraction annotated the slow scene alone, and the fast one had no wires (the
# fifth pass's second round: 7 pins over the slew limit at FF in this session, 25 in a session of its own).
foreach scene {ss ff} { read_spef -corner $scene $out/$eco_input.spef }
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $thread_count

# Each signal net's pins, with their cells' masters, places and orientations: a net whose entry changes is routed
# again.
proc net_pins {} {
    global block
    set result [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set result [$net getName] [lsort $items]
    }
    return $result
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# PORT REGISTER CLOCKS
# The port clock list's change (flow/top_eco_settings.tcl, PORT REGISTER CLOCKS), as every list made it. The new
# nets stay without parasitics here, as the patch's other new nets do: no slack is judged in this session, and the
# placement estimate would take the place of the extraction for every net in repair_design and the repeater step.
set port_clock_lines [port_clock_edit $out/reports/${eco_tag}_port_clock.txt]

# LISTS
proc read_list {file} {
    if {![file exists $file]} { error "no $file" }
    set result [dict create]
    foreach line [split [read [open $file]] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2} { error "$file: unparsed line '$line'" }
        lassign $line pin slack
        if {$slack ne "none" && ![string is double -strict $slack]} { error "$file: unparsed slack in '$line'" }
        if {![dict exists $result $pin] || ($slack ne "none" && $slack < [dict get $result $pin])} {
            dict set result $pin $slack
        }
    }
    return $result
}

# CLOCK LEAVES
# The listed clock pins are grouped by the net that clocks them, and each group gets a leaf buffer at its pins'
# centre, so that the long wire ends on one buffer input and the pins see the buffer's slew. The buffer adds its
# delay to those registers' clock, which the hold chains below allow for (eco_clock_leaf_hold_ps).
set clock_groups [dict create]
set launch_slack [read_list $out/reports/${eco_tag}_setup.txt]
set clock_skipped 0
dict for {name slew} [read_list $out/reports/${eco_tag}_clock_slew.txt] {
    if {![dict exists $launch_slack $name]} { error "no launch slack for $name" }
    set slack [dict get $launch_slack $name]
    if {$slack ne "none" && $slack < $eco_clock_leaf_setup_keep_ps} {
        incr clock_skipped
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "clock leaves: no pin $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "clock leaves: $name has no net" }
    dict lappend clock_groups [get_full_name $net] $pin
}
set clock_leaves 0
set clock_leaf_insts {}
set clock_leaf_lines {}
dict for {net_name pins} $clock_groups {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst eq "NULL"} { error "clock leaves: no instance for [get_full_name $pin]" }
        lappend clock_leaf_insts [get_full_name [get_cells -of_objects $pin]]
        set box [[$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {$xs / [llength $pins]}]
    set y [expr {$ys / [llength $pins]}]
    incr clock_leaves
    insert_buffer -buffer_cell $eco_clock_leaf_cell -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_leaf_$clock_leaves -net_name eco_clock_leaf_net_$clock_leaves
    foreach net [$block getNets] {
        if {[string match eco_clock_leaf_net_$clock_leaves* [$net getName]]} { $net setSigType CLOCK }
    }
    lappend clock_leaf_lines [format "clock_leaf %s pins %d at %.1f %.1f" $net_name [llength $pins] $x $y]
}

# WIDE NETS
# Each listed net (flow/top_eco_list.tcl, at SS) is split: its loads go in groups of eco_wide_group_loads by place,
# each group behind a buffer at its loads' centre, so that each routed net is short and light.
set wide_file $out/reports/${eco_tag}_wide_nets.txt
if {![file exists $wide_file]} { error "no $wide_file: the setup list comes first" }
set split_nets 0
set split_cells 0
set split_lines {}
foreach line [split [read [open $wide_file]] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5} { error "$wide_file: unparsed line '$line'" }
    lassign $line net_name fanout worst count slew
    if {![string is double -strict $worst] || ![string is double -strict $slew]} { error "$wide_file: unparsed line '$line'" }
    lassign [split_wide_net $net_name $eco_wide_group_loads $eco_wide_min_loads $eco_wide_cell $eco_wide_row_um eco_split] \
        buffers kept
    if {$buffers} { incr split_nets }
    incr split_cells $buffers
    lappend split_lines [format "wide_net %s loads %d slack_ss %.1f load_slew_ss %.1f buffers %d loads_left_on_driver %d" \
        $net_name $fanout $worst $slew $buffers $kept]
}

# SETUP DRIVERS
# Each listed buffer (flow/top_eco_list.tcl, at SS) takes its new master in place; legalization moves it where the
# wider cell no longer fits, and its nets are routed again.
set size_file $out/reports/${eco_tag}_size.txt
if {![file exists $size_file]} { error "no $size_file: the setup list comes first" }
set size_lines {}
foreach line [split [read [open $size_file]] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5} { error "$size_file: unparsed line '$line'" }
    lassign $line name from to worst slew
    if {![string is double -strict $worst] || ![string is double -strict $slew]} { error "$size_file: unparsed line '$line'" }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "setup drivers: no instance $name" }
    if {[[$inst getMaster] getName] ne $from} { error "setup drivers: $name is [[$inst getMaster] getName], not $from" }
    set master [$db findMaster $to]
    if {$master eq "NULL"} { error "setup drivers: no master $to" }
    if {![$inst swapMaster $master]} { error "setup drivers: swapMaster failed on $name" }
    lappend size_lines [format "size %s %s to %s slack_ss %.1f slew_ss %.1f" $name $from $to $worst $slew]
}

# SLEW
# The test controls are freed here, since no repair buffers a net that case analysis holds, and sign-off judges
# their nets' slew too (the fourth pass: the scan enable port's own net, 1,126 ps at SS). The repair and the
# repeaters aim at eco_slew_target_ps, under sign-off's limit by the margin that this patch's own routes take
# (flow/top_eco_settings.tcl); the count before is at the libraries' own limit.
foreach port $test_controls { unset_case_analysis [get_ports $port] }
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set slew_before [regexp -all -line {\(VIOLATED\)} $text]
set_max_transition $eco_slew_target_ps [current_design]
tee -variable text -quiet {report_check_types -max_slew -violators}
set slew_target_before [regexp -all -line {\(VIOLATED\)} $text]
repair_design

# REPEATERS
# Each signal net with a pin still over the target after repair_design (on the extraction, for a net that the
# repair left alone) gets a repeater halfway between its driver and its loads' centre, driving every load
# (flow/top_eco_settings.tcl, eco_slew_repeater_cell); a net of eco_wide_fanout loads or more is split as the wide
# nets are, since one repeater would drive the same long load (the fifth pass's second round: two placement
# buffers' nets of 113 and 119 loads, up to 337.2 ps at FF after it). A net driven by a port is left to the port's
# buffer, and a clock net to the clock leaves.
set repeater_nets [slew_violator_nets]
proc pin_place {pin} {
    global block dbu
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} { error "no instance for [get_full_name $pin]" }
    set iterm [$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]]
    if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the database" }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set repeaters 0
set repeater_lines {}
foreach name $repeater_nets {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] == 0} continue
    if {[llength [get_property $drivers clocks]] > 0 || [get_property $drivers is_clock]} continue
    if {[llength $loads] >= $eco_wide_fanout} {
        lassign [split_wide_net $name $eco_wide_group_loads $eco_wide_min_loads $eco_wide_cell $eco_wide_row_um \
            eco_slew_split] buffers kept
        if {$buffers} { incr split_nets }
        incr split_cells $buffers
        lappend split_lines [format "slew_split %s loads %d buffers %d loads_left_on_driver %d" $name \
            [llength $loads] $buffers $kept]
        continue
    }
    lassign [pin_place $drivers] driver_x driver_y
    set xs 0.0
    set ys 0.0
    foreach load $loads {
        lassign [pin_place $load] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set x [expr {($driver_x + $xs / [llength $loads]) / 2.0}]
    set y [expr {($driver_y + $ys / [llength $loads]) / 2.0}]
    incr repeaters
    insert_buffer -buffer_cell $eco_slew_repeater_cell -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew_repeater_$repeaters -net_name eco_slew_repeater_net_$repeaters
    lappend repeater_lines [format "slew_repeater %s loads %d at %.1f %.1f" $name [llength $loads] $x $y]
}
tee -variable text -quiet {report_check_types -max_slew -violators}
set slew_after [regexp -all -line {\(VIOLATED\)} $text]
foreach port $test_controls { set_case_analysis 0 [get_ports $port] }

# HOLD
set hold [dict merge [read_list $out/reports/${eco_tag}_hold_shift.txt] {}]
dict for {pin slack} [read_list $out/reports/${eco_tag}_hold_func.txt] {
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} { dict set hold $pin $slack }
}
set setup [read_list $out/reports/${eco_tag}_setup.txt]

# The LVT two-drive buffer: its Liberty delay at 1.4 to 2.9 fF and 5 to 10 ps of input slew is 11 to 14 ps at FF
# and 19 to 25 ps at SS; one cell is credited 10 ps at FF and charged 24 ps at SS, and must leave 5 ps of setup.
set eco_hold_fast_cell BUFx2_ASAP7_75t_L
set eco_hold_fast_ff_ps 10
set eco_hold_fast_ss_ps 24
set eco_hold_fast_setup_keep_ps 5
set hold_lines {}
set hold_cells 0
set hold_short 0
set serial 0
dict for {name slack} $hold {
    if {![dict exists $setup $name]} { error "no setup slack for $name" }
    set setup_slack [dict get $setup $name]
    set target $eco_hold_target_ps
    if {[regsub {/[^/]+$} $name {}] in $clock_leaf_insts} {
        set target [expr {$target + $eco_clock_leaf_hold_ps}]
    } elseif {$slack >= $eco_hold_select_ps} {
        continue
    }
    set need [expr {int(ceil(($target - $slack) / double($eco_hold_cell_ff_ps)))}]
    set need [expr {min($need, $eco_hold_max_cells)}]
    if {$setup_slack eq "none"} {
        set room $need
    } else {
        set room [expr {int(floor(($setup_slack - $eco_setup_keep_ps) / double($eco_hold_cell_ss_ps)))}]
    }
    set count [expr {max(0, min($need, $room))}]
    # An endpoint whose setup room takes no hold cell of the usual kind gets one LVT cell where that alone covers
    # the miss (the fifth pass: u_ospy3's SRAM write enable, -6.4 ps at FF with 32.3 ps of setup slack at SS).
    set cell $eco_hold_cell
    if {$count == 0 && $slack < 0 && $setup_slack ne "none" && $slack + $eco_hold_fast_ff_ps >= 0 && \
            $setup_slack - $eco_hold_fast_setup_keep_ps >= $eco_hold_fast_ss_ps} {
        set count 1
        set cell $eco_hold_fast_cell
    }
    set pin [get_pins -quiet $name]
    set port 0
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        set port 1
    }
    if {$pin eq ""} { error "hold: no pin or port $name" }
    # A cell's pin takes its chain beside the cell; an output port's, beside the port's own pin.
    if {$port} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
        # The pin's own place, since a macro's origin can stand 100 um from its pin.
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst eq "NULL"} { error "hold: no instance for $name" }
        set iterm [$inst findITerm [regsub {^.*/} $name {}]]
        if {$iterm eq "NULL"} { error "hold: no pin $name in the database" }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    for {set i 0} {$i < $count} {incr i} {
        incr serial
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
            -buffer_name eco_hold_$serial -net_name eco_hold_net_$serial
    }
    incr hold_cells $count
    if {$count < $need} { incr hold_short }
    lappend hold_lines [format "hold %s ff_slack %.1f ss_setup %s cells %d of %d %s" $name $slack $setup_slack $count $need $cell]
}

# LEGALIZATION
# The cells that were there before and kept their master are locked, so that only new and changed cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES
# Global routing is incremental: the nets whose pins changed or moved are routed again, and every other net keeps
# its guides. The detailed router then routes every net on those guides, not only the changed ones. In the trial
# of a detailed route on the changed nets alone (the third pass), the router met 4,197 violations after its first
# iteration, 859 in its second, and then stopped with DRT-1231 on north_status[253]$_DFF_P_/SE: a pin on a net
# that the patch had not touched, 15.3 um from the nearest new or moved cell (scratch legalization of the same
# patch). That pin had an access point when the whole top was routed, and a pin-access check before the trial's
# route found every pin accessible. The likeliest cause, not traced in the router's source: in an incremental run
# the router works out access for the pins of the nets that it routes, and when it rips up an untouched neighbour
# to clear a violation, that net's pins have none. With every net's wires taken off, every pin takes part from the
# start, as in the stage that routed the top, and the guides keep the routes close to that stage's.
set pins_after [net_pins]
set rerouted 0
dict for {name items} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} continue
    incr rerouted
}
set removed 0
dict for {name items} $pins_before {
    if {![dict exists $pins_after $name]} { incr removed }
}
global_route -end_incremental -congestion_report_file $out/reports/congestion_${eco_tag}.rpt
global_connect
# The wires go after the global router has ended, so that the untouched nets keep their guides.
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}

# DETAILED ROUTE
set drc_report $out/reports/${eco_tag}_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $out/logs/${eco_tag}_maze.log -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
set antenna_nets [check_antennas -report_file $out/reports/antennas_${eco_tag}.txt]
check_supplies

set new_cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
set lines [list \
    "limit_violations_before $slew_before (slew, capacitance and fanout at the libraries' limits)" \
    "slew_over_target_before $slew_target_before (pins over $eco_slew_target_ps ps)" \
    "slew_over_target_after  $slew_after (the new nets without wires)" \
    "hold_endpoints     [dict size $hold]" \
    "hold_cells         $hold_cells ($hold_short endpoints short of the target, setup bound)" \
    "new_cells          $new_cells" \
    "port_clock_changes [llength $port_clock_lines]" \
    "clock_leaves       $clock_leaves ($clock_skipped listed pins left, short of launch slack)" \
    "wide_nets_split    $split_nets, with $split_cells buffers (setup list and slew target)" \
    "buffers_sized      [llength $size_lines] (setup drivers)" \
    "nets_changed       $rerouted ($removed removed), routed again globally" \
    "nets_unwired       $unwired, all routed again in detail on their guides" \
    "slew_repeaters     $repeaters" \
    "router_violations  $violations" \
    "antenna_nets       $antenna_nets"]
set channel [open $out/reports/${eco_tag}.txt w]
puts $channel [join [concat $lines $port_clock_lines $clock_leaf_lines $split_lines $size_lines $repeater_lines $hold_lines] \n]
close $channel
puts [join $lines \n]
write_stage $eco_tag
if {$violations} { error "the patch's detailed route left $violations violations" }
