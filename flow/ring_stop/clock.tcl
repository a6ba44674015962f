# Ring stop clock tree

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the placement at both corners
load_stage place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build clk and reg_clk from their ports on the south edge. The tree builder
# reads each partition's insertion delay from its timing view and feeds its
# clock pin that much earlier, so that registers on both sides of a
# partition edge see the same clock.
build_clock_tree $clock_skew $clock_slew
estimate_parasitics -placement

# Time the ports from the tree
constrain_built_tree $sdc_file
estimate_parasitics -placement
report_clock_skew
report_macro_clocks clk

# Repair setup, then hold at both corners with the delay cells allowed
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_macros
check_supplies cts
estimate_parasitics -placement
report_clock_skew
report_stage cts
report_corners cts
count_cells cts
save_stage cts
