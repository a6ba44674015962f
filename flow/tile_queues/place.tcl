# Tile queues placement

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Open the floorplan
load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in scan flops
swap_scan_flops scan_en

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the west and east halves into the two chains. Within a chain the
# flops of each clock gate stay together, because a chain that hops between
# gated branches every few flops needs a hold buffer on most of its links.
set chains [split_by_location [scan_flops] $chain_count]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set branches [dict create]
  foreach inst [lindex $chains $chain] {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set flops {}
  foreach branch [lsort [dict keys $branches]] {
    lappend flops {*}[serpentine [dict get $branches $branch] $scan_column]
  }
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
check_macros
check_supplies place
estimate_parasitics -placement
report_stage place
save_stage place
