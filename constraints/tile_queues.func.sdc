# Tile queues, functional mode

# Core clock, 850 MHz unless the 900 MHz grade's file has set the period
if {![info exists core_period]} {
  set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port loads and drivers
set_load 4 [all_outputs]

# Leave the drivers out when NO_PORT_DRIVERS is set, because the block's
# timing views would otherwise count the driver into every arc.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}

# Port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tile ports
set tile_inputs [get_ports {tile_inject_valid tile_inject_flit tile_eject_ready}]
set tile_outputs [get_ports {tile_inject_ready tile_eject_valid tile_eject_flit}]
set_input_delay {*}$outside -max 570 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 570 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Reset and eject write from top registers
set from_top [get_ports {rst eject_write}]
set_input_delay {*}$outside -max 300 $from_top
set_input_delay {*}$outside -min 0 $from_top

# Inject selects from the allocator's registers at the notch floor
set inject_selects [get_ports {ctl_inject_pop ctl_inject_class}]
set_input_delay {*}$outside -max 240 $inject_selects
set_input_delay {*}$outside -min 0 $inject_selects

# Inject heads and queue events to the allocator
set to_allocator [get_ports {inject_head_valid inject_head_header inject_popped eject_freed}]
set_output_delay {*}$outside -max 810 $to_allocator
set_output_delay {*}$outside -min 0 $to_allocator

# Inject bus to the lanes
set_output_delay {*}$outside -max 540 [get_ports inject_flit]
set_output_delay {*}$outside -min 0 [get_ports inject_flit]

# Ejected flit from the eject chain
set_input_delay {*}$outside -max 700 [get_ports eject_flit]
set_input_delay {*}$outside -min 0 [get_ports eject_flit]

# Scan chain ends
set_input_delay {*}$outside -max 650 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 650 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
