# Tile queues detailed route

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Open the global route with its guides
load_routed_stage global_route $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/global_route/$design.guide

# Route in detail, stopping after the time limit
set dir [stage_dir route]
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit

# Check the wires and antennas
check_antennas -report_file $dir/antennas.rpt
check_routed_wiring

# Repair timing on the extracted wires
repair_routed -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]

# Check and save
check_constrained
check_supplies route
report_stage route
report_corners route
count_cells route
save_stage route
