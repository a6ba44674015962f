# Ring stop placement

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the floorplan
load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair for limits and timing only, not against switching neighbours
skip_noise_repair
# Keep the margin that the A1 change needs in the swap buffers' grants
hold_grant_margin

# Estimate signal wires on M4 and M5. The platform's figure fits blocks whose
# nets stay on M2 and M3, and spaces the repeaters of the top's buses, which
# route on M4 and above, three times too close.
set_wire_rc -signal -layers $estimate_layers

# Keep the nets that the revision A1 change taps under their names, so that
# its script finds them in the routed database
set_dont_touch [get_nets {token_inserted u_register_file.status_write u_register_file.status_write_data}]

# Keep the grant and north bid buffers and the status tie that the change
# rewires or taps, since the timing repair removes buffers
set rewired [get_cells {u_allocator.g_buffer*.g_contested.u_grant_south.u_cell
  u_allocator.g_buffer*.g_contested.u_north_bid.u_cell u_register_file.u_status_tie.u_cell}]
if {[llength $rewired] != 5} {
  error "found [llength $rewired] of the 5 cells that the revision A1 change rewires or taps"
}
set_dont_touch $rewired

# Swap in scan flops
swap_scan_flops scan_en

# Rebuild the eject chain lane by lane. Synthesis merges the four links of
# each bit into two gates fed from lanes far apart, whose wires would cross
# the middle lanes three times on M7. Each bit gets one gate a lane instead,
# in the channel above that lane under its flit pins, fed from the link
# below.
set db [ord::get_db]
set lanes [lsort [find_instances u_lane*]]
set queues [lindex [find_instances u_queues] 0]
set selects {}
foreach inst $lanes {
  regexp {u_lane([0-9]+)} [plain_name $inst] -> lane
  set flop [lindex [find_instances "u_allocator.ctl_eject\[$lane\]*"] 0]
  set select [odb::dbNet_create [block] eject_select_$lane]
  set inverter [odb::dbInst_create [block] [$db findMaster $eject_select_master] eject_select_$lane]
  [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
  [$inverter findITerm Y] connect $select
  $inverter setLocation {*}[$flop getLocation]
  $inverter setPlacementStatus PLACED
  lappend selects $select
}

set old_gates {}
set anchors {}
set select_pins [dict create]
foreach iterm [$queues getITerms] {
  if {![regexp {^eject_flit\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
    continue
  }
  set target [$iterm getNet]
  foreach driver [$target getITerms] {
    if {[$driver isOutputSignal]} {
      lappend old_gates [[$driver getInst] getName]
      $driver disconnect
    }
  }
  set previous ""
  foreach inst $lanes select $selects {
    regexp {u_lane([0-9]+)} [plain_name $inst] -> lane
    set pin [$inst findITerm flit_out_north\[$bit\]]
    set name eject_link_${lane}_$bit
    if {$previous eq ""} {
      set gate [odb::dbInst_create [block] [$db findMaster $eject_first_master] $name]
      [$gate findITerm A] connect [$pin getNet]
      set select_pin [$gate findITerm B]
    } else {
      set gate [odb::dbInst_create [block] [$db findMaster $eject_link_master] $name]
      [$gate findITerm A1] connect [$pin getNet]
      set select_pin [$gate findITerm A2]
      [$gate findITerm B] connect $previous
    }
    if {$inst eq [lindex $lanes end]} {
      set output $target
    } else {
      set output [odb::dbNet_create [block] $name]
    }
    [$gate findITerm Y] connect $output
    lassign [$pin getAvgXY] found x y
    lappend anchors [list $gate $x [expr {$y + [dbu $block_halo]}]]
    dict lappend select_pins $lane [list $x $y $select_pin]
    set previous $output
  }
}

# Drive each lane's select through one buffer for every group of links, at
# the middle of its group, so that no select wire spans the channel
set repeater_offset [dbu $repeater_rows]
foreach inst $lanes select $selects {
  regexp {u_lane([0-9]+)} [plain_name $inst] -> lane
  set members [lsort -integer -index 0 [dict get $select_pins $lane]]
  for {set first 0} {$first < [llength $members]} {incr first $eject_select_group} {
    set group [lrange $members $first [expr {$first + $eject_select_group - 1}]]
    set name eject_select_${lane}_[expr {$first / $eject_select_group}]
    set buffer [odb::dbInst_create [block] [$db findMaster $eject_select_buffer] $name]
    set net [odb::dbNet_create [block] $name]
    [$buffer findITerm A] connect $select
    [$buffer findITerm Y] connect $net
    set sum 0
    foreach member $group {
      lassign $member x y select_pin
      $select_pin connect $net
      incr sum $x
    }
    set y [expr {$y + [dbu $block_halo] + 2 * $repeater_offset}]
    lappend anchors [list $buffer [expr {$sum / [llength $group]}] $y]
  }
}

# Remove the merged gates and the logic that fed only them
set dead $old_gates
set removed 0
while {[llength $dead] > 0} {
  set next {}
  foreach name [lsort -unique $dead] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend next [[$other getInst] getName]
        }
      }
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    incr removed
    foreach net $outputs {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set dead $next
}

puts "eject chain: $removed merged gates replaced by [llength [concat {*}[dict values $select_pins]]] links"

# Repeat the inject bus in every channel. Each bit gets a buffer beside the
# inject pin of every lane but the lowest, fed from the buffer in the
# channel above, so that the bus drops straight down over the lanes on M7.
# Repair would otherwise space its buffers for the estimated wire and push
# those that fall over a lane out to the lanes' ends. The lowest lane's pin
# hangs on the wire of the repeater above, since a repeater beside it would
# drive only its own pin and add a stage to the longest path of the bus.
set lowest [lindex $lanes 0]
foreach iterm [$queues getITerms] {
  if {![regexp {^inject_flit\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
    continue
  }
  set previous [$iterm getNet]
  foreach inst [lreverse $lanes] {
    regexp {u_lane([0-9]+)} [plain_name $inst] -> lane
    set pin [$inst findITerm inject_flit\[$bit\]]
    if {$inst eq $lowest} {
      $pin disconnect
      $pin connect $previous
      continue
    }
    set name inject_repeater_${lane}_$bit
    set repeater [odb::dbInst_create [block] [$db findMaster $inject_repeater_master] $name]
    set output [odb::dbNet_create [block] $name]
    $pin disconnect
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $output
    $pin connect $output
    lassign [$pin getAvgXY] found x y
    lappend anchors [list $repeater $x [expr {$y + [dbu $block_halo] + $repeater_offset}]]
    set previous $output
  }
}

# Keep the inject repeaters through the repairs of placement and the clock
# tree, which took out up to three of the four repeaters of a bit and left
# its far lanes on one driver (run ring_stop-12). The global route stage
# sizes them.
set_dont_touch [get_cells inject_repeater_*]

# Hold the links, select buffers and repeaters at their bits while the rest
# is placed
foreach anchor $anchors {
  lassign $anchor inst x y
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place for timing. The placer's own repair passes buffered the buses for
# wires that were not yet in place and left 15,000 to 20,000 buffers that
# the repair after placement does not need, so only that repair changes the
# netlist.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Free them for repair and legalization
foreach anchor $anchors {
  [lindex $anchor 0] setPlacementStatus PLACED
}

# Stitch the clk flops from west to east into segments ahead of
# tile_queues' chains, each ending near the queues' scan input, and the
# reg_clk flops into a chain of their own. No chain or segment ends on a
# synchronizer's first stage.
set segments [split_by_location [scan_flops clk] [llength $queue_chains]]
foreach chain $queue_chains flops $segments {
  set index [lsearch $queue_chains $chain]
  set pin [$queues findITerm scan_in\[$index\]]
  lassign [$pin getAvgXY] found x y
  set flops [end_near [serpentine $flops $scan_column] $x $y]
  set flops [keep_off_chain_end $flops $chain_end_guard]
  stitch_segment scan_in\[$chain\] $pin $flops $buffer_master
}
set flops [keep_off_chain_end [serpentine [scan_flops reg_clk] $scan_column] $chain_end_guard]
stitch_chain scan_in\[$register_chain\] scan_out\[$register_chain\] $flops $buffer_master

# Buffer every port, since sign-off wants a buffer at each one and many
# ports meet a partition pin directly
buffer_ports

# Add the spare cells, aimed at 15 um of every point rather than 22, so
# that a point keeps each type within 25 um once revision A1 has used the
# sets nearest to its change: with 22 um the points beside the allocator
# were left 33.9 um from a NOR2 after A1 (run ring_stop_a1-04)
place_spares 0.025 25.0 $spare_margin

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_macros
check_supplies place
estimate_parasitics -placement
report_stage place
save_stage place
