source flow/open_corner.tcl

# The model's constraints have no driving cells, since write_timing_model would count the clock port's driver
# into every arc.
read_sdc $out/views/$level.model.sdc
foreach command $functional_scan_exceptions { eval $command }
read_spef $out/final.spef

# The clock ports take the slew that sign-off's clocks check allows at a clock pin (60 ps at TT), at every corner.
# Without it the clock arrives with no slew, which makes the clock-to-output arcs early and moves every input check
# by several picoseconds (record lane_view_setup).
set view_clock_slew_ps 60
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            set_input_transition $view_clock_slew_ps [get_ports [get_full_name $source]]
        }
    }
}
set lib_file $out/views/${level}_${corner}_nldm.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file

# The writer leaves the derates out of the input checks; they are put in here.
set derates_report $out/reports/views_derates_$corner.txt
source flow/views_derates.tcl
