# Tile queues clock tree

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Open the placement at both corners
load_stage place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the register tree without the SRAMs, then hang each SRAM a little
# ahead of the registers beside it, counting those behind clock gates,
# which hold most of this block's flops. The tree takes LVT buffers alone. Left
# to itself it took RVT ones, and with 430 ps of insertion the flow charged
# the class select path 65 ps at the slow corner, because it derates the
# late and early arrivals of the register that the port budgets count from
# apart.
set_dont_use $slow_clock_buffers
set sram_clocks [detach_macro_clocks]
build_clock_tree $clock_skew $clock_slew
attach_macro_clocks $sram_clocks $sram_clock_buffer $sram_clock_levels 1
estimate_parasitics -placement
balance_clock_tree $clock_skew
unset_dont_use $slow_clock_buffers

# Time the ports from the tree
constrain_built_tree $sdc_file
set_max_transition $output_slew [all_outputs]
estimate_parasitics -placement
report_clock_skew
report_macro_clocks clk

# Repair the limits with the scan enable switching, since the constraints
# hold it at 0 and its tree then keeps the slews that sign-off reads in
# every mode
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold at both corners with the delay cells allowed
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
