# Tile queues global route

source flow/tile_queues/setup.tcl
source flow/tile_queues/ports.tcl
set_thread_count $threads

# Open the clock tree stage
load_routed_stage cts $corners
set_max_transition $output_slew [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally. The overflow that remains lies within the reserve, since
# the same route without it has none.
set dir [stage_dir global_route]
global_route -congestion_report_file $dir/congestion.rpt -verbose -allow_congestion

# Repair on the global routes and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental

# Buffer each port that still meets logic. An output is judged by its
# driver alone, so an output whose buffer also feeds logic inside is left
# as it is. The repairs behind the tree buffer most ports, and buffering
# the 1,647 that met logic at the tree cost 28 ps at global route.
set buffered 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set logic 0
  foreach iterm [$net getITerms] {
    if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_net
    incr buffered
  }
}
puts "cells: $buffered port buffers"

# Give each output whose buffer or inverter also feeds logic inside a copy
# of that cell of its own. The inject heads' inverters also feed the inject
# bus mux of the header bits, which then waited on the head port's wire, and
# the block's timing view charged those bus bits for the port's load too.
set copied 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver ""
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr others
    }
  }
  if {$driver eq "" || $others == 0} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [$inst findITerm A]
  if {$input eq "NULL" || ![regexp {^(BUF|INV)} [$master getName]]} {
    continue
  }
  # The port's net keeps the port's name, because sign-off joins a port to
  # the net of its name, and the inner loads take a new one.
  set copy [odb::dbInst_create [block] $master port_copy_$copied]
  set port_name [$net getName]
  $net rename port_copy_net_$copied
  set port_net [odb::dbNet_create [block] $port_name]
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $port_net
  $bterm connect $port_net
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr copied
}
puts "cells: $copied port drivers copied"

# Repair with the scan enable switching, as at the tree, then setup and hold.
# Slews keep a fifth of their limit in hand, because the port nets are held
# behind this repair, and the detailed route took two tile inputs' wires to
# their hold buffers past the limit (run tile_queues-09).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20

# Buffer at its pin each input whose wire still reaches a load at over that
# margin, and repair again behind the new buffers. A tile input with an
# inverter 64 um from its pin slewed at 0.353 ns at sign-off, and no repair
# can reach a port's own net (run tile_queues-26).
set slow [buffer_slow_inputs 0.8]
puts "cells: $slow slow inputs buffered"
if {$slow > 0} {
  repair_design -slew_margin 20
}
set_case_analysis 0 [get_ports scan_en]

# Hold every port net as it is from here on, so that the repairs can still
# size the port buffers but take none out. Held only after the global
# route's setup repair, 18 ports lost their buffers to it (run
# tile_queues-12).
set held 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    incr held
  }
}
puts "cells: $held port nets held"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
check_placement

# Check and save
check_constrained
check_supplies global_route
estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
count_cells global_route
write_guides $dir/$design.guide
save_stage global_route
