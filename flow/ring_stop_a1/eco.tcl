# Ring stop revision A1 change

source flow/ring_stop_a1/setup.tcl
set_thread_count $threads

# Open the routed A0 top and time it on its wires
set ::clock_tree_built 1
read_kit_liberty $corners $block_libs
read_db $a0_database
read_constraints $sdc_file
set_kit_rules
set_propagated_clock [all_clocks]
use_extraction_rules $kit_dir/rcx_patterns.rules
extract_routed
puts "eco: opened $a0_database"

# Cell by its netlist name, whose brackets the database escapes
proc find_cell {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no cell $name"
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [[block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc output_iterm {inst} {
  set outputs [signal_iterms $inst output]
  if {[llength $outputs] != 1} {
    error "eco: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc liberty_cell {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {[llength $cells] == 0} {
    error "eco: no Liberty cell for [[$inst getMaster] getName]"
  }
  return [lindex $cells 0]
}

proc is_buffer {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  return [get_property [liberty_cell $inst] is_buffer]
}

# Output value of a gate for a dict of its input pins' values, from its
# Liberty function
proc gate_value {inst values} {
  set master [[$inst getMaster] getName]
  set pin [pin_name [output_iterm $inst]]
  set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
  if {$function eq ""} {
    error "eco: $master/$pin has no function"
  }
  array set value $values
  set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
  return [expr $expression]
}

proc location {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] ok x y
    if {!$ok} {
      set object [$object getInst]
    } else {
      return [list $x $y]
    }
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Mean place of the pins on some nets
proc pin_centre {nets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no pins to place the change by"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Nets that carry one signal: the net itself and the outputs of the buffers
# and inverter pairs that it feeds
proc signal_copies {net} {
  set nets [list $net]
  set inverted [dict create [$net getName] 0]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_buffer $inst]} {
        set flip 0
      } elseif {[get_property [liberty_cell $inst] is_inverter]} {
        set flip 1
      } else {
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
        dict set inverted [$output getName] [expr {[dict get $inverted [$current getName]] ^ $flip}]
      }
    }
  }
  return [lmap copy $nets {expr {[dict get $inverted [$copy getName]] ? [continue] : $copy}}]
}

# Worst setup slack at the loads of a net, in ps
proc net_slack {net} {
  set worst inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[pin_name $iterm]]]
    if {[llength $pin] != 1} {
      continue
    }
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Copy of a signal to tap near a place: the nearest that keeps the margin
# of setup slack, else the one with the most slack. A tapped net is routed
# anew, and its wire can come back longer than A0's.
proc nearest_copy {net place} {
  global tap_slack_margin
  set best NULL
  set best_distance inf
  set most NULL
  set most_slack -inf
  foreach copy [signal_copies $net] {
    set slack [net_slack $copy]
    if {$slack > $most_slack} {
      set most $copy
      set most_slack $slack
    }
    if {$slack < $tap_slack_margin} {
      continue
    }
    foreach iterm [$copy getITerms] {
      set reach [distance [location $iterm] $place]
      if {$reach < $best_distance} {
        set best $copy
        set best_distance $reach
      }
    }
  }
  if {$best eq "NULL"} {
    set best $most
  }
  puts [format "eco: tap %s of %s, %s ps of slack" [$best getName] [$net getName] [net_slack $best]]
  return $best
}

# Clock port that a clock pin's net comes from through buffers and pairs
# of inverters alone, or nothing for a gated, generated or inverted clock
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && !$inverted} {
          return [$bterm getName]
        }
      }
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[get_property [liberty_cell $inst] is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return ""
    }
    set net [[lindex [signal_iterms $inst input] 0] getNet]
  }
  return ""
}

# A spare is free while its inputs are tied by a spare tie and its output
# drives nothing. The data pin alone counts on a flop, whose clock and scan
# pins sit on the chains.
proc spare_is_free {inst} {
  foreach iterm [signal_iterms $inst input] {
    if {[pin_name $iterm] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match spare_tie_* [[$driver getInst] getName]]} {
      return 0
    }
  }
  if {[[$inst getMaster] isSequential]} {
    return 1
  }
  set output [[output_iterm $inst] getNet]
  return [expr {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1}]
}

# Take the nearest free spare of a type, whose cells are named
# spare_TYPE_NUMBER by the spare placement
proc take_spare {type place {accept ""}} {
  global taken
  set best NULL
  set best_distance inf
  foreach inst [[block] getInsts] {
    if {![regexp "^spare_${type}_\\d+\$" [$inst getName]] || $inst in $taken || ![spare_is_free $inst]} {
      continue
    }
    if {$accept ne "" && ![{*}$accept $inst]} {
      continue
    }
    set reach [distance [location $inst] $place]
    if {$reach < $best_distance} {
      set best $inst
      set best_distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare $type"
  }
  lappend taken $best
  puts [format "eco: spare %s, %.1f um from the change" [$best getName] [microns $best_distance]]
  return $best
}

# Move a pin to another net. Spares, their ties and the kept nets are held
# against the repair, which the database also applies to edits, so the hold
# is lifted for the edit and set again at the end.
proc rewire {iterm net} {
  global touched held
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend touched [$net getName]
  }
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

# Drive a new net from a spare gate, its inputs given by pin
proc spare_gate {inst inputs output} {
  foreach {pin net} $inputs {
    rewire [$inst findITerm $pin] $net
  }
  rewire [output_iterm $inst] $output
}

# Value of a net from values of the nets where the change starts, through
# the gates that drive it
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "eco: $name is not driven"
  }
  set inst [$driver getInst]
  set pins {}
  foreach iterm [signal_iterms $inst input] {
    dict set pins [pin_name $iterm] [net_value [$iterm getNet] $values]
  }
  return [gate_value $inst $pins]
}

# Every assignment of values to some nets, as dicts by net name
proc assignments {nets} {
  set result [list {}]
  foreach net $nets {
    set next {}
    foreach partial $result {
      foreach bit {0 1} {
        lappend next [dict merge $partial [dict create [$net getName] $bit]]
      }
    }
    set result $next
  }
  return $result
}

# Record every cell, to show that the change adds, moves and remasters none
proc cell_record {} {
  set record [dict create]
  foreach inst [[block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

set dir [stage_dir eco]
set touched {}
set held {}
set taken {}
set before [cell_record]

# Count the router's violations on A0's wires
set a0_markers [llength [regexp -all -inline {violation type:} [marker_text $dir/a0_markers.rpt]]]
puts "eco: A0 has $a0_markers router violations"
set file [open $dir/a0_markers.txt w]
puts $file $a0_markers
close $file

# Change 1: the allocator rule at the contested write ports
# The buffer's input becomes south_bid && !(north_bid && north_at_threshold
# && !south_at_threshold). South_bid is the kept south grant buffer's input
# and north_bid the kept north bid buffer's output.
foreach buffer $contested_buffers {
  set grant_buffer [find_cell [format $grant_buffer_format $buffer]]
  set buffer_input [$grant_buffer findITerm A]
  set south_bid [$buffer_input getNet]
  set grant_south [[output_iterm $grant_buffer] getNet]
  set north_bid [[output_iterm [find_cell [format $north_bid_format $buffer]]] getNet]
  set south_lane [find_cell u_lane[expr {$buffer - 1}]]
  set north_lane [find_cell u_lane[expr {$buffer + 1}]]
  puts "eco: buffer $buffer: south bid [$south_bid getName], north bid [$north_bid getName]"

  # Place the change by the nets that it touches
  set place [pin_centre [list $south_bid $grant_south $north_bid]]

  # Build the new input and cut the buffer from south_bid
  set north_hold [new_net a1_north_hold_$buffer]
  set grant_input [new_net a1_grant_south_$buffer]
  set nand [take_spare nand2 $place]
  set mux [take_spare mux2 $place]
  set north_threshold [nearest_copy [[$north_lane findITerm $threshold_pin] getNet] [location $nand]]
  set south_threshold [nearest_copy [[$south_lane findITerm $threshold_pin] getNet] [location $mux]]
  spare_gate $nand [list A $north_bid B $north_threshold] $north_hold
  # Put south_bid on A2 and B2, which stand side by side in the AO22, so
  # that its jumper crosses no other pin. Across A1 and B1 it left an
  # end-of-line violation beside B2.
  spare_gate $mux [list A1 $north_hold A2 $south_bid B1 $south_threshold B2 $south_bid] $grant_input
  rewire $buffer_input $grant_input
  puts "eco: buffer $buffer: thresholds from [$south_threshold getName] and [$north_threshold getName]"

  # Check the wired gates against the rule
  set starts [list $south_bid $north_bid $north_threshold $south_threshold]
  foreach values [assignments $starts] {
    set south [dict get $values [$south_bid getName]]
    set north [dict get $values [$north_bid getName]]
    set north_at [dict get $values [$north_threshold getName]]
    set south_at [dict get $values [$south_threshold getName]]
    set expected [expr {$south && !($north && $north_at && !$south_at)}]
    if {[net_value $grant_input $values] != $expected} {
      error "eco: buffer $buffer: the wired gates differ from the rule at $values"
    }
  }
  puts "eco: buffer $buffer: wired gates match the rule over [llength $starts] inputs"
}

# Change 2: the sticky throttle flag in STATUS bit 2
# The spare flop holds the flag inverted, so that its QN drives the read
# path: D = rst || !(token_inserted || (!(status_write && status_write_data)
# && flag)).
set tie [find_cell $status_tie]
set flag [[output_iterm $tie] getNet]
set token [find_net $token_net]
set status_write [find_net $status_write_net]
set status_data [find_net $status_data_net]
set place [pin_centre [list $flag $token $status_write $status_data]]

proc on_core_clock {inst} {
  global core_clock
  return [expr {[clock_source [[$inst findITerm CLK] getNet]] eq $core_clock}]
}
set flop [take_spare flop $place on_core_clock]
set reset_flops [find_instances $core_reset_flop]
if {[llength $reset_flops] != 1 || [$reset_flops findITerm QN] eq "NULL" || [$reset_flops findITerm Q] ne "NULL"} {
  error "eco: no single core reset flop with QN alone"
}
set reset [nearest_copy [[$reset_flops findITerm QN] getNet] [location $flop]]
puts "eco: flag flop [$flop getName] on [[[$flop findITerm CLK] getNet] getName], reset from [$reset getName]"

# Cut the tie and hang the flop's chain output on the flag net
rewire [output_iterm $tie] NULL
set chain [[$flop findITerm QN] getNet]
foreach iterm [$chain getITerms] {
  if {[$iterm getInst] ne $flop} {
    rewire $iterm $flag
  }
}
rewire [$flop findITerm QN] $flag
if {[llength [$chain getITerms]] == 0 && [llength [$chain getBTerms]] == 0} {
  if {[$chain getWire] ne "NULL"} {
    odb::dbWire_destroy [$chain getWire]
  }
  set touched [lsearch -all -inline -not -exact $touched [$chain getName]]
  odb::dbNet_destroy $chain
}

# Wire the next state
set clear [new_net a1_status_clear_n]
set hold [new_net a1_flag_hold_n]
set next [new_net a1_flag_next_n]
spare_gate [take_spare nand2 $place] [list A $status_write B $status_data] $clear
spare_gate [take_spare aoi21 $place] [list A1 $clear A2 $flag B $token] $hold
spare_gate [take_spare mux2 $place] [list A1 $reset A2 $reset B1 $hold B2 $hold] $next
rewire [$flop findITerm D] $next

# Check the wired gates against the flag's next state
set starts [list $reset $token $status_write $status_data $flag]
foreach values [assignments $starts] {
  lassign [lmap net $starts {dict get $values [$net getName]}] rst set write data now
  set expected [expr {$rst ? 0 : ($set ? 1 : (($write && $data) ? 0 : $now))}]
  if {[net_value $next $values] != !$expected} {
    error "eco: the flag's gates differ from its next state at $values"
  }
}
puts "eco: flag gates match the next state over [llength $starts] inputs"

# Hold the spares and kept nets again
foreach object $held {
  $object setDoNotTouch 1
}

# Take up the wires of every touched net
set touched [lsort -unique $touched]
foreach name $touched {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $taken] spares taken, [llength $touched] nets to route: [join $touched { }]"

# Check that no cell was added, moved or remastered
set after [cell_record]
set faults {}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend faults "$name removed"
  } elseif {[dict get $after $name] ne $entry} {
    lappend faults "$name changed from $entry to [dict get $after $name]"
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend faults "$name added"
  }
}
if {[llength $faults] > 0} {
  error "eco: cells changed:\n[join $faults \n]"
}
puts "eco: [dict size $after] cells, none added, moved or remastered"

# Write the changed layout for the route, which holds every other wire,
# and A0's abstracts of the partitions, which the route must read alike
set file [open $dir/touched.txt w]
puts $file [join $touched \n]
close $file
set file [open $dir/blocks.txt w]
puts $file [join [block_abstracts] \n]
close $file
write_def $dir/$design.def
puts "eco: $dir/$design.def"
