# Tile queues placement

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Open the floorplan
load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in scan flops
swap_scan_flops scan_en

# Keep the inject bus mux near the south edge. Its selects arrive late and
# reach every bit, so a short select tree counts for more than short wires
# from the queues' registers.
set die [[block] getDieArea]
confine_cells inject_mux [output_cone [ports_matching inject_flit*] $mux_depth] \
  [list [list 0 0 [microns [$die xMax]] $mux_band]]

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the west and east halves into the two chains
set chains [split_by_location [scan_flops] $chain_count]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [serpentine [lindex $chains $chain] $scan_column]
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
