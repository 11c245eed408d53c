source flow/platform.tcl
set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# LIBRARIES
# Macro views may name the corner as CORNER (spy_lane_CORNER.lib).
if {![dict exists $corner_libs $corner]} { error "no Liberty for corner $corner" }
if {[info commands suppress_message] ne ""} { source $platform_dir/liberty_suppressions.tcl }

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in mode shift the gated registers would be left
# untimed. Sign-off reads copies of the kit's files without the condition on the gate's clock arc, kept under its run's
# liberty folder by their full paths. LIBERTY_COPIES names that folder, and each file with a copy there is read from it.
set copies [expr {[info exists ::env(LIBERTY_COPIES)] ? $::env(LIBERTY_COPIES) : ""}]
set copied 0
foreach lib [dict get $corner_libs $corner] {
    if {$copies ne "" && [file exists $copies$lib]} {
        set lib $copies$lib
        incr copied
    }
    read_liberty $lib
}
if {$copies ne "" && !$copied} { error "no Liberty copies under $copies" }

set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
foreach lib $macro_libs {
    set lib [string map [list CORNER [string toupper $corner]] $lib]
    if {![file exists $lib]} { error "missing Liberty $lib" }
    read_liberty $lib
}

# DESIGN
# One level from its database in openroad, or the flat hierarchy from netlists in sta.
if {[info exists ::env(DESIGN_DB)]} {
    if {![file exists $::env(DESIGN_DB)]} { error "missing database $::env(DESIGN_DB)" }
    read_db $::env(DESIGN_DB)
} else {
    foreach netlist $::env(NETLISTS) {
        if {![file exists $netlist]} { error "missing netlist $netlist" }
        read_verilog $netlist
    }
    link_design $::env(TOP)
}

# CONSTRAINTS
# Clocks are propagated unless CLOCK_TREE_BUILT is 0, for a database from before the tree.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
if {![file exists $::env(SDC)]} { error "missing constraints $::env(SDC)" }
read_sdc $::env(SDC)

# Inputs that the netlist alone has are held low in the functional mode, as sign-off holds them.
if {[info exists ::env(HOLD_LOW)]} {
    foreach port $::env(HOLD_LOW) { set_case_analysis 0 [get_ports $port] }
}

# The top's constraints leave the crossings inside a lane to the lane's own. In a flat run that section of the
# lane's constraints is applied again inside every copy.
if {[info exists ::env(LANE_SECTION)] && $::env(LANE_SECTION) ne ""} {
    set channel [open $::env(LANE_SDC)]
    set section ""
    set inside 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^# ([A-Z][A-Z ]+)$} $line -> title]} { set inside [expr {$title eq $::env(LANE_SECTION)}] }
        if {$inside} { append section $line \n }
    }
    close $channel
    if {[llength [regexp -all -inline -line {^set_\S+} $section]] == 0} {
        error "$::env(LANE_SDC) has no commands under # $::env(LANE_SECTION)"
    }
    set lanes [get_cells -filter "ref_name == $::env(LANE_MODULE)" *]
    if {![llength $lanes]} { error "no instance of $::env(LANE_MODULE) in $::env(TOP)" }
    foreach lane $lanes {
        current_instance [get_full_name $lane]
        eval $section
    }
    current_instance
    puts "lane section '$::env(LANE_SECTION)' applied in [llength $lanes] instances"
}

# PARASITICS
# Each entry is a SPEF file, INSTANCE=FILE for a block's copy, or the word placement for an estimate.
foreach entry $::env(PARASITICS) {
    if {$entry eq "placement"} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics: estimated from placement"
        continue
    }
    set path ""
    if {[regexp {^([^=]+)=(.+)$} $entry -> path entry]} { set path [list -path $path] }
    if {![file exists $entry]} { error "missing parasitics $entry" }
    read_spef {*}$path $entry
}
# Every driver with a load must be annotated. An input port that nothing reads is left out.
if {"placement" ni $::env(PARASITICS)} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $annotation] != 2} {
        error "report_parasitic_annotation gave no counts:\n$annotation"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            set net [get_nets -quiet $name]
            if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} continue
        } else {
            # Dummy loads of the clock tree drive nothing, so they carry no parasitics.
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} continue
        }
        lappend unannotated $name
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] drivers lack parasitics, among them [lrange $unannotated 0 4]"
    }
}
