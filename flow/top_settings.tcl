# MACRO VIEWS
# Until the lane is placed, its views come from the estimate under build/.
set lane_lef $::env(LANE_LEF)
set lane_lib $::env(LANE_LIB)
set sram_masters {fakeram_256x128 fakeram7_64x256}
set macro_lefs [concat [lmap master $sram_masters {string cat $lef_dir/$master.lef}] [list $lane_lef]]
set macro_libs [concat [lmap master $sram_masters {string cat $lib_dir/$master.lib}] [list $lane_lib]]

# SYNTHESIS
set clock_gate_module clock_gate
set clock_gate_pins {clk CLK enable ENA test_enable SE gated_clk GCLK} ;# wrapper port, ICG pin; output last

# FLOORPLAN
# Sizes are in um. The die follows from the lane outline and the SRAM sizes, as the notes derive.
set lane_channel 12.0 ;# between lanes, the specification's widest top channel
set spine_width 25.0 ;# top logic between the lanes and the output spies
set sram_channel 12.0 ;# pin access in front of each SRAM column
set west_margin 5.4 ;# port buffers between the west pins and the lanes
set edge_margin 5.4 ;# north, east and south
set macro_halo 1.08
set tap_distance 20

# CONSTRAINTS
set sdc_files [dict create func constraints/castres_spy.func.sdc shift constraints/castres_spy.shift.sdc]
set period_ps 891
# The asynchronous resets are bounded by set_max_delay alone, so check_setup lists their ports and first stages.
set max_delay_only {
    {^(core_rst_n|axi_rst_n|lnk_rst_n[0-7])$}
    {^u_(core|axi)_reset_sync\.stage1\S*/D$}
    {^u_lane[0-7]/lnk_rst_n$}
}

# PINS
set west_pin_layer M4
set north_pin_layer M5
set pin_length 0.25
set north_pin_pitch 0.96

# ROUTING
set top_routing_layer M7 ;# the specification's limit for signals
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# POWER GRID
# Rails on M1 and M2, M5 and M6 as in the lane, then M7 straps over the lanes' M6 supply pins, and M8 and M9 for
# the feed. The cut pitches keep the M6-M7 and M8-M9 via arrays at the deck's spacing.
set grid_straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
    M7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
    M8 {width 1.6 spacing 0.8 pitch 43.2 offset 10.0}
    M9 {width 1.6 spacing 0.8 pitch 43.2 offset 10.0}
}
set cut_pitches {M6 0.078 M8 0.114} ;# by the lower layer of the pair

# SCAN
set scan_enable_port scan_en
set test_controls {scan_en test_mode}

# PLACEMENT
# Timing-driven placement reweights the nets at two overflow checkpoints in place of the default six, because each
# one repairs the whole netlist virtually.
set place_density 0.60
set place_options {-timing_driven -timing_driven_net_reweight_overflow {64 29}}

# Eight threads: the machine is shared with one other run of six.
set thread_count 8
