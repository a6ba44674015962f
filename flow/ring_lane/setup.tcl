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
# them, in whole rows. Every bit crosses the lane from west to east over the
# SRAMs, where only M5 and M6 are free, or in the band. With a band of
# 9.72 um the detailed route stalled at 2,300 to 3,400 violations, most of
# them M6 shorts over the SRAMs' pin edges. With 14.04 um it ends near 80,
# at the SRAMs' upper corners, for the change stage to mend.
# The width is release 1.0's, so that every pin stays where the top's wires
# reach it. It was sized from that scan netlist's cell area at 46%
# utilization, in whole sites, and the floorplan reports the utilization
# that the present netlist starts at.
set core_width 105.246
set sram_height 46.8
set band_height 14.04
set core_height [round_up [expr {$sram_height + $band_height}] 0.27]

# Macros
set sram_halo_x 1.08
set sram_halo_y 0.426

# The flipped data SRAMs stand 0.024 um above the edge, so that their M4 pins
# lie on the M4 tracks, which the router needs to reach them. Their halo is
# that much lower, so the keep-out still ends 0.45 um above the SRAMs.
set sram_lift 0.024

# The data SRAMs have a pin on every M4 track over a third of their height.
# A strip without cells beyond the halo on that side leaves the router room
# to take them up to M5, and keeps their hold buffers from crowding there.
# With the edge rows out of the band above the SRAMs, 1.5 um left 1,773
# violations after the change stage at the SRAMs' upper corners, 2.5 um
# 1,101 and 2.75 um 25 on the grade's netlist, and 3.0 um none (run
# ring_lane-27).
set pin_strip 3.0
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

# Grid
# Core M5 straps at 5.4 um left 10,600 routing violations, because they took
# the M5 tracks of the flit pins that cross the SRAMs. The partition grid's
# 10.8 um stays over the SRAMs, and the floorplan adds straps only where the
# drop is: over the header SRAM, beside the data SRAMs and in the band.
set strap_width 0.12
set strap_spacing 0.072
set strap_clearance 0.5
set strap_edge_gap 0.2
set strap_pin_gap 0.2
set header_strap_gap 3.6
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set band_pair_inset 1.0

# Placement
set place_density 0.62
set port_buffer_master BUFx2_ASAP7_75t_R
set port_strong_buffer_master BUFx6f_ASAP7_75t_SL
set chain_count 1
set scan_column 4.32

# Clock tree and hold
# The SRAMs' inputs need 50 ps of hold at every corner, and most of them are
# written straight from the swap ports, whose minimum delay is 0. Each SRAM
# gets a strong clock buffer of its own, fed from the net two levels above
# the leaf beside it, and the tree is evened out again with it. The SRAMs
# then sit within 6 ps of the registers' mean arrival, a tree stage earlier
# than from their own leaf, and no leaf carries an SRAM's 25 fF clock pin.
set corners {slow fast}
set clock_skew 30
set clock_slew 50
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_levels 2
set setup_margin 10
set hold_margin 3
set hold_buffer_percent 50
set hold_cells {HB*}

# Routing
# The global route keeps a tenth of every layer in reserve for the detailed
# router. A quarter, as on the trial route, left 17,700 tracks of overflow
# with half the die judged unroutable. No reserve gave no overflow but packed
# the guides too tightly for the detailed router to close.
set route_adjustment 0.10
set bottom_layer M2
set top_layer M6
set route_iterations 64
set eco_hold_margin 2

# Finishing
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
