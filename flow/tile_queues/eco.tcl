# Tile queues changes on the routed layout

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Open the routed layout and time it on extracted wires
load_routed_stage route $corners
set_max_transition $output_slew [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed
report_corners eco routed

# Mend the router's last violations on the standing wires
set dir [stage_dir eco]
set left [finish_routing]
puts "eco: $left router violations left"

# Mend what the extracted wires still miss, in a few rounds of repair and
# routing with a bounded route. Hold is aimed 4 ps past the margin, as on
# the lane, where sign-off read the fast corner's hold that much worse than
# this extraction. One round alone was taken back in whole, which left the
# slews of the detoured nets.
unset_dont_use $hold_cells
set hold_target [expr {$eco_hold_margin + 4}]
repair_routed 3 0 $hold_target $kit_dir/rcx_patterns.rules $eco_route_time_limit \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/drc.rpt]

# Take up the wires of the nets at the violations that are left and route
# them again, a bounded round at a time. A round that leaves more
# violations is taken back.
set left [count_markers $dir/markers_0.rpt]
for {set round 1} {$round <= $eco_marker_rounds && $left > 0} {incr round} {
  set names {}
  set file [open $dir/markers_[expr {$round - 1}].rpt]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  close $file

  trial_begin
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detailed $eco_round_time_limit -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  set count [count_markers $dir/markers_$round.rpt]
  puts "eco: round $round took up [llength $names] nets, $left violations before, $count after"
  if {$count >= $left} {
    trial_end undo
    break
  }
  trial_end keep
  set left $count
}
check_routed_wiring
check_routed_rules $dir/drc.rpt

# Check and save
check_constrained
check_supplies eco
extract_routed
report_stage eco
report_corners eco
count_cells eco
save_stage eco
