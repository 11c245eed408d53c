# ENDPOINT LISTS FOR THE TOP'S POST-ROUTE PATCH, ONE CORNER AND MODE A SESSION
# One corner alone, so that axi_clk's latency is that corner's (top_settings_finish.tcl, TIMING REPAIR), on the
# routed wires' own extraction (flow/extract.tcl). ECO_LIST names the list:
#   hold_func, hold_shift  at FF, every endpoint whose hold slack is under eco_hold_select_ps (more by
#                          eco_clock_leaf_hold_ps on a register on the clock slew list), as 'pin slack_ps', in
#                          reports/eco_hold_func.txt and reports/eco_hold_shift.txt;
#   setup                  at SS in mode func, the setup slack of every pin on those two lists, and of the paths
#                          launched from each clock pin on the clock slew list, in reports/eco_setup.txt
#                          ('pin slack_ps', or 'pin none' where no path is constrained), and the wide nets on the
#                          paths under eco_wide_slack_ps, in reports/eco_wide_nets.txt, and the slow buffers on the
#                          paths under eco_size_slack_ps, in reports/eco_size.txt;
#   clock_slew             at TT in mode func, the corner of sign-off's clock-pin slew limit, every register clock
#                          pin whose slew is over eco_clock_slew_select_ps, as 'pin slew_ps', in
#                          reports/eco_clock_slew.txt;
#   port_clock             at SS in mode func, the port registers' clock groups and delay chains
#                          (flow/top_eco_settings.tcl, PORT REGISTER CLOCKS), as 'late gate' and 'early pin cells',
#                          in reports/eco_port_clock.txt. It comes before the others, which make its change first.
# Each file name takes the round's tag in place of 'eco' (flow/top_eco_settings.tcl, ROUNDS), and each round reads
# its own input and extraction. The port clock list comes first, then the clock slew list. The patch session (flow/top_eco_patch.tcl) reads all four.
source flow/finish.tcl
source flow/checks.tcl
source flow/top_eco_settings.tcl
source flow/wide_split.tcl
set list $::env(ECO_LIST)
switch -- $list {
    hold_func { set corner ff; set mode func }
    hold_shift { set corner ff; set mode shift }
    setup { set corner ss; set mode func }
    clock_slew { set corner tt; set mode func }
    port_clock { set corner ss; set mode func }
    default { error "ECO_LIST is '$list', not hold_func, hold_shift, setup, clock_slew or port_clock" }
}
load_corners [list $corner]
if {[llength [sta::scenes]] != 1} { error "[llength [sta::scenes]] scenes loaded, not $corner alone" }
read_stage ${eco_tag}_swapped
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_functional
} elseif {$mode eq "shift"} {
    read_constraints shift
    # Held at the flops' enables, as in flow/hold_shift.tcl, so that the clock gates stay live.
    unset_case_analysis [get_ports $scan_enable_port]
    foreach inst [get_cells -filter "ref_name =~ SDF*"] {
        set_case_analysis 1 [get_pins [get_full_name $inst]/SE]
    }
}
if {$list eq "port_clock"} {
    read_spef $out/$eco_input.spef
} else {
    set port_clock_lines [port_clock_edit $out/reports/${eco_tag}_port_clock.txt]
    port_clock_parasitics $out/$eco_input.spef
    puts [join $port_clock_lines \n]
}

if {$list eq "port_clock"} {
    # Each clock's port registers against the mean of all its registers, before any change.
    set registers [port_clock_registers]
    if {[dict size $registers] == 0} { error "port clock list: no port registers" }
    set means [clock_register_means]
    set comments {}
    set late {}
    set late_clock [dict create]
    set early {}
    dict for {clock pins} $registers {
        set bar [expr {$eco_port_bar_fraction * [get_property [get_clocks $clock] period]}]
        set mean [dict get $means $clock]
        set worst 0.0
        foreach name $pins {
            set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {$offset > $eco_port_select * $bar} {
                set gate [clock_gate_above [get_pins $name]]
                if {$gate eq "" || [lsearch -exact $late $gate] >= 0} continue
                set roots [get_pins -of_objects [get_nets -of_objects \
                    [get_pins -of_objects [get_cells $gate] -filter "direction == output"]] -filter "direction == input"]
                set buffers {}
                if {[llength $roots] == 1 && [string match BUF* [get_property [get_cells -of_objects $roots] ref_name]] && \
                        [llength [clock_sinks_below [get_pins -of_objects [get_cells -of_objects $roots] \
                        -filter "direction == output"] buffers]] <= $eco_port_group_max} {
                    lappend late $gate
                    dict set late_clock $gate $clock
                    lappend comments [format "# %s: %s %+.1f ps late, its gate %s clocked again" $clock $name $offset $gate]
                } else {
                    lappend comments [format "# %s: %s %+.1f ps late, its gate %s left (no single root buffer, or over %d sinks)" \
                        $clock $name $offset $gate $eco_port_group_max]
                }
            } elseif {$offset < -$eco_port_select * $bar} {
                lappend early $name
            }
        }
        lappend comments [format "# %s: %d port registers, mean of all registers %.1f ps, bar %.1f ps, worst %+.1f ps" \
            $clock [llength $pins] $mean $bar $worst]
    }
    # The late groups' change moves the means; each early register then takes delay cells, one at a time, until it
    # stands within eco_port_select of the bar again, or as near as eco_port_delay_max cells bring it.
    set file $out/reports/${eco_tag}_port_clock.txt
    set channel [open $file w]
    puts $channel [join [lmap gate $late { list late $gate 0 }] \n]
    close $channel
    set edit_lines [port_clock_edit $file]
    port_clock_parasitics $out/$eco_input.spef
    # Delay cells go ahead of each group's root buffer one at a time while the clock's widest port register offset
    # narrows; the first that widens it is taken out again.
    set lines {}
    foreach gate $late {
        set clock [dict get $late_clock $gate]
        set pins [dict get $registers $clock]
        set gate_net [get_nets -of_objects [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]
        set root_in [get_pins -of_objects $gate_net -filter "direction == input"]
        set best [port_clock_spread $pins $clock]
        set first $best
        set count 0
        lassign [eco_pin_place $root_in] x y
        while {$count < $eco_port_delay_max} {
            insert_buffer -buffer_cell $eco_port_delay_cell -load_pins $root_in -location [list $x $y] \
                -buffer_name eco_port_trial_[incr ::port_trial] -net_name eco_port_trial_net_$::port_trial
            set now [port_clock_spread $pins $clock]
            if {$now < $best} {
                set best $now
                incr count
                continue
            }
            # Undone in the database: the root buffer goes back to the cell's input net.
            set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $root_in] -filter "direction == output"]]
            set inst [eco_db_inst $cell]
            set input_net [[eco_db_iterm [get_pins -of_objects $cell -filter "direction == input"]] getNet]
            set output_net [[eco_db_iterm [get_pins -of_objects $cell -filter "direction == output"]] getNet]
            set root_iterm [eco_db_iterm $root_in]
            $root_iterm disconnect
            $root_iterm connect $input_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            break
        }
        lappend lines [list late $gate $count]
        lappend comments [format "# %s: group %s, widest port register offset %.1f ps after the new leaves, %d delay cells ahead of its root, then %.1f ps" \
            $clock $gate $first $count $best]
    }
    set means [clock_register_means]
    foreach name $early {
        set pin [get_pins $name]
        set clock [get_full_name [get_property $pin clocks]]
        set bar [expr {$eco_port_bar_fraction * [get_property [get_clocks $clock] period]}]
        set mean [dict get $means $clock]
        set before [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$before >= -$eco_port_select * $bar} {
            lappend comments [format "# %s: %s %+.1f ps after the groups' change, left" $clock $name $before]
            continue
        }
        lassign [eco_pin_place $pin] x y
        set count 0
        set offset $before
        while {$offset < -$eco_port_select * $bar / 2.0 && $count < $eco_port_delay_max} {
            incr count
            insert_buffer -buffer_cell $eco_port_delay_cell -load_pins $pin -location [list $x $y] \
                -buffer_name eco_port_trial_[incr ::port_trial] -net_name eco_port_trial_net_$::port_trial
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        }
        lappend lines [list early $name $count]
        lappend comments [format "# %s: %s %+.1f ps, %d delay cells, then %+.1f ps (new nets unextracted)" \
            $clock $name $before $count $offset]
    }
    set means_after [clock_register_means]
    dict for {clock pins} $registers {
        set mean [dict get $means_after $clock]
        set worst 0.0
        set worst_name ""
        foreach name $pins {
            set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
        }
        lappend comments [format "# %s: after the change, mean %.1f ps, worst port register %s %+.1f ps (the delay cells' nets without wires)" \
            $clock $mean $worst_name $worst]
    }
    set channel [open $file w]
    puts $channel "# func at SS: port registers beyond $eco_port_select of sign-off's bar ($eco_port_bar_fraction of the period) from their clock's mean"
    puts $channel [join $comments \n]
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
    puts [join $comments \n]
    puts [join $edit_lines \n]
    puts "eco port_clock list: [llength $late] groups, [llength $lines] lines"
} elseif {$list eq "clock_slew"} {
    set lines {}
    set checked 0
    # Standard-cell registers only. A leaf in front of a lane's or an SRAM's clock pin would shift it against the
    # branch that balances it.
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[llength [get_property $pin clocks]] == 0} continue
        incr checked
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $eco_clock_slew_select_ps} { lappend lines [format "%s %.2f" [get_full_name $pin] $slew] }
    }
    if {$checked == 0} { error "clock slew list: no register clock pin with a clock" }
    set channel [open $out/reports/${eco_tag}_clock_slew.txt w]
    puts $channel "# func at TT: [llength $lines] of $checked register clock pins over $eco_clock_slew_select_ps ps of slew"
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
    puts "eco clock_slew list: [llength $lines] of $checked pins"
} elseif {$list eq "setup"} {
    set pins {}
    foreach file [list $out/reports/${eco_tag}_hold_func.txt $out/reports/${eco_tag}_hold_shift.txt] {
        if {![file exists $file]} { error "no $file: the hold lists come first" }
        foreach line [split [read [open $file]] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            lassign $line pin
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    set lines {}
    # A register on the clock slew list launches later behind its new leaf, so its launch slack is listed too.
    set leaf_file $out/reports/${eco_tag}_clock_slew.txt
    if {![file exists $leaf_file]} { error "no $leaf_file: the clock slew list comes first" }
    foreach line [split [read [open $leaf_file]] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "setup list: no clock pin $name" }
        set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            lappend lines "$name none"
        } else {
            lappend lines [format "%s %.2f" $name [get_property [lindex $paths 0] slack]]
        }
    }
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "setup list: no pin or port $name" }
        set paths [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            lappend lines "$name none"
        } else {
            lappend lines [format "%s %.2f" $name [get_property [lindex $paths 0] slack]]
        }
    }
    set channel [open $out/reports/${eco_tag}_setup.txt w]
    puts $channel "# func at SS: setup slack of the [llength $pins] endpoints on the hold lists and from the clock slew list's pins"
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
    puts "eco setup list: [llength $lines] endpoints"

    # Wide nets with a slow load on the paths under eco_wide_slack_ps, for the patch's split, in
    # reports/eco_wide_nets.txt as 'net fanout worst_slack_ps endpoints worst_load_slew_ps'.
    set wide [wide_nets_on_paths $eco_wide_fanout $eco_wide_slack_ps]
    set lines {}
    set slow 0
    dict for {name entry} $wide {
        lassign $entry fanout worst count slew
        # A net whose far loads see no more slew than a short net's is left whole: its buffers would add delay.
        if {$slew < $eco_wide_slew_ps} continue
        incr slow
        lappend lines [format "%s %d %.2f %d %.1f" $name $fanout $worst $count $slew]
    }
    set channel [open $out/reports/${eco_tag}_wide_nets.txt w]
    puts $channel "# func at SS: $slow of [dict size $wide] nets of $eco_wide_fanout loads or more on the paths of $::wide_path_count endpoints under $eco_wide_slack_ps ps of setup slack have a load pin over $eco_wide_slew_ps ps of slew (net, loads, worst slack ps, endpoints, worst load slew ps)"
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
    puts "eco wide nets: [llength $lines] nets on $::wide_path_count endpoints"

    # Setup drivers for the patch's sizing (flow/top_eco_settings.tcl, eco_size_masters), in
    # reports/eco_size.txt as 'cell master new_master worst_slack_ps output_slew_ps'. A clock net's driver is left
    # to the clock lists.
    set sized [dict create]
    set size_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $eco_size_slack_ps]
    foreach path $size_paths {
        set slack [get_property $path slack]
        if {$slack eq "" || ![string is double $slack]} { error "no slack on the setup path to [get_full_name [get_property $path endpoint]]" }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_(L|R|SL))$} $master -> drive flavour]} continue
            if {![dict exists $eco_size_masters $drive]} continue
            set net [[eco_db_iterm $pin] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $eco_size_slew_ps} continue
            set name [get_full_name $cell]
            if {[dict exists $sized $name]} {
                lassign [dict get $sized $name] from to worst out_slew
                dict set sized $name [list $from $to [expr {min($worst, $slack)}] $out_slew]
                continue
            }
            dict set sized $name [list $master [dict get $eco_size_masters $drive]_$flavour $slack $slew]
        }
    }
    set lines {}
    dict for {name entry} $sized {
        lassign $entry from to worst slew
        lappend lines [format "%s %s %s %.2f %.1f" $name $from $to $worst $slew]
    }
    set channel [open $out/reports/${eco_tag}_size.txt w]
    puts $channel "# func at SS: [llength $lines] buffers over $eco_size_slew_ps ps of output slew on the paths of [llength $size_paths] endpoints under $eco_size_slack_ps ps of setup slack (cell, master, new master, worst slack ps, output slew ps)"
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
    puts "eco setup drivers: [llength $lines] buffers on [llength $size_paths] endpoints"
} else {
    # The registers that the patch gives a clock leaf of their own are clocked later by the leaf's delay, so their
    # endpoints are taken up to that much more slack.
    set leaf_file $out/reports/${eco_tag}_clock_slew.txt
    if {![file exists $leaf_file]} { error "no $leaf_file: the clock slew list comes first" }
    set leaf_cells {}
    foreach line [split [read [open $leaf_file]] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend leaf_cells [regsub {/[^/]+$} [lindex $line 0] {}]
    }
    # A path that starts or ends at a lane's pin is listed with its slack less eco_hold_lane_margin_ps, for the
    # lanes' views, which can read it above the flat timing (flow/top_eco_settings.tcl), so that the patch gives it
    # that much more.
    set lines {}
    set lane_paths 0
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$eco_hold_select_ps + max($eco_clock_leaf_hold_ps, $eco_hold_lane_margin_ps)}]]
    foreach path $paths {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        if {$slack eq "" || ![string is double $slack]} { error "no slack on the hold path to [get_full_name $pin]" }
        set name [get_full_name $pin]
        set lane 0
        foreach end [list $pin [get_property $path startpoint]] {
            # A port has no cell.
            set end_pin [get_pins -quiet [get_full_name $end]]
            if {$end_pin eq ""} continue
            if {[get_property [get_cells -of_objects $end_pin] ref_name] eq $eco_lane_macro} { set lane 1 }
        }
        if {$lane} {
            set slack [expr {$slack - $eco_hold_lane_margin_ps}]
            if {$slack < $eco_hold_select_ps} { incr lane_paths }
        }
        if {$slack >= $eco_hold_select_ps && [regsub {/[^/]+$} $name {}] ni $leaf_cells} continue
        lappend lines [format "%s %.2f" $name $slack]
    }
    set count [llength $lines]
    set worst [scene_slack ff min]
    set channel [open $out/reports/${eco_tag}_$list.txt w]
    puts $channel "# $mode at FF: $count endpoints under $eco_hold_select_ps ps of hold slack, or under [expr {$eco_hold_select_ps + $eco_clock_leaf_hold_ps}] ps on a register with a clock leaf, worst [format %.1f $worst] ps; $lane_paths listed across a lane's pins, with their slack less $eco_hold_lane_margin_ps ps"
    if {$count} { puts $channel [join $lines \n] }
    close $channel
    puts "eco $list: $count endpoints, worst [format %.1f $worst] ps"
    if {$worst < $eco_hold_select_ps && $count == 0} { error "hold slack $worst ps, but no path listed" }
}
