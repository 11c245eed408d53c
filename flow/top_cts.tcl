source flow/finish.tcl
source flow/checks.tcl
load_corners $repair_corners
read_stage stitched
read_functional
set_layers
set block [ord::get_db_block]

# RESET SYNCHRONIZERS
# The placer leaves the reset synchronizers by their ports at the die's north-west corner, where the tree builder,
# which balances its branches by sink count, hung them from a leaf 400 um away (the third pass: the core
# synchronizer's first stage clocked 267 ps after its launching flop at FF, and 168.6 ps of clock-pin slew at TT).
# Each chain moves to the centre of the pins that its reset register drives, through buffers, and is legalized
# there among the leaves that serve that logic. Their inputs are asynchronous and bounded by set_max_delay.
set dbu [$block getDbUnitsPerMicron]
proc driven_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
# The buffers and inverters between two of a chain's stages move with it: left by the port, they made the
# stage-to-stage path run there and back (eighth pass: -470.6 ps at SS on a global route).
proc stage_link_cells {inst members} {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} { return {} }
    set net [$d getNet]
    set cells {}
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {[lsearch -exact $members $driver] >= 0} { return $cells }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return {} }
        lappend cells $driver
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return {} }
        set net $next
    }
    return {}
}
set sync_moves {}
foreach group $reset_sync_groups {
    set members {}
    foreach pattern $group {
        set matched [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
        if {[llength $matched] == 0} { error "no instance matches $pattern" }
        foreach name $matched { lappend members [$block findInst $name] }
    }
    set links {}
    foreach inst $members {
        foreach cell [stage_link_cells $inst $members] {
            if {[lsearch -exact $links $cell] < 0} { lappend links $cell }
        }
    }
    set register [$block findInst [lindex $matched end]]
    set output [$register findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "[$register getName] has no driven QN" }
    set pins [driven_pins [$output getNet]]
    if {[llength $pins] == 0} { error "[$register getName] drives nothing" }
    set xs 0.0
    set ys 0.0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set x [expr {round($xs / [llength $pins])}]
    set y [expr {round($ys / [llength $pins])}]
    foreach inst [concat $members $links] {
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend sync_moves [format "%s from %.1f %.1f to %.1f %.1f" [$inst getName] \
            [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
detailed_placement
check_placement -verbose

# CLOCK GATES
# Every gate takes the tree's gate cell. The SRAMs' own gates were left at ICGx1 in the second pass, which drove the
# macros' clock pins with 233 to 311 ps of slew at SS, far over the clock-pin slew limit at TT (60 ps).
# The divider gate's dont-touch mark, which keeps timing repair from cloning it, would stop the tree builder
# (ODB-0370), so it is lifted until the tree is built.
set gate_master [[ord::get_db] findMaster $clock_gate_tree_cell]
set sram_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 0
    set drives_sram 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $sram_masters} { set drives_sram 1 }
    }
    if {$drives_sram} { incr sram_gates }
    $inst swapMaster $gate_master
}
if {$sram_gates != 18} { error "$sram_gates clock gates drive an SRAM, not 18" }

# LANE PINS OFF THE TREE
# With the lanes on core_clk, the builder put them and every clock gate on one macro tree and delayed the top's
# registers to 830 to 930 ps at SS, twice the lanes' own insertion (trial on the first lane views). The lanes get a
# branch of their own after the register tree is built.
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spy_lane"} continue
    set pin [$inst findITerm core_clk]
    $pin disconnect
    lappend lane_pins $pin
}
if {[llength $lane_pins] != 8} { error "[llength $lane_pins] lane core_clk pins, not 8" }

# REGISTER TREE
# With axi_clk declared on the divider gate, the builder finds no path into its registers (CTS-0179) and balances
# the gate as if nothing stood behind it. Without it, the gate is one more clock gate on core_clk. The constraints
# are read whole again once the tree is built.
# The builder's own latency balancing is off (-no_insertion_delay). In the second pass it padded every branch to
# the deepest gated one with chains of up to twelve delay buffers, 144 in all, and put the core_clk registers' mean
# arrival at 797 ps at SS; without it the same placement gave 558 ps. The early gated branches and the lanes are
# brought to the registers' mean below instead, each by the delay that it lacks.
delete_generated_clock [get_clocks axi_clk]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr $clock_ndr -dont_use_dummy_load \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer -no_insertion_delay

# DIVIDER CLONES
# The tree builder clones a clock gate whose sinks lie far apart, and a copy of the divider gate carries no axi_clk.
# Each copy's branch goes back under the divider gate itself, and the copy goes.
set divider [$block findInst $divider_gate_instance]
set divider_net [[$divider findITerm GCLK] getNet]
set divider_clones 0
foreach inst [$block getInsts] {
    if {$inst eq $divider || ![string match "*$divider_gate_instance" [$inst getName]]} continue
    set clone_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $divider_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    incr divider_clones
}

# The copy's branch now hangs from the divider gate by the wire to where the copy stood, unbuffered: in the first
# pass its registers came out up to 580 ps after the rest of axi_clk, and hold failed by 331 ps at FF. A second
# tree build on the gate's net alone stops in the builder's characterization (CTS-0065), so the long clock wires
# get repeaters instead.
# AXI DIVIDER AT THE ROOT
# The plan puts the divider gate at the root of core_clk. The builder hangs it from a leaf like any other sink, and
# in a trial of this tree on the second pass's placement the axi_clk registers' mean arrival came out 200 ps after
# the core_clk registers' (788 against 588 ps at SS). The gate is taken off its leaf and fed from the port's net;
# the early-branch step below then pads it to the registers' mean. A buffer left with no load goes, and so does
# the one that fed it, if that was its only load.
set divider_clock [[$block findInst $divider_gate_instance] findITerm CLK]
set leaf_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect $core_net
set removed_buffers 0
while {$leaf_net ne "NULL" && [llength [$leaf_net getITerms]] == 1} {
    set driver [[lindex [$leaf_net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set feed [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
    incr removed_buffers
    set leaf_net $feed
}

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_clock_nets

# LONG LEAF NETS
# The global router keeps a clock net on the clock layers (M4 to M7) only while no register clock pin hangs on it;
# a net with one is routed on the signal layers, mostly M2 and M3, whose resistance is about twice M5's, on which
# this stage estimates every clock wire. On the eighth pass's tree the readback's repeater drove five registers and,
# over 145 um, the nested gate _53867_: from the repeater to the gate's output read 85 ps on placement parasitics and
# 257 ps on a global route, with 299 um of that net's guides on M2 and M3, and the latest of the nested gate's
# registers came 486 ps after the registers' mean there. 75 clock nets with register pins spanned more than 40 um.
# Each clock net whose pins span more than clock_leaf_span_um and which clocks a register gets its registers taken
# off, in squares of clock_leaf_cluster_um, each square behind a leaf buffer at its registers' centre, so that the
# long wire has no register pin and stays on the clock layers. On a global route of that pass's tree this took the
# latest register from 1,077 to 954 ps (record top_pass8).
proc is_register_clock {iterm} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]
}
proc split_long_leaf_nets {tag} {
    global block clock_leaf_span_um clock_leaf_cluster_um clock_leaf_buffer
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $clock_leaf_buffer]
    set nets 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
        set registers {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            if {![$iterm isOutputSignal] && [is_register_clock $iterm]} { lappend registers $iterm }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $registers] == 0} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span <= $clock_leaf_span_um} continue
        set squares [dict create]
        set side [expr {round($clock_leaf_cluster_um * $dbu)}]
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            dict lappend squares "[expr {$x / $side}],[expr {$y / $side}]" $iterm
        }
        foreach key [lsort [dict keys $squares]] {
            set members [dict get $squares $key]
            set sx 0
            set sy 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                incr sx $x
                incr sy $y
            }
            set name clkbuf_leaf_split_${tag}_$buffers
            set buffer [odb::dbInst_create $block $master $name]
            set leaf_net [odb::dbNet_create $block ${name}_net]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
            $buffer setPlacementStatus PLACED
            incr buffers
        }
        incr nets
    }
    global_connect
    return [format "long_leaf_nets_%-4s %d nets over %.0f um split with %d leaf buffers" $tag $nets $clock_leaf_span_um $buffers]
}
set split_lines [list [split_long_leaf_nets tree]]
estimate_parasitics -placement

# LANE BRANCH
# The branch starts at the port with a chain of buffers, one more for each step that the lanes' registers stand
# ahead of the top's, so that both meet at the mean. The lanes' insertion is the mean of their views' earliest and
# latest rising clock path at SS.
# The core_clk pin's group is cut out first: a Tcl expression takes the greed of its first quantifier, so one
# expression over the whole file matched lnk_clk's latest path (271.9 ps) in place of core_clk's (366.2 ps) on the
# fourth pass's views, and the lanes came out 47 ps later than the branch was built for.
set lane_lib_text [read [open $lane_lib]]
set pin_start [string first {pin("core_clk")} $lane_lib_text]
if {$pin_start < 0} { error "no core_clk pin in $lane_lib" }
set pin_end [string first {pin(} $lane_lib_text [expr {$pin_start + 1}]]
if {$pin_end < 0} { set pin_end [string length $lane_lib_text] }
set core_pin_text [string range $lane_lib_text $pin_start $pin_end]
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {[regexp -all "${kind}_clock_tree_path;" $core_pin_text] != 1 || ![regexp $pattern $core_pin_text -> lane_$kind]} {
        error "no single $kind clock tree path on core_clk in $lane_lib"
    }
}
set lane_early $lane_min
set lane_late $lane_max
set lane_insertion [expr {($lane_early + $lane_late) / 2.0}]

# The branch is a binary tree of equal arms along the lane column: a buffer between each pair of lanes, one for
# each group of four, and the root between lanes 3 and 4, where core_clk enters.
set dbu [$block getDbUnitsPerMicron]
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc add_clock_buffer {name master x y load_iterms} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $load_iterms {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
set keyed {}
foreach pin $lane_pins { lappend keyed [list [lindex [pin_centre $pin] 1] $pin] }
set lane_pins [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set branch_x [expr {[lindex [pin_centre [lindex $lane_pins 0]] 0] + round($lane_branch_offset_um * $dbu)}]
set level_inputs {}
for {set pair 0} {$pair < 4} {incr pair} {
    set pins [lrange $lane_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set y [expr {([lindex [pin_centre [lindex $pins 0]] 1] + [lindex [pin_centre [lindex $pins 1]] 1]) / 2}]
    set buffer [add_clock_buffer lane_clock_pair_$pair $lane_pair_buffer $branch_x $y $pins]
    lappend level_inputs [list $y [$buffer findITerm A]]
}
set group_inputs {}
for {set group 0} {$group < 2} {incr group} {
    set arms [lrange $level_inputs [expr {2 * $group}] [expr {2 * $group + 1}]]
    set y [expr {([lindex $arms 0 0] + [lindex $arms 1 0]) / 2}]
    set buffer [add_clock_buffer lane_clock_group_$group $lane_group_buffer $branch_x $y \
        [list [lindex $arms 0 1] [lindex $arms 1 1]]]
    lappend group_inputs [list $y [$buffer findITerm A]]
}
set root_y [expr {([lindex $group_inputs 0 0] + [lindex $group_inputs 1 0]) / 2}]
# Each arm from the root to a group gets a repeater halfway. On the fifth pass's first tree the arms were about
# 200 um long, and the clock net repair put a repeater on the northern arm only, so that on the global routes the
# northern lanes' pins came out 55 to 95 ps after the southern ones.
set arm_inputs {}
for {set group 0} {$group < 2} {incr group} {
    set arm_y [expr {([lindex $group_inputs $group 0] + $root_y) / 2}]
    set arm [add_clock_buffer lane_clock_arm_$group $lane_group_buffer $branch_x $arm_y [list [lindex $group_inputs $group 1]]]
    lappend arm_inputs [$arm findITerm A]
}
set lane_root [add_clock_buffer lane_clock_root $clock_root_buffer $branch_x $root_y $arm_inputs]
[$lane_root findITerm A] connect $core_net
set root_x $branch_x
global_connect
set delay_master [[ord::get_db] findMaster $lane_delay_buffer]

proc min_arrival {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}
proc max_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}
set ::clock_tree_built 1
read_functional
estimate_parasitics -placement
set register_pins [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "is_clock"]
set lane_clock_pins [lmap pin $lane_pins {get_pins [[$pin getInst] getName]/core_clk}]
set register_arrival [mean_arrival $register_pins]

# EARLY GATED BRANCHES
# The builder left some gated branches early, registers behind two gates by up to 150 ps (acc_addr, on the first
# lane views). Each gate whose registers' mean arrival is more than a step ahead of all registers' gets delay
# buffers in front of its clock pin.
proc branch_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                # A gate nested behind this one: its registers count with this gate's (design review, row 22).
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match SDF* $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}
# A gate is judged on every register below it, those behind gates nested in it too (design review, row 22: the
# synthesis gates behind the root gates of the record slices, the SRAM access stages and the readback).
# Gates are taken in the order of their clock pins' arrival, so that a gate behind another one is judged after the
# delay in front of the first. The divider gate is judged on all axi_clk registers, those behind its own gates
# too: in the trial, the divider padded to its own registers' mean left the registers behind its gates up to
# 300 ps later (the builder's copy of the gate, merged back above, carries its far branch).
set gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    lappend gates [list $gate [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]]
}
set axi_pins [get_pins -of_objects [all_registers -edge_triggered -clock axi_clk] -filter "is_clock"]

# LATE GATED BRANCHES
# A gate hung from a leaf adds its own tree below the leaf's depth, and the registers behind three gates came out
# 80 to 150 ps after the registers' mean at SS (trial on the third pass's placement). Each such gate is taken off
# its leaf and fed from a buffer higher in the same tree, the nearest one that arrives early by about as much as
# the gate's registers are late.
proc tree_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return [$net getName] }
        set net [[$inst findITerm A] getNet]
    }
}
# The clock that a gate's branch belongs to: up through buffers and the gates that it is nested in, to the port's
# net (core_clk) or the divider gate (axi_clk). A nested gate's tree root is its outer gate's output, so the root
# alone would judge it against the axi_clk registers, which arrive later (design review, row 22).
proc branch_clock {iterm} {
    global core_net divider_gate_instance
    set net [$iterm getNet]
    while {1} {
        if {$net eq $core_net} { return core_clk }
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver below core_clk" }
        set inst [$driver getInst]
        if {[$inst getName] eq $divider_gate_instance} { return axi_clk }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "clock net [$net getName] driven by [$inst getName] ($master)"
        }
    }
}
# The gates other than the divider that clock registers, in the order of their clock pins' arrival, each with its
# registers' clock pins and its own clock pin.
proc gated_branches {gates} {
    global divider_gate_instance
    set branches {}
    foreach entry [lsort -real -index 1 $gates] {
        set gate [lindex $entry 0]
        if {[$gate getName] eq $divider_gate_instance} continue
        set pins [branch_pins $gate]
        if {[llength $pins] == 0} continue
        lappend branches $gate $pins [$gate findITerm CLK]
    }
    return $branches
}
# A gate's clock pin goes to a new feed, and back unless that takes its group at least half a step nearer its
# reference. Returns whether it stayed, and the group's offset from the reference.
proc move_clock_pin {clock_pin net pins reference late} {
    global lane_delay_step_ps
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set now [expr {[mean_arrival $pins] - $reference}]
    if {abs($now) > abs($late) - $lane_delay_step_ps / 2.0} {
        $clock_pin disconnect
        $clock_pin connect $old_net
        estimate_parasitics -placement
        return [list 0 $now]
    }
    return [list 1 $now]
}

# NESTED GATES
# A gate nested in another gate stands two gates and two gates' trees below its leaf, and where its registers lie
# far from the outer gate its clock also crosses that distance after both: on the eighth pass's tree the
# readback's 51 op_* registers behind _53867_ stood +184 ps after the registers' mean, +127.5 ps after the feed
# from the outer gate's output below, and set the tree's insertion (record top_pass8). Such a gate gets a copy of
# its outer gate of its own, beside it, whose enable and test enable are the outer gate's nets, so that the copy
# passes the same clock edges as the outer gate; the copy is fed from the outer gate's own tree, from the buffer
# within late_gate_clone_max_um that comes nearest to the arrival that the group lacks. The divider gate is never
# copied, since axi_clk is declared on it. A copy that does not take the group at least half a step nearer its
# clock's mean is undone.
set late_lines {}
set gate_clones 0
foreach {gate pins clock_pin} [gated_branches $gates] {
    set root_net [$block findNet [tree_root $clock_pin]]
    set outer NULL
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set outer [$iterm getInst] }
    }
    if {$outer eq "NULL" || [$outer getName] eq $divider_gate_instance} continue
    if {[branch_clock $clock_pin] ne "core_clk"} continue
    set late [expr {[mean_arrival $pins] - $register_arrival}]
    if {$late < $lane_delay_step_ps} continue
    set outer_clock [$outer findITerm CLK]
    set outer_arrival [get_property [get_pins [$outer getName]/CLK] arrival_max_rise]
    set target [expr {$outer_arrival - $late}]
    set outer_root [tree_root $outer_clock]
    lassign [$gate getLocation] gate_x gate_y
    set best NULL
    set best_cost 1e9
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
        if {![string match *_$outer_root $name]} continue
        set arrival [get_property [get_pins $name/Y] arrival_max_rise]
        if {$arrival eq "" || $arrival >= $outer_arrival} continue
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $late_gate_clone_max_um} continue
        set cost [expr {abs($target - $arrival) + $late_gate_ps_per_um * $distance}]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        lappend late_lines [format "gate_clone         %s %.1f ps late, no earlier buffer of %s within %.0f um" \
            [$gate getName] $late $outer_root $late_gate_clone_max_um]
        continue
    }
    set clone [odb::dbInst_create $block [$outer getMaster] gate_clone_$gate_clones]
    set clone_net [odb::dbNet_create $block gate_clone_${gate_clones}_net]
    $clone_net setSigType CLOCK
    foreach iterm [$outer getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {CLK GCLK} || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        [$clone findITerm $pin_name] connect [$iterm getNet]
    }
    [$clone findITerm CLK] connect [[$best findITerm Y] getNet]
    [$clone findITerm GCLK] connect $clone_net
    $clone setLocation [expr {$gate_x - round(1.0 * $dbu)}] $gate_y
    $clone setPlacementStatus PLACED
    lassign [move_clock_pin $clock_pin $clone_net $pins $register_arrival $late] kept now
    if {!$kept} {
        odb::dbInst_destroy $clone
        odb::dbNet_destroy $clone_net
        lappend late_lines [format "gate_clone         %s %.1f ps late, kept behind %s (copy fed from %s, %.0f um, gave %.1f ps)" \
            [$gate getName] $late [$outer getName] [$best getName] $best_distance $now]
        continue
    }
    lappend late_lines [format "gate_clone         %s %.1f ps late, behind a copy of %s fed from %s (%.0f um), now %.1f ps" \
        [$gate getName] $late [$outer getName] [$best getName] $best_distance $now]
    incr gate_clones
}

foreach {gate pins clock_pin} [gated_branches $gates] {
    set root [tree_root $clock_pin]
    # A gate behind the divider is judged against the other axi_clk registers, which the divider's own delay
    # brings to the registers' mean below. The search for an earlier feed stays inside the gate's own tree (root),
    # so that a nested gate stays behind its outer gate.
    if {[branch_clock $clock_pin] eq "core_clk"} {
        set reference $register_arrival
    } else {
        set others {}
        foreach pin $axi_pins { if {$pin ni $pins} { lappend others $pin } }
        if {[llength $others] == 0} continue
        set reference [mean_arrival $others]
    }
    set late [expr {[mean_arrival $pins] - $reference}]
    if {$late < $lane_delay_step_ps} continue
    set target [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $late}]
    lassign [$gate getLocation] gate_x gate_y
    set best NULL
    set best_cost 1e9
    # The root net itself is a candidate where a clock gate drives it, up to late_gate_root_max_um away: a nested
    # gate fed from its outer gate's output skips the outer gate's tree. The split of long leaf nets above keeps
    # registers off such a feed, so that it stays on the clock layers. On the eighth pass's tree the readback's
    # nested gate _53867_, 191 ps late with no earlier buffer within late_gate_max_um, was fed so from 124 um: its
    # group came from +180 to +137 ps on placement parasitics, and the latest register from 954 to 906 ps on a
    # global route (record top_pass8).
    set root_net [$block findNet $root]
    foreach iterm [$root_net getITerms] {
        if {![$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        if {$root_net eq [$clock_pin getNet]} continue
        set arrival [get_property [get_pins [[$iterm getInst] getName]/GCLK] arrival_max_rise]
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $late_gate_root_max_um} continue
        set best [$iterm getInst]
        set best_cost [expr {abs($target - $arrival) + $late_gate_ps_per_um * $distance}]
        set best_distance $distance
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
        if {![string match *_$root $name]} continue
        # The buffer that already drives the gate is no move (the trial of the fifth pass "moved" two gates so).
        if {[[$inst findITerm Y] getNet] eq [$clock_pin getNet]} continue
        set arrival [get_property [get_pins $name/Y] arrival_max_rise]
        if {$arrival eq "" || $arrival > $target} continue
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $late_gate_max_um} continue
        set cost [expr {($target - $arrival) + $late_gate_ps_per_um * $distance}]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        lappend late_lines [format "late_gate          %s %.1f ps late, no earlier buffer on %s" [$gate getName] $late $root]
        continue
    }
    # A move that does not take the group at least half a step nearer its reference is undone: on the fifth pass's
    # tree, moves of 100 to 131 um left their groups later than before, and the readback's nested gate, moved
    # 124 um, put its registers 115 ps after the registers' mean on the global routes.
    set old_net [$clock_pin getNet]
    set feed [expr {[string match ICG* [[$best getMaster] getName]] ? [[$best findITerm GCLK] getNet] : [[$best findITerm Y] getNet]}]
    lassign [move_clock_pin $clock_pin $feed $pins $reference $late] kept now
    if {!$kept} {
        lappend late_lines [format "late_gate          %s %.1f ps late, kept on %s (%s, %.0f um, gave %.1f ps)" \
            [$gate getName] $late [$old_net getName] [$feed getName] $best_distance $now]
        continue
    }
    lappend late_lines [format "late_gate          %s %.1f ps late, from %s to %s (%.0f um), now %.1f ps" \
        [$gate getName] $late [$old_net getName] [$feed getName] $best_distance $now]
}
if {[llength $late_lines]} {
    repair_clock_nets
    estimate_parasitics -placement
}
# Late-gate moves and the repair's repeaters may have made new long nets with registers on them.
lappend split_lines [split_long_leaf_nets moves]
estimate_parasitics -placement
# The branch's nets are then kept from every later repair, so that its two halves stay alike (repair_clock_nets
# stops on a net so marked, RSZ-3006, so the mark comes after it).
foreach net [$block getNets] {
    if {[regexp {^lane_clock_(pair|group|arm)_[0-9]+_net$|^lane_clock_root_net$} [$net getName]]} { $net setDoNotTouch 1 }
}
set register_arrival [mean_arrival $register_pins]

set gate_delays 0
foreach entry [lsort -real -index 1 $gates] {
    set gate [lindex $entry 0]
    if {[$gate getName] eq $divider_gate_instance} {
        set pins $axi_pins
    } else {
        set pins [branch_pins $gate]
    }
    if {[llength $pins] == 0} continue
    set clock_pin [$gate findITerm CLK]
    set added 0
    while {[mean_arrival $pins] < $register_arrival - $lane_delay_step_ps && $added < $lane_delay_limit} {
        set buffer [odb::dbInst_create $block $delay_master gate_delay_$gate_delays]
        set net [odb::dbNet_create $block gate_delay_${gate_delays}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$gate getLocation] x y
        $buffer setLocation [expr {$x - ($added + 1) * $dbu}] $y
        $buffer setPlacementStatus PLACED
        incr gate_delays
        incr added
        estimate_parasitics -placement
    }
}
set register_arrival [mean_arrival $register_pins]

# EARLY LEAVES
# Without the builder's balancing, the registers on the ungated tree's leaves arrive ahead of those behind gates
# (trial on the second pass's placement: 463 to 950 ps at SS, mean 588 ps). Each leaf buffer that drives only
# flip-flops, and whose flip-flops' mean arrival is more than a step ahead of all registers', gets a chain of
# delay buffers in front of it, one for each step that it lacks. The first chain measures the delay of one
# buffer; the rest are counted from that, and timed once at the end.
set leaf_delays 0
set delayed_leaves 0
set buffer_delay_ps $lane_delay_step_ps
set calibrated 0
foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set pins {}
    set only_flops 1
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins [get_pins [[$iterm getInst] getName]/CLK]
        } else {
            set only_flops 0
        }
    }
    if {!$only_flops || [llength $pins] == 0} continue
    set before [mean_arrival $pins]
    set count [expr {min($lane_delay_limit, int(($register_arrival - $before) / $buffer_delay_ps))}]
    if {$count < 1} continue
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
        set name leaf_delay_$leaf_delays
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation [expr {$x - ($k + 1) * $dbu}] $y
        $buffer setPlacementStatus PLACED
        incr leaf_delays
    }
    incr delayed_leaves
    if {!$calibrated} {
        estimate_parasitics -placement
        set buffer_delay_ps [expr {max(1.0, ([mean_arrival $pins] - $before) / $count)}]
        set calibrated 1
    }
}
estimate_parasitics -placement
set register_arrival [mean_arrival $register_pins]

set axi_arrival [mean_arrival $axi_pins]

set delay_buffers 0
set feed $core_net
while {1} {
    set lane_arrival [expr {[mean_arrival $lane_clock_pins] + $lane_insertion}]
    if {$lane_arrival >= $register_arrival - $lane_delay_step_ps / 2.0} break
    if {$delay_buffers >= $lane_delay_limit} { error "lane branch still [expr {$register_arrival - $lane_arrival}] ps early" }
    set buffer [odb::dbInst_create $block $delay_master lane_clock_delay_$delay_buffers]
    set net [odb::dbNet_create $block lane_clock_delay_${delay_buffers}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$lane_root findITerm A] disconnect
    [$lane_root findITerm A] connect $net
    $buffer setLocation [expr {$root_x - ($delay_buffers + 1) * round(1.0 * $dbu)}] $root_y
    $buffer setPlacementStatus PLACED
    set feed $net
    incr delay_buffers
    estimate_parasitics -placement
}
foreach net [$block getNets] {
    if {[string match lane_clock_delay_*_net [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect

# GATED GROUPS AFTER THE TREE
# Each gate's registers, nested groups included, against the mean of their clock's registers (design review, row
# 22): the worst late and early group, and how many stand more than a delay step off.
set group_lines {}
set worst_late {0.0 none}
set worst_early {0.0 none}
set groups_off 0
foreach entry $gates {
    set gate [lindex $entry 0]
    if {[$gate getName] eq $divider_gate_instance} continue
    set pins [branch_pins $gate]
    if {[llength $pins] == 0} continue
    set reference [expr {[branch_clock [$gate findITerm CLK]] eq "core_clk" ? $register_arrival : $axi_arrival}]
    set offset [expr {[mean_arrival $pins] - $reference}]
    if {abs($offset) > $lane_delay_step_ps} { incr groups_off }
    if {$offset > [lindex $worst_late 0]} { set worst_late [list $offset [$gate getName]] }
    if {$offset < [lindex $worst_early 0]} { set worst_early [list $offset [$gate getName]] }
}
lappend group_lines [format "gated_groups       %d over %.1f ps off their clock's mean; latest %+.1f ps (%s), earliest %+.1f ps (%s)" \
    $groups_off $lane_delay_step_ps {*}$worst_late {*}$worst_early]

report_finish cts_tree [list \
    [format "register_arrival   %.1f ps (mean, core_clk at SS)" $register_arrival] \
    [format "lane_arrival       %.1f ps (mean pin arrival and %.1f ps of insertion)" $lane_arrival $lane_insertion] \
    "lane_delay_buffers $delay_buffers" \
    "gate_delay_buffers $gate_delays" \
    "gate_clones        $gate_clones" \
    [format "leaf_delay_buffers %d on %d leaves (%.1f ps each)" $leaf_delays $delayed_leaves $buffer_delay_ps] \
    "divider_clones     $divider_clones (merged back)" \
    "divider_feed       port net ($removed_buffers buffers left without load removed)" \
    [format "axi_spread         %.1f to %.1f ps" [min_arrival $axi_pins] [max_arrival $axi_pins]] \
    [format "axi_arrival        %.1f ps (mean)" $axi_arrival] \
    {*}[lmap line $sync_moves {string cat "sync_moved         " $line}] {*}$split_lines {*}$late_lines {*}$group_lines]

# REPAIR
# The divider gate is marked again after the electrical repair, which may buffer its enable.
# The test controls are freed for the electrical repair, as at placement (flow/top_place.tcl): no repair buffers a
# net that case analysis holds, and the reset synchronizers moved above took their scan enable pins along on the
# port's own net (the fourth pass: 1,126 ps of slew there at SS).
estimate_parasitics -placement
foreach port $test_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
foreach port $test_controls { set_case_analysis 0 [get_ports $port] }
[$block findInst $divider_gate_instance] setDoNotTouch 1
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# DETAILED PLACEMENT
legalize_and_write cts_repair cts_tree
