# Hartland-RS top level, scan shift

# The core period of the part's grade bounds the resets and crossings below:
# 850 MHz unless the 900 MHz grade's file has set it
if {![info exists core_period]} {
  set core_period 1176
}

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

# Port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ports on clk
set core_inputs [get_ports {ring_in_* throttle_in_* tile_inject_valid tile_inject_flit tile_eject_ready scan_in[10:0]}]
set core_outputs [get_ports {ring_out_* throttle_out_* tile_inject_ready tile_eject_valid tile_eject_flit scan_out[10:0]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata[15:0] scan_in[11]}]
set register_outputs [get_ports {reg_ack reg_rdata scan_out[11]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Unread write data
# reg_wdata[31:16] drive nothing, so their delay is taken from the clock
# alone, as in functional mode.
set unread_inputs [get_ports {reg_wdata[31:16]}]
set_input_delay -clock reg_clk -max 4000 $unread_inputs
set_input_delay -clock reg_clk -min 0 $unread_inputs

# Asynchronous resets

# Both resets assert asynchronously into their synchronizers' clear pins.
# Bound each to one core period, so that the reset net is buffered like a
# timed net, and leave hold out because the synchronizer releases it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk

# The two shift clocks come from separate ports and stay asynchronous. The
# crossings keep the functional bound of one core period, because the held
# data must settle before the synchronized level that qualifies it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The crossing has no hold relation because the clocks are asynchronous.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Likewise for the acknowledge, core-ready and read data into reg_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The crossing has no hold relation because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
