# Ring stop top settings

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

set design ring_stop
set build_dir $::env(BUILD_DIR)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC)
set threads 4
set vt_flavours {L R SL}
set tap_master TAPCELL_ASAP7_75t_L
set buffer_master BUFx4_ASAP7_75t_L

# Partition views, from their placed databases
set block_lefs $::env(BLOCK_LEFS)
set block_libs {}
foreach file $::env(BLOCK_LIBS) {
  regexp {_([a-z]+)\.lib$} $file -> corner
  dict lappend block_libs $corner $file
}

# Outline
# From south to north: the strip for the register port, resets, clock entry
# and scan, the four lanes one channel apart, and tile_queues under the
# notch floor. The lanes stand under the bus pins of tile_queues, with at
# least the allocator's column at their west end and a margin for the ring
# outputs at the east. A band of rows between tile_queues and the notch
# floor holds the buffers of the eject port.
# Partitions sit on a 0.144 by 0.192 um grid, so that the top's M3 to M6
# tracks meet their pins.
# The margins beside tile_queues hold a column of spare sets. At 2.16 um
# their rows were 1.08 um wide after the halo, too narrow for a set of
# 1.944 um, and the middle of each margin lay 75 um from the nearest one.
set strip_height 10.752
set channel_least 10.8
set channel_most 12.0
set east_margin 8.64
set allocator_least 17.28
set queue_margin 3.456
set notch_gap 6.48
set notch_width_share 0.30
set notch_depth_share 0.40
set wall_stretch 60.0
set wall_reach 4.0
set block_step_x 0.144
set block_step_y 0.192
set block_halo 1.08

# Spare sets aim within the 25 um reach less this margin of every point
set spare_margin 10.0

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set estimate_layers {M4 M5}
set edge_layers {M4 M6}
set floor_layers {M5 M7}

# Grid: straps on M5 and M6 between the partitions, M7 over everything to
# reach the partitions' M6 pins, and M8 and M9 for the bumps, which stand
# 50 um apart on each rail. The floorplan page derives the widths.
set strap_pitch 10.8
set core_strap_pitch 5.376
# The M5 pairs start 1.98 um in (an M5 track), so that the last one ends
# 3.5 um inside the east edge: at 0.3 um one stood 0.1 um from it, and the
# M4 pads of its via stacks met the ring output ports there (400 markers).
set core_strap_offset 1.98
set m7_width 0.544
set m7_spacing 0.128
set m7_offset 2.0
set m8_width 0.96
set m8_spacing 0.5
set m8_pitch 3.6
set m9_width 2.0
set m9_pitch 6.25
set bump_pitch 50.0
set vdd_bump_x 6.6
set vss_bump_x 29.0

# Placement, the buses in the channels, and scan. The clk flops are cut
# into one segment for each of tile_queues' chains on ports 4 to 10, and the
# reg_clk flops form chain 11.
set place_density 0.60
set eject_first_master AND2x2_ASAP7_75t_L
set eject_link_master AO21x1_ASAP7_75t_L
set eject_select_master INVx4_ASAP7_75t_L
set eject_select_buffer BUFx4_ASAP7_75t_L
set eject_select_group 45
set inject_repeater_master BUFx4_ASAP7_75t_L
set repeater_rows 1.08
set queue_chains {4 5 6 7 8 9 10}
set register_chain 11
set chain_end_guard {*first_stage*}
set scan_column 4.32

# Clock tree and hold
# Hold is repaired to 10 ps at the top, because flat timing reads hold
# inside a partition 4 to 6 ps worse than its timing view does.
set corners {slow fast}
set clock_skew 30
set clock_slew 50
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 20
set hold_cells {HB*}
set lane_branch_buffer BUFx12f_ASAP7_75t_R
set lane_branch_gap 1.0

# The leaf of lane 1 is a smaller buffer, which clocks that lane 6 ps after
# the others. The swap from lane 2 into lane 1 is the one that crosses the
# two halves of the lanes' branch and missed by 4.7 ps at sign-off, while the
# swap from lane 1 into lane 0 had 11 ps to spare.
set lane_leaf_buffers {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Routing
set route_adjustment 0.25
set bottom_layer M2
set top_layer M7
set route_iterations 64
set route_time_limit 1200
# Sign-off read the hold of the ring inputs into the lanes 10 ps worse than
# the change stage's extraction, so that stage aims 4 ps higher than the
# tree's margin.
set eco_hold_margin 10
set eco_route_time_limit 600
set eco_round_time_limit 300
set eco_marker_rounds 3

# Finishing
# The top fills every stretch of every row, so decaps take the long ones:
# with the two fillers alone the fill came to 2.4 million cells and a DEF of
# 246 MB (run ring_stop-14).
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Grant margin for revision A1
# The A1 spares in swap buffers 1 and 2's grant logic add up to 220 ps
# (scripts/a1_margin.tcl derives it), and A0 kept only 180 ps there (run
# ring_stop-16), so A1 missed setup by 67 ps (run ring_stop_a1-03). The A0
# stages that repair timing therefore time each path from a bid through
# that logic against the period less that margin and 10 ps, the clock
# uncertainty taken off as in any check. The constraint is the flow's own: sign-off and the views read
# the constraints alone, and make a1-margin measures what the paths keep.
set a1_grant_margin 220.0
proc grant_fail {message} {
  error "grant: $message"
}
source flow/ring_stop/grant.tcl
proc hold_grant_margin {} {
  global a1_grant_margin
  set clock [get_clocks clk]
  set budget [expr {[get_property $clock period] - $a1_grant_margin - 10.0}]
  foreach buffer {1 2} {
    set grant [grant_logic $buffer]
    set_max_delay $budget -through [grant_bids $buffer] -through $grant
    puts [format "hold_grant_margin: buffer %d, %d grant pins, paths from its bids within %.1f ps" \
      $buffer [llength $grant] $budget]
  }
}

