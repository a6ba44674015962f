# Ring lane floorplan

source flow/ring_lane/setup.tcl
set_thread_count $threads

# Read the netlist and constraints
read_kit_lefs
read_kit_liberty slow
read_verilog $netlist_file
link_design $design
read_constraints $sdc_file
set_kit_rules

# Size the outline from the cell area
set sram_area [macro_area]
set cell_area [scan_cell_area]
set core_width [round_up [expr {($cell_area / $utilization + $sram_area) / $core_height}] $width_step]
set outline [list 0 0 $core_width $core_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
make_kit_tracks
puts [format "floorplan: %.3f x %.3f um, scan cells %.1f um2, SRAMs %.1f um2, utilization %.3f" \
  $core_width $core_height $cell_area $sram_area \
  [expr {$cell_area / ($core_width * $core_height - $sram_area)}]]

# Place the data SRAMs back to back in the middle of the south edge, flipped
# so that their data pins face the west and east cell areas from the upper
# part of their edge, near the band. The header SRAM takes the south edge
# west of them, with its pins facing west.
set sram_width [lindex [master_size fakeram7_64x256] 0]
set header_width [lindex [master_size fakeram7_64x28] 0]
set side_width [expr {floor(($core_width - 2 * $sram_width) / 2 / 0.054) * 0.054}]
set header_x [expr {$side_width - 2 * $sram_halo_x - $header_width}]
place_macro_query *u_data_low $side_width $sram_lift MX
place_macro_query *u_data_high [expr {$side_width + $sram_width}] $sram_lift R180
place_macro_query *u_header $header_x 0 R0
check_macros $sram_orientations

# Cut rows around the SRAMs and add taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Keep cells off a strip beside the pin edge of each data SRAM, beyond its
# halo and the end caps of the rows there
foreach pattern {*u_data_low *u_data_high} {
  set inst [lindex [find_instances $pattern] 0]
  set box [$inst getBBox]
  set gap [dbu [expr {$sram_halo_x + 4 * 0.054}]]
  if {[$inst getOrient] eq "MX"} {
    set strip_east [expr {[$box xMin] - $gap}]
    set strip_west [expr {$strip_east - [dbu $pin_strip]}]
  } else {
    set strip_west [expr {[$box xMax] + $gap}]
    set strip_east [expr {$strip_west + [dbu $pin_strip]}]
  }
  odb::dbBlockage_create [block] $strip_west [$box yMin] $strip_east [expr {[$box yMax] + [dbu $sram_halo_y]}]
}

# Build the grid
partition_grid $strap_pitch [list $sram_halo_x $sram_halo_y]

# Place the clock, reset and scan pins, the allocator's group and the ring
# input in bit order on the west edge
set west_pins [concat \
  [ports_matching {clk rst scan_en scan_in* scan_out*}] \
  [ports_matching {arrival_* ctl_* stop_id* loop_threshold*}] \
  [ports_matching ring_in_valid] \
  [ports_matching ring_in_flit*]]
spread_pins $west_pins west $edge_layers 0.5 [expr {$core_height - 0.5}]

# Place the ring output on the east edge
spread_pins [concat [ports_matching ring_out_valid] [ports_matching ring_out_flit*]] \
  east $edge_layers 0.5 [expr {$core_height - 0.5}]

# Place the flit pins on the north and south edges. Each bit of a lane's
# flit output lines up with the same bit of the swap input of the lane beside
# it, so every swap wire at the top crosses one channel straight. These pins
# take M5, the one vertical layer that is free above the SRAMs, in bit order
# from the west.
set flit_bits [llength [ports_matching flit_out_north*]]
set slots [paired_slots $flit_pin_layer 1.0 [expr {$core_width - 1.0}] [expr {2 * $flit_bits}]]
set first_slots {}
set second_slots {}
foreach {first second} $slots {
  lappend first_slots $first
  lappend second_slots $second
}
place_pin_slots [ports_matching flit_out_north*] north $first_slots
place_pin_slots [ports_matching swap_in_north*] north $second_slots
place_pin_slots [ports_matching swap_in_south*] south $first_slots
place_pin_slots [ports_matching flit_out_south*] south $second_slots

# Place the inject bus on the north edge on M3, since it comes down from the
# queues over the lanes
spread_pins [ports_matching inject_flit*] north $inject_pin_layer 1.0 [expr {$core_width - 1.0}]

# Check and save
check_macros $sram_orientations
check_supplies floorplan
save_stage floorplan
