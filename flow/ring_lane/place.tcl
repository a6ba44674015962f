# Ring lane placement

source flow/ring_lane/setup.tcl
set_thread_count $threads

# Open the floorplan
load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in scan flops
swap_scan_flops scan_en

# Buffer every port that meets logic. The buffers go in ahead of the global
# placement, which sets each one beside its logic,
# because the south pins stand under the SRAMs, where there are no rows. The
# repair would take most of them out again, so they are kept from it, and a
# port with more than two loads gets a strong one. Outputs whose net feeds
# nothing inside are left to the repair, which buffers them.
set buffered 0
foreach port [[block] getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || [$net isSpecial] || [string match scan_* $name] || $name eq "clk"} {
    continue
  }
  set pins [$net getITerms]
  set input [expr {[$port getIoType] eq "INPUT"}]
  if {!$input && [llength $pins] < 2} {
    continue
  }
  set bare 0
  foreach pin $pins {
    if {![regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    # keep the netlist's own port buffers, which the repair would otherwise
    # merge into the logic behind them
    foreach pin $pins {
      [$pin getInst] setDoNotTouch 1
    }
    continue
  }
  set master $port_buffer_master
  if {[llength $pins] > 2} {
    set master $port_strong_buffer_master
  }
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] port_buffer_$plain]
  set inside [odb::dbNet_create [block] port_net_$plain]
  foreach pin $pins {
    $pin disconnect
    $pin connect $inside
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  incr buffered
}
connect_supplies
puts "place: $buffered ports buffered"

# Place for timing
global_placement -timing_driven -density $place_density

# Pull far input buffers towards their pins
# The timing-driven placement sets an input's buffer beside its logic, which
# can leave the outside driver a wire across the lane (ring_in_flit[523],
# 135 um to its buffer: 0.41 ns of slew at sign-off). A buffer more than
# 80 um from a pin that has rows beside it is pulled along the line to its
# pin until it stands 30 um from it, and the repair buffers the wire behind
# it. Set at the pins themselves, 369 buffers crowded the west edge and the
# router stopped at 915 violations. Pins under the SRAMs keep theirs.
set core [[block] getCoreArea]
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach port [[block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match port_buffer_* [$buffer getName]]} {
    continue
  }
  set box [$port getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set under_macro 0
  foreach macro $macro_boxes {
    if {$pin_x >= [$macro xMin] && $pin_x <= [$macro xMax] && $pin_y >= [$macro yMin] && $pin_y <= [$macro yMax]} {
      set under_macro 1
    }
  }
  lassign [$buffer getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$under_macro || $distance <= [dbu 80]} {
    continue
  }
  set share [expr {[dbu 30] / double($distance)}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set new_x [expr {round($pin_x + ($x - $pin_x) * $share)}]
  set new_y [expr {round($pin_y + ($y - $pin_y) * $share)}]
  $buffer setLocation [expr {min(max($new_x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($new_y, [$core yMin]), [$core yMax] - $height)}]
  incr moved
}
puts "place: $moved input buffers pulled towards their pins"

# Stitch the west and east halves into the two chains
set chains [split_by_location [scan_flops] $chain_count]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [serpentine [lindex $chains $chain] $scan_column]
  stitch_chain scan_in\[$chain\] scan_out\[$chain\] $flops $buffer_master
}

# Add the spare cells
place_spares

# Repair and legalize
estimate_parasitics -placement
repair_all_nets
repair_timing -setup
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_macros $sram_orientations
check_supplies place
estimate_parasitics -placement
report_stage place
save_stage place
