# Ring lane changes on the routed layout

source flow/ring_lane/setup.tcl
set_thread_count $threads

# Open the routed layout and time it on extracted wires
load_routed_stage route $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed
report_corners eco routed
set dir [stage_dir eco]

# Relay slow input ports
# A port buffer that the placer set beside its logic, across the lane from
# its pin, leaves the outside driver a wire of up to 190 um. Such ports get a
# strong buffer beside the pin, added here so that only their nets are routed
# again. The target lies well under the 0.32 ns limit, because sign-off has
# read these slews up to 5% from this extraction, and up to 60% more where
# the later rounds reroute a wire (ring_in_flit[407], 97 um: 218 ps here and
# 345 ps at sign-off). Times are in ps, as in the constraints.
set relay_slew 200
set relay_master $port_strong_buffer_master
set core [[block] getCoreArea]
set relays {}
set relay_nets {}
foreach port [[block] getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || $name eq "clk"} {
    continue
  }
  set slew 0
  foreach pin [$net getITerms] {
    set load [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  if {$slew <= $relay_slew} {
    continue
  }
  lappend relays [list $port $net $slew]
}

# Lock every placed cell, so that only the relays move
set placed {}
foreach inst [[block] getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ni {NONE UNPLACED}} {
    lappend placed $inst $status
    $inst setPlacementStatus LOCKED
  }
}

# Insert each relay at its pin, inside the core
global_route -start_incremental
foreach relay $relays {
  lassign $relay port net slew
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 1]), [$core xMax] - [dbu 1])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 1]), [$core yMax] - [dbu 1])}]
  set plain [string map {[ _ ] {}} [$port getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $relay_master \
    -location [list [microns $x] [microns $y]] \
    -buffer_name port_relay_$plain -net_name port_relay_net_$plain

  # Name the relay and its net after the port, since the tool appends a
  # count to the names it is given
  set buffer [[lindex [$net getITerms] 0] getInst]
  set inside [[$buffer findITerm Y] getNet]
  $buffer rename port_relay_$plain
  $inside rename port_relay_net_$plain
  $buffer setDoNotTouch 1
  lappend relay_nets $net $inside
  puts [format "eco: relay %s at %s, %.0f ps before" [$buffer getName] [$port getName] $slew]
}

# Split slow scan enable nets
# The tree that the repairs built for the scan enable can leave 20 flops on
# one buffer, which sign-off read at 0.351 ns of slew against 0.32 ns (run
# ring_lane-25), or nine inverters on one INVx1, read at 0.401 ns (run
# ring_lane-27). Such a net over the target, whatever its loads, gets a
# second buffer beside its western half of the pins and a driver of at
# least four times the unit drive, and both nets are routed again with the
# relays. With the split alone the nine inverters still read 0.331 ns.
# The enable is released from its case analysis while the slews are read,
# since the timer propagates no transition on a net held constant.
unset_case_analysis [get_ports scan_en]
set enable_slew 250
set enable_splits 0
set pending [list [[block] findNet scan_en]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads {}
  set slew 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]/[[$pin getMTerm] getName]]
    set load [get_pins -quiet $name]
    if {$load ne ""} {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    lappend loads [list [lindex [$inst getLocation] 0] $pin]
  }
  if {$slew <= $enable_slew || [llength $loads] < 2} {
    continue
  }
  set half [lrange [lsort -integer -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer_master] scan_enable_split_$enable_splits]
  set leaf [odb::dbNet_create [block] scan_enable_split_net_$enable_splits]
  set x 0
  set y 0
  foreach entry $half {
    set pin [lindex $entry 1]
    lassign [[$pin getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    $pin disconnect
    $pin connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf

  # drive the remaining half from a cell of four times the unit drive
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[regexp {^(INV|BUF)x([0-9]+)_(.*)$} [[$driver_inst getMaster] getName] -> kind drive rest] && $drive < 4} {
      set stronger [[ord::get_db] findMaster ${kind}x4_$rest]
      if {$stronger ne "NULL"} {
        $driver_inst swapMaster $stronger
        $driver_inst setPlacementStatus PLACED
        lappend relay_nets [[$driver_inst findITerm A] getNet]
      }
    }
  }
  $buffer setLocation [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend relay_nets $net $leaf
  incr enable_splits
  puts [format "eco: scan enable net %s split, %d of %d pins moved, %.0f ps before" \
    [$net getName] [llength $half] [llength $loads] $slew]
}
set_case_analysis 0 [get_ports scan_en]
connect_supplies
detailed_placement
foreach {inst status} $placed {
  $inst setPlacementStatus $status
}
check_placement

# Route the relayed nets again
foreach net $relay_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_detailed 600 -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
extract_routed
puts "eco: [llength $relays] input ports relayed"

# Mend the router's last violations on the standing wires
set left [finish_routing]
puts "eco: $left router violations left"

# Mend what the extracted wires still miss, in one round of repair and
# routing. Hold is aimed 4 ps past the margin, because sign-off read the
# fast corner's hold 4 ps worse than this extraction on the first routed
# lane.
unset_dont_use $hold_cells
set hold_target [expr {$eco_hold_margin + 4}]
repair_routed 1 0 $hold_target $kit_dir/rcx_patterns.rules 600 \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/drc.rpt]

# Take up the wires of the nets at the violations that are left and route
# them again, since the router alone stalls on them at the SRAMs' corners.
# A round that leaves more violations is taken back.
set left [count_markers $dir/markers_0.rpt]
for {set round 1} {$round <= 4 && $left > 0} {incr round} {
  set names {}
  set file [open $dir/markers_[expr {$round - 1}].rpt]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  close $file

  trial_begin
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detailed 300 -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  set count [count_markers $dir/markers_$round.rpt]
  puts "eco: round $round took up [llength $names] nets, $left violations before, $count after"
  if {$count >= $left} {
    trial_end undo
    break
  }
  trial_end keep
  set left $count
}
check_routed_wiring
check_routed_rules $dir/drc.rpt

# Check and save
check_constrained
check_supplies eco
extract_routed
report_stage eco
report_corners eco
count_cells eco
save_stage eco
