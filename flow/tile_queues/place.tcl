# Tile queues placement

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Open the floorplan
load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in scan flops
swap_scan_flops scan_en

# Keep the prefetch counts, head pointers, head selects and head valid bits
# of the inject queues in the south band beside the allocator's pins. The
# head select, from these registers through the header mux to
# inject_head_header, has 266 ps at the grade. Left free, the placer had set
# the class 1 count 62 um north, amid the 540 bits that its select also
# reaches, which put 110 um of wire on that path (run tile_queues-08), and
# the registered selects went the same way (run tile_queues-24).
set head_registers [concat \
  [find_instances {g_class*.u_inject.prefetch_count*}] \
  [find_instances {g_class*.u_inject.prefetch_head*}] \
  [find_instances {g_class*.u_inject.oldest_select*}] \
  [find_instances {g_class*.u_inject.g_header_select.copy*}] \
  [find_instances {g_class*.u_inject.second_select*}] \
  [find_instances {g_class*.u_inject.head_valid*}]]
set allocator_x {}
foreach port [ports_matching {ctl_inject_* inject_head_*}] {
  set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  lappend allocator_x [microns [$box xMin]]
}
set allocator_x [lsort -real $allocator_x]
set head_reach 15.0
confine_cells head_registers $head_registers [list [list \
  [expr {[lindex $allocator_x 0] - $head_reach}] 0 \
  [expr {[lindex $allocator_x end] + $head_reach}] $south_band]]

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the scan flops into chains by location, from west to east. Within
# a chain the flops of each clock gate stay together, because a chain that
# hops between gated branches every few flops needs a hold buffer on most of
# its links.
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
