# Trial global route of a placed level

set design $::env(DESIGN)
source flow/$design/setup.tcl
set_thread_count $threads

# Open the placement
load_stage place slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route globally and report the overflow by layer
set dir [stage_dir congestion]
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns
report_tns
