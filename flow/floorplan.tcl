source flow/open.tcl

read_verilog $out/synth.v
link_design $::env(TOP)
set_dont_use $dont_use
read_constraints func

# CORE SIZE
# The core is sized for the netlist after the scan swap, which adds the scan mux to every flop.
set cell_area 0.0
set scan_area 0.0
set dbu2 [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / $dbu2 - $area}]
    }
}
set core_target [expr {($cell_area + $scan_area) / $utilization}]

# The height is rounded down to whole rows and the width up to whole sites, so that the core holds the target area
# with the least excess (a site is a fifth of a row's height); a width rounded up first took the lane's die over its
# area goal.
set site_width 0.054
set row_height 0.27
set core_height [expr {floor(sqrt($core_target * $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Offsets and pitches of the kit's routing grid, with seven M2 tracks in each row.
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# REPORT
set core_area [expr {$core_width * $core_height}]
set report [open $out/reports/floorplan.txt w]
puts $report [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um         %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2   %.1f" $cell_area]
puts $report [format "scan_area_um2   %.1f" $scan_area]
puts $report [format "core_area_um2   %.1f" $core_area]
puts $report [format "utilization     %.3f (%.3f with scan flops)" [expr {$cell_area / $core_area}] [expr {($cell_area + $scan_area) / $core_area}]]
close $report
puts [read [open $out/reports/floorplan.txt]]

write_stage floorplan
