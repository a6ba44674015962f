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
set upsized 0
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
      set inst [$pin getInst]

      # Give an output at least an INVx4 or a BUFx4, since the top hangs its
      # wire on the pin (flit_out_north[429] from an INVx1 35 um away slewed
      # at 0.352 ns at the top, run ring_stop-14)
      set master_name [[$inst getMaster] getName]
      if {!$input && [$pin isOutputSignal]
          && [regexp {^(INV|BUF)x(p33|p67|1|2|3)(f?)_(.*)$} $master_name -> kind size strong suffix]} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x4_$suffix]
        incr upsized
      }
      $inst setDoNotTouch 1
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
puts "place: $buffered ports buffered, $upsized output drivers upsized"

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the scan flops into chains by location, from west to east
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
