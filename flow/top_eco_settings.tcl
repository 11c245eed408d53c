# POST-ROUTE PATCH OF THE TOP: SETTINGS
# Read by flow/top_eco.tcl, flow/top_eco_list.tcl and flow/top_eco_patch.tcl only (flow/top.mk, POST-ROUTE STAGES).

# The nets of the pins over the slew limit, each named once (the threshold swaps and the patch's repeaters).
proc slew_violator_nets {} {
    tee -variable text -quiet {report_check_types -max_slew -violators}
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[lsearch -exact $nets [get_full_name $net]] < 0} { lappend nets [get_full_name $net] }
    }
    return $nets
}

# ROUNDS
# The swaps, lists and patch run three times. The first round reads the routed database and writes eco1.odb, the
# second reads that with its own extraction and writes eco2.odb, the third reads eco2.odb and writes eco3.odb, each
# with its lists and reports under its tag. The third round is there for what the second's own routes made: on the
# fifth pass its sign-off failed on 29 / 12 / 50 pins over the slew limit at SS / TT / FF (four nets, two of them
# 113 and 119 loads wide, read under the limit on the first round's extraction) and on axi_clk's write capture
# stage, 97.7 ps after the mean at SS behind three delay cells chosen on unwired nets. Every round takes every
# signal net's wires off before the detailed route (flow/top_eco_patch.tcl, WIRES). On the fifth pass one round left hold missed on 2
# endpoints and 42 pins over the slew limit at SS. A second round that took off only its 45 changed nets' wires
# stopped on DRT-1231 at a scan enable pin of an untouched net, as the third pass's trial did, and a route of every
# net after that in the same session ended with 447 violations (425 of them M1 and M2 spacing along the spine), where
# the first round's route of every net, in a session of its own, ended with none.
# A fourth round is the threshold swaps alone (flow/top_eco.tcl) on the third round's routed wires, with no list,
# patch or route, for the setup that the third round's own routes took: on the fifth pass that round's slew repair
# put a BUFx2 repeater, chosen on a new net without wires, on a net of 33.5 fF, and the path from the readback's
# op_wdata[15] into lane 6's input spy missed setup by 6.5 ps at SS.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $eco_round {
    1 { set eco_input routed; set eco_tag eco1 }
    2 { set eco_input eco1; set eco_tag eco2 }
    3 { set eco_input eco2; set eco_tag eco3 }
    4 { set eco_input eco3; set eco_tag eco4 }
    default { error "ECO_ROUND is '$eco_round', not 1, 2, 3 or 4" }
}

# Endpoints whose hold slack at the fast corner is under the first figure are patched, each up to the second.
# Sign-off's hold uncertainty (8 ps) is already in the slack; the target's margin covers the new cells' own wires,
# which are extracted only afterwards. Patching every endpoint under the target itself would have taken 520 of
# them (the third pass), most of which pass, and routed 500 more nets for no miss. The first figure was 2 ps until
# the fifth pass's second round, which left hold at FF at +1.8 ps in the flow and sign-off and -1.4 ps flat; 4 ps
# leaves more room for such differences, and lists 5 endpoints on that round's database where 2 ps lists one.
set eco_hold_select_ps 4
set eco_hold_target_ps 10
# A hold path that starts or ends at a lane's pin is judged on the lane's view, whose input checks are scalars timed
# at an ideal slew on the lane's clock and data pins, and whose clock-to-output arcs start from an ideal clock edge;
# flat, the same path can read less. The views carry the lane constraints' derates in their input checks
# (flow/views_derates.tcl). Such a path is taken as eco_hold_lane_margin_ps worse than the views read it, so that
# with the target's 10 ps a path that the views read up to the margin above the flat timing still meets hold flat.
# 14 ps is the widest gap seen on views without the derates (12.0 ps at FF on lane 1's rec_ready, of which 9.9 ps
# were the derates and 3.6 ps the clock pin's slew; record lane_view_hold) with 2 ps to spare.
set eco_lane_macro spy_lane
set eco_hold_lane_margin_ps 14
# Each hold cell is the RVT two-drive buffer. Its Liberty delay at light load (1.4 to 5.8 fF, 5 to 20 ps input
# slew) is 13 to 21 ps at FF and 24 to 42 ps at SS: the patch credits the smaller figure at FF and charges a larger
# one than the table's at SS, for the wire.
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_cell_ff_ps 13
set eco_hold_cell_ss_ps 40
set eco_hold_max_cells 12
# Setup slack at SS (functional mode) that a hold chain must leave on its endpoint.
set eco_setup_keep_ps 15

# Register clock pins over this slew at TT get a leaf buffer of their own (sign-off's limit is 60 ps at TT), of
# the tree's middle size, unless the paths that they launch have less setup slack at SS than the last figure. Its
# delay at FF, which the hold chains allow for on those registers, is taken as 20 ps.
set eco_clock_slew_select_ps 56
set eco_clock_leaf_cell BUFx8_ASAP7_75t_L
set eco_clock_leaf_hold_ps 20
set eco_clock_leaf_setup_keep_ps 40

# Wide nets: a net of at least eco_wide_fanout loads on a path whose setup slack at SS (mode func) is under
# eco_wide_slack_ps, with a load pin over eco_wide_slew_ps of slew there, is split by the patch: its loads, taken in
# rows of eco_wide_row_um and along each row, go in groups of eco_wide_group_loads, each behind a buffer at its
# loads' centre; a last group under eco_wide_min_loads stays on the driver. The fourth pass's routed extraction
# failed setup by 68.1 ps on 62 endpoints behind three such nets (lane 1's ispy_ce on one BUFx24 with 152 loads,
# lane 2's ospy_ce on two buffers with 77 and 97). Their loads stand within an 11 um square of the driver, but the
# routed nets, beside the SRAMs' crowded pin edges, gave up to 130 ps of wire delay and 404 ps of slew at the far
# loads (against 47 ps at the driver).
set eco_wide_fanout 24
set eco_wide_slack_ps 15
set eco_wide_slew_ps 150
set eco_wide_row_um 4.32
set eco_wide_group_loads 16
set eco_wide_min_loads 4
set eco_wide_cell BUFx6f_ASAP7_75t_L

# Setup drivers: a buffer on a path whose setup slack at SS (mode func) is under eco_size_slack_ps, with over
# eco_size_slew_ps of slew at its output, takes the next drive of its kind and its own threshold flavour in the
# patch (eco_size_masters, from one drive to the next); its place, nets and every other cell stay. The sixth pass's
# first round left three endpoints failing by up to 44.8 ps at SS (op_write into input spies 6 and 7 and output
# spy 6), all behind one string of four BUFx2 placement buffers driving 14 to 37 fF at 69 to 162 ps of slew, every
# one already SLVT, so that the threshold swaps had nothing left to take.
set eco_size_slack_ps 15
set eco_size_slew_ps 60
set eco_size_masters {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f}

# A net whose pins are still over the slew limit on the extraction after the patch's repair_design gets a repeater
# of this cell halfway between its driver and its loads' centre, driving every load. repair_design sizes and
# buffers on estimated wires, so it saw no violation on the fifth pass's 16 such nets at SS: two or three loads
# behind weak drivers (BUFx2 placement buffers, SDFHx2 outputs, a NAND2x1) on routed wires far longer than their
# estimate, up to 472 ps of slew.
set eco_slew_repeater_cell BUFx6f_ASAP7_75t_L
# The slew that the patch's repair and repeaters aim at: sign-off's limit is 320 ps, and the nets that the patch
# routes again can read more after their new routes than on the extraction that it judged them on (the fifth
# pass's second round: four nets that read under 320 ps there, up to 337.2 ps at FF after it, about 5% over).
# The target is 15% under the limit.
set eco_slew_target_ps 272

# PORT REGISTER CLOCKS
# Sign-off's clocks check holds each register on the paths of the ports that are timed against a clock's mean
# arrival (constraints/castres_spy.func.sdc, at_mean_arrival) within 5% of that clock's period of the mean of all
# the clock's registers, at every corner. On the fifth pass, at SS: axi_clk's write capture stage (acc_wdata,
# acc_addr and acc_wstrb, 50 registers behind one clock gate) stood 132.7 ps after the mean (bar 89.1 ps), since the
# gate stands at y 561 um between its registers' two clusters (y 420 and 703 um) and the tree builder's branches to
# them ran 70 um east and back (three buffers and two long-wire repeaters in series, then the first round's leaves);
# core_clk's tc_irq, at the die's north-west corner on a repeater of its own, stood 121.4 ps before the mean (bar
# 44.55 ps), and the divider's phase register about 72 ps before it.
# The port_clock list (flow/top_eco_list.tcl, at SS) names, for each port register beyond eco_port_select of the bar:
#   late   the clock gate above it, whose whole group is clocked again from the gate's own root buffer, by one leaf
#          buffer at the centre of each cluster of its registers (within eco_port_cluster_um), with the old branch
#          buffers removed, and as many eco_port_delay_cell ahead of the root buffer as centre the clock's port
#          registers on its mean (the fifth pass: the group alone then brought axi_clk's mean 49 ps earlier, and the
#          read data registers to 88 ps after it, against the bar of 89.1 ps);
#   early  a chain of eco_port_delay_cell on its clock pin, as many as bring it to the mean after the late groups'
#          change, at most eco_port_delay_max.
# Every later list and the patch make the same change (port_clock_edit). The lists then read the extraction and the
# placement estimate of the new nets over it (port_clock_parasitics). On the fifth pass's run they read the new nets
# without wires instead, which put the re-clocked group about 37 ps early and took three delay cells too many.
set eco_port_clock_ports {tc_arm tc_crossing_zero tc_irq axi_phase s_axi_*}
set eco_port_bar_fraction 0.05
set eco_port_select 0.6
set eco_port_group_max 128
set eco_port_cluster_um 40
set eco_port_leaf_cell BUFx12f_ASAP7_75t_SL
set eco_port_delay_cell BUFx2_ASAP7_75t_L
set eco_port_delay_max 8

proc eco_db_inst {cell} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL"} { error "no instance [get_full_name $cell] in the database" }
    return $inst
}
proc eco_db_iterm {pin} {
    set inst [eco_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]]
    if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the database" }
    return $iterm
}
proc eco_pin_place {pin} {
    set box [[eco_db_iterm $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Standard-cell flip-flops' clock pins on the paths of eco_port_clock_ports, as a dict clock -> pins.
proc port_clock_registers {} {
    global eco_port_clock_ports
    set inputs [get_ports -quiet $eco_port_clock_ports -filter "direction == input"]
    set outputs [get_ports -quiet $eco_port_clock_ports -filter "direction == output"]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} { error "port clocks: no ports for '$eco_port_clock_ports'" }
    set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
        [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
    set result [dict create]
    foreach cell $cells {
        if {![regexp {^S?DFF|^SDF} [get_property $cell ref_name]]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} continue
            dict set result [get_full_name $clocks] [get_full_name $pin] 1
        }
    }
    return [dict map {clock pins} $result { dict keys $pins }]
}

# The mean late arrival (ps) of each clock over its standard-cell registers, as a dict clock -> mean.
proc clock_register_means {} {
    set sums [dict create]
    set counts [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        dict incr counts [get_full_name $clocks]
        dict set sums [get_full_name $clocks] [expr {[dict exists $sums [get_full_name $clocks]] ? \
            [dict get $sums [get_full_name $clocks]] + $arrival : $arrival}]
    }
    return [dict map {clock sum} $sums { expr {$sum / [dict get $counts $clock]} }]
}

# The first cell above a clock pin that is no buffer (a clock gate, the root), or "" if the pin has no one driver.
proc clock_gate_above {pin} {
    set current $pin
    for {set i 0} {$i < 64} {incr i} {
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} { return "" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return "" }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} { return [get_full_name $cell] }
        set current [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "clock_gate_above: no gate within 64 buffers of [get_full_name $pin]"
}

# The pins below a driver through buffers (the buffers are appended to the named list).
proc clock_sinks_below {driver buffers_name} {
    upvar $buffers_name buffers
    set sinks {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend buffers [get_full_name $cell]
            set sinks [concat $sinks [clock_sinks_below [get_pins -of_objects $cell -filter "direction == output"] buffers]]
        } else {
            lappend sinks [get_full_name $load]
        }
    }
    return $sinks
}

# The widest offset (ps) of a clock's port registers from the mean of all its registers.
proc port_clock_spread {pins clock} {
    set mean [dict get [clock_register_means] $clock]
    set worst 0.0
    foreach name $pins {
        set offset [expr {abs([get_property [get_pins $name] arrival_max_rise] - $mean)}]
        if {$offset > $worst} { set worst $offset }
    }
    return $worst
}

# The delay cells that an earlier round put ahead of a gate's root buffer (eco_port_trunk_*) are taken out, the gate
# driving the root buffer again, so that each round chooses the group's count afresh on its own extraction (the
# fifth pass's second round chose three on new nets timed without wires; sign-off then read acc_addr[13] 97.7 ps
# after axi_clk's mean at SS, against the bar of 89.1 ps). Returns the number of cells taken out.
proc port_clock_strip_trunk {gate} {
    set block [ord::get_db_block]
    set gate_out [eco_db_iterm [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]
    set gate_net [$gate_out getNet]
    set stripped 0
    while {1} {
        set loads {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match eco_port_trunk_* [$inst getName]]} break
        set output_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
        }
        if {$output_net eq "NULL"} { error "port clocks: [$inst getName] drives no net" }
        set moved {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} { lappend moved $iterm }
        }
        odb::dbInst_destroy $inst
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $gate_net
        }
        if {[llength [$output_net getITerms]] || [llength [$output_net getBTerms]]} {
            error "port clocks: [$output_net getName] still has pins after its delay cell went"
        }
        odb::dbNet_destroy $output_net
        incr stripped
    }
    return $stripped
}

# The change that the port_clock list names, made alike in every session that reads it. Returns report lines. The
# cells and nets that it makes carry the round's number, so that a later round's names are new.
proc port_clock_edit {list_file} {
    global eco_port_leaf_cell eco_port_delay_cell eco_port_cluster_um eco_port_group_max eco_round
    if {![file exists $list_file]} { error "no $list_file: the port clock list comes first" }
    set block [ord::get_db_block]
    set lines {}
    set serial 0
    foreach line [split [read [open $list_file]] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line kind name count
        if {$kind eq "late"} {
            set gate [get_cells -quiet $name]
            if {$gate eq ""} { error "port clocks: no gate $name" }
            set stripped [port_clock_strip_trunk $name]
            set gate_out [get_pins -of_objects $gate -filter "direction == output"]
            set roots [get_pins -of_objects [get_nets -of_objects $gate_out] -filter "direction == input"]
            if {[llength $roots] != 1 || ![string match BUF* [get_property [get_cells -of_objects $roots] ref_name]]} {
                error "port clocks: gate $name drives no single root buffer"
            }
            set root [get_cells -of_objects $roots]
            set root_out [get_pins -of_objects $root -filter "direction == output"]
            set buffers {}
            set sinks [clock_sinks_below $root_out buffers]
            if {[llength $sinks] > $eco_port_group_max} { error "port clocks: gate $name has [llength $sinks] sinks" }
            # The root buffer drives a new net; the old branch's buffers and nets go.
            set old_nets [list [get_full_name [get_nets -of_objects $root_out]]]
            foreach buffer $buffers {
                lappend old_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]]
            }
            incr serial
            set trunk [odb::dbNet_create $block eco_port_trunk_net_${eco_round}_$serial]
            $trunk setSigType CLOCK
            set root_iterm [eco_db_iterm $root_out]
            $root_iterm disconnect
            $root_iterm connect $trunk
            set places [dict create]
            foreach sink $sinks {
                set pin [get_pins $sink]
                dict set places $sink [eco_pin_place $pin]
                set iterm [eco_db_iterm $pin]
                $iterm disconnect
                $iterm connect $trunk
            }
            foreach buffer $buffers { odb::dbInst_destroy [$block findInst [string map {[ \\[ ] \\]} $buffer]] }
            foreach net_name $old_nets {
                set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
                if {$net eq "NULL"} continue
                if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "port clocks: $net_name still has pins" }
                odb::dbNet_destroy $net
            }
            # Clusters: each sink joins the first cluster whose centre is within eco_port_cluster_um (x plus y).
            set clusters {}
            foreach sink [lsort [dict keys $places]] {
                lassign [dict get $places $sink] x y
                set joined 0
                for {set i 0} {$i < [llength $clusters]} {incr i} {
                    lassign [lindex $clusters $i] members sx sy
                    set n [llength $members]
                    if {abs($sx / $n - $x) + abs($sy / $n - $y) <= $eco_port_cluster_um} {
                        lset clusters $i [list [concat $members [list $sink]] [expr {$sx + $x}] [expr {$sy + $y}]]
                        set joined 1
                        break
                    }
                }
                if {!$joined} { lappend clusters [list [list $sink] $x $y] }
            }
            set leaf 0
            foreach cluster $clusters {
                lassign $cluster members sx sy
                set n [llength $members]
                incr leaf
                set x [expr {$sx / $n}]
                set y [expr {$sy / $n}]
                insert_buffer -buffer_cell $eco_port_leaf_cell -load_pins [get_pins $members] -location [list $x $y] \
                    -buffer_name eco_port_leaf_${eco_round}_${serial}_$leaf -net_name eco_port_leaf_net_${eco_round}_${serial}_$leaf
                lappend lines [format "port_clock_leaf %s pins %d at %.1f %.1f" $name $n $x $y]
            }
            # The delay cells ahead of the root buffer that centre the clock's port registers on its mean.
            if {![string is integer -strict $count] || $count < 0} { error "port clocks: '$line' has no cell count" }
            set root_in [get_pins -of_objects $root -filter "direction == input"]
            lassign [eco_pin_place $root_in] x y
            for {set i 1} {$i <= $count} {incr i} {
                insert_buffer -buffer_cell $eco_port_delay_cell -load_pins $root_in -location [list $x $y] \
                    -buffer_name eco_port_trunk_${eco_round}_${serial}_$i -net_name eco_port_trunk_delay_net_${eco_round}_${serial}_$i
            }
            lappend lines [format "port_clock_group %s sinks %d leaves %d buffers_removed %d earlier_delay_cells_removed %d delay_cells %d" \
                $name [llength $sinks] $leaf [llength $buffers] $stripped $count]
        } elseif {$kind eq "early"} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { error "port clocks: no pin $name" }
            if {![string is integer -strict $count] || $count < 1} { error "port clocks: '$line' has no cell count" }
            lassign [eco_pin_place $pin] x y
            incr serial
            for {set i 1} {$i <= $count} {incr i} {
                insert_buffer -buffer_cell $eco_port_delay_cell -load_pins $pin -location [list $x $y] \
                    -buffer_name eco_port_delay_${eco_round}_${serial}_$i -net_name eco_port_delay_net_${eco_round}_${serial}_$i
            }
            lappend lines [format "port_clock_delay %s cells %d at %.1f %.1f" $name $count $x $y]
        } else {
            error "$list_file: unparsed line '$line'"
        }
    }
    foreach net [$block getNets] {
        if {[string match eco_port_* [$net getName]]} { $net setSigType CLOCK }
    }
    return $lines
}

# After the change: the extraction, and over it the placement estimate of the new nets alone. The estimate is
# written as a SPEF, and only the nets that port_clock_edit made are kept from it. (Reading the extraction over an
# estimate of every net, as on the fifth pass's run, left the new nets with no wires: reading a SPEF clears the
# estimate. Read this way, the list's change on that run's input put the re-clocked group 104.6 ps after axi_clk's
# mean at SS, where the routed extraction after the round reads 105.0 ps.)
proc port_clock_parasitics {spef} {
    global clock_wire_layer out eco_tag
    set_layers
    set_wire_rc -clock -layer $clock_wire_layer
    set estimate $out/${eco_tag}_port_clock_estimate.spef
    estimate_parasitics -placement -spef_file $estimate
    set kept $out/${eco_tag}_port_clock_new_nets.spef
    set in [open $estimate]
    set channel [open $kept w]
    set keep 1
    set nets 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set keep [string match eco_port_* [lindex $line 1]]
            if {$keep} { incr nets }
        }
        if {$keep} { puts $channel $line }
    }
    close $in
    close $channel
    set made 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match eco_port_* [$net getName]]} { incr made }
    }
    if {$nets != $made} { error "port clock estimate: $nets of the $made new nets in $estimate" }
    read_spef $spef
    if {$nets} { read_spef -increment $kept }
    return $nets
}
