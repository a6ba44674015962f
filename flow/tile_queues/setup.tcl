# Tile queues settings

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

set design tile_queues
set build_dir $::env(BUILD_DIR)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC)
set threads 8
set vt_flavours {L R SL}
set tap_master TAPCELL_ASAP7_75t_L
set buffer_master BUFx4_ASAP7_75t_L

# Outline
# Every queue takes one row of 64x256 SRAMs across the block: its low word in
# the west pair of columns and its high word in the east pair. The two banks
# of a word face each other across a channel, so that the two SRAM pins of
# each bit share one M4 track. The 64x28 header SRAMs stand in a band along
# the south edge, one facing pair a queue. A band of rows along the north
# edge gives the tile port wires room to turn toward the channel that they
# feed. The height is the rows and the two bands. The width is release 1.0's,
# so that every pin stays where the top's wires reach it. It was sized from
# that scan netlist's cell area at 52% utilization, in whole sites, and the
# floorplan reports the utilization that the present netlist starts at.
set core_width 186.246
set south_band 6.48
set north_band 4.32
set width_step 0.054

# Macros
set sram_halo_x 1.08
set sram_halo_y 0.45
set header_gap 6.48

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set edge_layer M6
set flit_pin_layer M5
set strap_pitch 10.8

# Grid
# A header SRAM draws 4.2 mA on each rail, and one strap pair of the 10.8 um
# pitch crossed it, so its current ran up to 9 um along its 0.096 um M4 pins
# and it dropped 2.9% against 0.75% (run tile_queues-08). Each header SRAM
# gets M5 pairs of its own 2.9 um apart, and each header pair an M6 pair of
# supply pins above the SRAMs' middle, so that no M5 strap carries their
# current more than 2.2 um. The channels then dropped 1.36%, fed by two M5
# pairs across 25 um of rows, and the north band 1.3%, 6 to 10 um above the
# last M6 pair (run tile_queues-09), so the M5 straps stand 5.376 um apart
# (112 M5 tracks, which keeps every strap on a track) and the north band
# gets an M6 pair of its own.
set rail_strap_pitch 5.376
set sram_strap_pitch {fakeram7_64x28 2.9}
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set band_pair_inset 1.0

# Placement
# The density is held low because at 0.70 the placer packed the channels at
# the class boundary to 75%, and the trial route overflowed there.
set place_density 0.60
set chain_count 7
set scan_column 4.32

# Clock tree and hold
# Every SRAM input needs 50 ps of hold at each corner, and the write data
# comes straight from the hold registers through one mux. Each SRAM is
# therefore clocked from two levels above the leaf nearest its clock pin, a
# tree stage ahead of those registers, which saves hold buffers on its
# inputs and costs its write paths setup slack that they have.
set corners {slow fast}
set clock_skew 30
set clock_slew 50
set slow_clock_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_SL}
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_levels 2
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 50
set hold_cells {HB*}

# Output ports get a slew limit under the library's 320 ps, because the
# constraints set none and the slowest port reached 264 ps at global route,
# before the detailed route lengthens its wire.
set output_slew 250
set input_slew_limit 320

# Routing
set route_adjustment 0.25
set bottom_layer M2
set top_layer M6
set route_iterations 64
set route_time_limit 1200

# Changes on the routed layout, each route bounded in seconds
set eco_hold_margin 2
set eco_route_time_limit 600
set eco_round_time_limit 300
set eco_marker_rounds 3

# Finishing
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
