# Hartland-RS top level, functional mode

# Core clock, 850 MHz unless the 900 MHz grade's file has set the period
if {![info exists core_period]} {
  set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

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

# Ring and throttle ports
set neighbour_inputs [get_ports {ring_in_* throttle_in_*}]
set neighbour_outputs [get_ports {ring_out_* throttle_out_*}]
set_input_delay {*}$core -max 590 $neighbour_inputs
set_input_delay {*}$core -min 0 $neighbour_inputs
set_output_delay {*}$core -max 590 $neighbour_outputs
set_output_delay {*}$core -min 0 $neighbour_outputs

# Tile ports
set tile_inputs [get_ports {tile_inject_valid tile_inject_flit tile_eject_ready}]
set tile_outputs [get_ports {tile_inject_ready tile_eject_valid tile_eject_flit}]
set_input_delay {*}$core -max 470 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 470 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata[15:0]}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Unread write data
# No register field lies above bit 15, so reg_wdata[31:16] drive nothing.
# Their delay is taken from the clock alone. Counted from a register's clock
# pin, as above, each port would end a path without a check once the tree
# is built.
set unread_inputs [get_ports {reg_wdata[31:16]}]
set_input_delay -clock reg_clk -max 4000 $unread_inputs
set_input_delay -clock reg_clk -min 0 $unread_inputs

# Scan chain ends take the budget of their domain's ports. Chains 0 to 10
# are on clk and chain 11 is on reg_clk.
set_input_delay {*}$core -max 590 [get_ports {scan_in[10:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[10:0]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[10:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[10:0]}]
set_input_delay {*}$register -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[11]}]

# Asynchronous resets

# Both resets assert asynchronously into their synchronizers' clear pins.
# Bound each to one core period, so that the reset net is buffered like a
# timed net, and leave hold out because the synchronizer releases it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk

# The held address, data and access kind are read in clk only after the
# request level has passed a two-flop synchronizer. Bound them to one core
# period so that they settle before that request can be seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The crossing has no hold relation because the clocks are asynchronous.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge and core-ready levels pass two-flop synchronizers, and the
# read data is held in clk while the acknowledge is high. Bound them to one
# core period so that the data settles before the acknowledge can be seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The crossing has no hold relation because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
