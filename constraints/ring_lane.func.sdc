# Ring lane, functional mode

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

# Ring port. The valid and the header bits may change before the lane's
# mean clock, because the top's registers run ahead of the lane's, so the
# lane keeps their hold delay on its own flop branches, away from the
# arrival clock gate and the threshold compare. A data bit feeds its
# ring-in flop alone, so its hold delay costs the same on either side of the
# pin, and the top keeps it.
set ring_header [get_ports ring_in_valid]
for {set bit 0} {$bit < 28} {incr bit} {
  lappend ring_header [get_ports "ring_in_flit\[$bit\]"]
}
set_input_delay {*}$outside -max 650 [get_ports {ring_in_valid ring_in_flit}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_flit}]
set_input_delay {*}$outside -min -30 $ring_header
set_output_delay {*}$outside -max 650 [get_ports {ring_out_valid ring_out_flit}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_flit}]

# Reset, configuration and allocator selects from top registers
set from_top [get_ports {rst stop_id loop_threshold ctl_*}]
set_input_delay {*}$outside -max 220 $from_top
set_input_delay {*}$outside -min 0 $from_top

# The loop increment passes straight through the loop count mux to the
# outgoing flit's loop count bits. Their budgets are set together from the
# flat paths, which give the through path 210.7 ps in the worst copy at
# 1.111 ns, so that the lane's 158 ps lie inside it.
set_input_delay {*}$outside -max 190 [get_ports ctl_loop_increment]

# Arrival header and flags to the allocator
set arrival [get_ports {arrival_*}]
set_output_delay {*}$outside -max 940 $arrival
set_output_delay {*}$outside -min 0 $arrival

# Outgoing flit to the neighbours and the eject chain, its loop count bits
# apart
set flit_loop {}
foreach side {north south} {
  for {set bit 8} {$bit < 12} {incr bit} {
    lappend flit_loop [get_ports "flit_out_$side\[$bit\]"]
  }
}
set_output_delay {*}$outside -max 770 [get_ports {flit_out_north flit_out_south}]
set_output_delay {*}$outside -max 728 $flit_loop
set_output_delay {*}$outside -min 0 [get_ports {flit_out_north flit_out_south}]

# Swapped flits from the neighbours
set_input_delay {*}$outside -max 390 [get_ports {swap_in_north swap_in_south}]
set_input_delay {*}$outside -min 0 [get_ports {swap_in_north swap_in_south}]

# Inject bus from the queues
set_input_delay {*}$outside -max 800 [get_ports inject_flit]
set_input_delay {*}$outside -min 0 [get_ports inject_flit]

# Scan chain ends
set_input_delay {*}$outside -max 650 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 650 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
