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
set allocator_x {}
foreach port [ports_matching {ctl_inject_* inject_head_*}] {
  set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  lappend allocator_x [microns [$box xMin]]
}
set allocator_x [lsort -real $allocator_x]
set head_reach 15.0
set allocator_east [expr {[lindex $allocator_x end] + $head_reach}]

# The class 1 header pair stands under the allocator's pins. Class 0's head
# registers stay west of it, beside the header logic of their own class,
# and class 1's stay in its gap and east of it. With the whole window open
# to both, class 0's registers went into class 1's gap, and their selects,
# with the nets of class 0's headers, crossed the west SRAM of that pair
# where the router left its violations (run tile_queues-26).
proc header_edge {class bank side} {
  set box [[lindex [find_instances "g_class\[$class\].u_inject.g_bank\[$bank\].u_memory.u_header"] 0] getBBox]
  return [microns [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
}
set class_count [llength [find_instances {g_class*.u_inject.g_bank[0].u_memory.u_header}]]
set last_class [expr {$class_count - 1}]
set pair_west [header_edge $last_class 0 west]
for {set class 0} {$class < $class_count} {incr class} {
  set head_registers {}
  foreach pattern {prefetch_count* prefetch_head* oldest_select* g_header_select.copy* second_select* head_valid*} {
    lappend head_registers {*}[find_instances "g_class\[$class\].u_inject.$pattern"]
  }
  if {$class < $last_class} {
    set box [list [expr {[header_edge $class 1 east] + $sram_halo_x}] 0 [expr {$pair_west - $sram_halo_x}] $south_band]
  } else {
    set box [list $pair_west 0 $allocator_east $south_band]
  }
  confine_cells head_registers_$class $head_registers [list $box]
}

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
