# Ring stop clock tree

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the placement at both corners
load_stage place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
skip_noise_repair

# Feed the four lanes' clock pins from one branch of their own: a root
# buffer midway between the pins, a buffer midway between each pair of
# lanes, and a buffer beside each pin, all in the allocator column. The
# swap paths between neighbouring lanes leave no time for the channel, and
# on branches that parted at the root the derates took 30 ps of skew from
# them.
set db [ord::get_db]
set lanes [lmap lane {0 1 2 3} {lindex [find_instances u_lane$lane] 0}]
set lane_pins [lmap inst $lanes {$inst findITerm clk}]
set clock_net [[lindex $lane_pins 0] getNet]
foreach pin $lane_pins {
  if {[$pin getNet] ne $clock_net} {
    error "the lanes' clock pins are not on one net"
  }
}
set pin_y [lmap pin $lane_pins {lindex [$pin getAvgXY] 2}]
set branch_x [expr {[lindex [[lindex $lanes 0] getLocation] 0] - [dbu [expr {$block_halo + $lane_branch_gap}]]}]
proc branch_buffer {name y input {master ""}} {
  global db lane_branch_buffer branch_x
  if {$master eq ""} {
    set master $lane_branch_buffer
  }
  set buffer [odb::dbInst_create [block] [$db findMaster $master] $name]
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $branch_x [expr {round($y) - [dbu 0.135]}]
  $buffer setPlacementStatus PLACED
  return $output
}
lassign $pin_y y0 y1 y2 y3
set trunk [branch_buffer lane_clock_root [expr {($y0 + $y3) / 2}] $clock_net]
set pairs [list [branch_buffer lane_clock_low [expr {($y0 + $y1) / 2}] $trunk] \
  [branch_buffer lane_clock_high [expr {($y2 + $y3) / 2}] $trunk]]
set branch {lane_clock_root lane_clock_low lane_clock_high}
foreach pin $lane_pins y $pin_y lane {0 1 2 3} master $lane_leaf_buffers {
  set leaf [branch_buffer lane_clock_$lane $y [lindex $pairs [expr {$lane / 2}]] $master]
  $pin disconnect
  $pin connect $leaf
  lappend branch lane_clock_$lane
}
detailed_placement

# Keep the branch as it is, since the tree builder otherwise copies its
# buffers to the pins and joins the copies at the root again
set_dont_touch [get_cells $branch]
set_dont_touch [get_nets [lmap name $branch {string cat $name _net}]]

# Fix the spare flops on their spots for good. The tree and its repair
# draw registers toward their leaves, and took one 26 to 31 um from its
# spot, out of reach of the west margin.
foreach inst [find_instances spare_flop_*] {
  $inst setPlacementStatus FIRM
}

# Build clk and reg_clk from their ports on the south edge. The tree builder
# reads each partition's insertion delay from its timing view and feeds its
# clock pin that much earlier, so that registers on both sides of a
# partition edge see the same clock.
build_clock_tree $clock_skew $clock_slew
estimate_parasitics -placement

# Time the ports from the tree
constrain_built_tree $sdc_file
hold_grant_margin
estimate_parasitics -placement
report_clock_skew
report_macro_clocks clk

# Repair setup, then hold at both corners with the delay cells allowed
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_macros
check_supplies cts
estimate_parasitics -placement
report_clock_skew
report_stage cts
report_corners cts
count_cells cts
save_stage cts
