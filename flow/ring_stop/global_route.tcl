# Ring stop global route

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the clock tree stage
load_routed_stage cts $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Repair for limits and timing only. Against switching neighbours the
# repair buffered some 20,000 nets into or over the partitions, which no
# limit asks for.
skip_noise_repair
hold_grant_margin

# Route globally
set dir [stage_dir global_route]
global_route -congestion_report_file $dir/congestion.rpt -verbose -allow_congestion

# Repair on the global routes and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# Free the inject repeaters, which placement and the tree kept as they were,
# and size them with every buffer kept, so that each bit keeps one repeater
# a channel
unset_dont_touch [get_cells inject_repeater_*]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
check_placement

# Check and save
check_constrained
check_macros
check_supplies global_route
estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
count_cells global_route
write_guides $dir/$design.guide
save_stage global_route
