source flow/open_corner.tcl

# The model's constraints have no driving cells, since write_timing_model would count the clock port's driver
# into every arc.
read_sdc $out/views/$level.model.sdc
foreach command $functional_scan_exceptions { eval $command }
read_spef $out/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_${corner}_nldm.lib
