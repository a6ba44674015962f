# Ring stop placement

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the floorplan
load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in scan flops
swap_scan_flops scan_en

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch one chain for each clock domain, none of them ending on a
# synchronizer's first stage
foreach {clock chain} $top_chains {
  set flops [keep_off_chain_end [serpentine [scan_flops $clock] $scan_column] $chain_end_guard]
  stitch_chain scan_in\[$chain\] scan_out\[$chain\] $flops $buffer_master
}

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_macros
check_supplies place
estimate_parasitics -placement
report_stage place
save_stage place
