# Ring lane settings

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

set design ring_lane
set build_dir $::env(BUILD_DIR)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC)
set threads 4
set vt_flavours {L R SL}
set tap_master TAPCELL_ASAP7_75t_L
set buffer_master BUFx4_ASAP7_75t_L

# Outline
# The height holds the 46.8 um SRAMs along the south edge and a band above
# them, in whole rows. The flit path crosses the SRAMs on M6 and in the band,
# and a taller band would lengthen every bit's five links to the north and
# south edges, which load the vertical layers most. The width follows from
# the scan netlist's cell area at the starting utilization, in whole sites.
set utilization 0.46
set sram_height 46.8
set band_height 9.72
set core_height [round_up [expr {$sram_height + $band_height}] 0.27]
set width_step 0.054

# Macros
set sram_halo_x 1.08
set sram_halo_y 0.45
set sram_orientations {
  *u_data_low MX
  *u_data_high R180
  *u_header R0
}

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set edge_layers {M4 M6}
set flit_pin_layer M5
set inject_pin_layer M3
set strap_pitch 10.8

# Placement
set place_density 0.62
set chain_count 2
set scan_column 4.32
