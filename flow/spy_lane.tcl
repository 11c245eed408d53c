# FLOORPLAN
set utilization 0.58
set aspect_ratio 0.5 ;# height over width
set core_margin {2.16 2.16} ;# x and y, whole sites and rows
set tap_distance 20

# SYNTHESIS
set clock_gate_module clock_gate
set clock_gate_pins {clk CLK enable ENA test_enable SE gated_clk GCLK} ;# wrapper port, ICG pin; output last

# CONSTRAINTS
set sdc_files [dict create func constraints/spy_lane.func.sdc shift constraints/spy_lane.shift.sdc]
set period_ps 891
set test_controls {scan_en test_mode} ;# held low in the functional constraints

# PINS
# Each edge lists its port groups from south to north, spread evenly along the edge. Pins sit on every second M4
# track, from 0.3 um inside the die's corners: the top's router reached M6 pins only by vias dropped inside them,
# which shorted the lane's obstruction and each other's M7 line ends (the top's first pass, 9,438 markers at the
# lanes' east edge), while the M4 pins of the same edge were reached from the side.
set pin_layers {M4}
set pin_length 0.25
set pin_corner_keepout 0.3
set pin_edges [dict create \
    west {lnk_data[*] lnk_valid lnk_clk lnk_rst_n live_valid live_tag[*] live_data[*]} \
    east {ospy_wdata[*] ospy_addr[*] ospy_we ospy_ce ispy_ce ispy_we ispy_addr[*] ispy_wdata[*]
          core_clk core_rst_n ispy_rdata[*] rec_ready rec_valid rec_data[*] mismatch
          cfg_* sts_* scan_en test_mode scan_in[*] scan_out[*]}]

# ROUTING
set top_routing_layer M6 ;# the specification's limit for signals and supplies
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M6

# POWER GRID
# M5 straps and M6 stripes, both at 5.4 um, and the M6 stripes are the block's supply pins.
set grid_straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}

# SCAN
set scan_enable_port scan_en
set scan_chains_stitched 0

# PLACEMENT
set place_density 0.65
