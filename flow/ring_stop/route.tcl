# Ring stop detailed route

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the global route with its guides
load_routed_stage global_route $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/global_route/$design.guide

# Route in detail. The route is stopped at its time limit, and what it
# leaves is mended on the routed database by the change stage.
set dir [stage_dir route]
route_detailed $route_time_limit -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations

# Check the wires and antennas
check_antennas -report_file $dir/antennas.rpt
check_routed_wiring

# Check and save
check_constrained
check_supplies route
extract_routed
report_stage route
report_corners route
count_cells route
save_stage route
