# Tile queues settings

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

set design tile_queues
set build_dir $::env(BUILD_DIR)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC)
set threads 4
set vt_flavours {L R SL}
set tap_master TAPCELL_ASAP7_75t_L
set buffer_master BUFx4_ASAP7_75t_L

# Outline
# Each queue has a column of its own: four 64x256 SRAMs and two 64x28 SRAMs
# stacked 199.2 um high along one edge, with a strip of cells on their pin
# side. The height is that stack and a band above it for the tile ports. The
# width follows from the scan netlist's cell area at the starting
# utilization, in whole sites.
set utilization 0.52
set stack_height 199.2
set top_band 2.76
set core_height [expr {$stack_height + $top_band}]
set width_step 0.054

# Macros
set sram_halo_x 1.08
set sram_halo_y 0.45

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set edge_layers {M4 M6}
set flit_pin_layer M5
set strap_pitch 10.8

# Placement
set place_density 0.70
set mux_depth 3
set mux_band 15.0
set chain_count 2
set scan_column 4.32
