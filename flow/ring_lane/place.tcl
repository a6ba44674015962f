# Ring lane placement

source flow/ring_lane/setup.tcl
set_thread_count $threads

# Open the floorplan
load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in scan flops
swap_scan_flops scan_en

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the west and east halves into the two chains
set chains [split_by_location [scan_flops] $chain_count]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [serpentine [lindex $chains $chain] $scan_column]
  stitch_chain scan_in\[$chain\] scan_out\[$chain\] $flops $buffer_master
}

# Add the spare cells
place_spares

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_macros $sram_orientations
check_supplies place
estimate_parasitics -placement
report_stage place
save_stage place
