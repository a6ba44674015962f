# Ring lane clock tree

source flow/ring_lane/setup.tcl
set_thread_count $threads

# Open the placement at both corners
load_stage place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the register tree without the SRAMs
set sram_clocks [detach_macro_clocks]
build_clock_tree $clock_skew $clock_slew
attach_macro_clocks $sram_clocks $sram_clock_buffer $sram_clock_levels
estimate_parasitics -placement
balance_clock_tree $clock_skew

# Time the ports from the tree
constrain_built_tree $sdc_file
estimate_parasitics -placement
report_clock_skew
report_macro_clocks clk

# Repair setup, then hold at both corners with the delay cells allowed
repair_all_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_supplies cts
estimate_parasitics -placement
report_clock_skew
report_stage cts
report_corners cts
count_cells cts
save_stage cts
