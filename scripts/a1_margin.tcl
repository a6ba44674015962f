# Grant slack for revision A1

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Margin for two spare gates
# Each spare is reached over up to 25 um of wire each way, so it drives 50 um
# of M2 and M3 (2.06 kOhm and 8.46 fF at the mean of the platform's values
# for the two layers) and one 0.96 fF input, 9.4 fF in all. At SS, 0.63 V
# and 100 C the LVT Liberty gives 79 ps for AO22x1 from a 40 ps input slew
# and 91 ps for NAND2x1 from the AO22's 114 ps output slew. Each wire adds
# 11 ps, and the 136 ps slew that then reaches the grant's old load slows
# that gate by about 19 ps. The sum of 210 ps, derated by 1.05 like every
# late delay, gives 220 ps.
set margin 220.0
if {[info exists ::env(A1_MARGIN)]} {
  set margin $::env(A1_MARGIN)
}

# Stop on any fault, since a check that cannot run must not pass
proc fail {message} {
  puts "a1_margin: FAIL, $message"
  exit 1
}

if {![string is double -strict $margin]} {
  fail "the margin '$margin' is not a number"
}

# List the names of timing objects
proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort -unique $result]
}

# Find named pins of the lane instances
proc lane_pins {lanes names} {
  set pins {}
  foreach lane $lanes {
    foreach name $names {
      set pin [get_pins -quiet "u_lane$lane/$name"]
      if {[llength $pin] != 1} {
        fail "no pin u_lane$lane/$name"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Find the data pins of one buffer's write-port registers
proc write_port_pins {buffer} {
  set pins {}
  foreach register {ctl_buffer_write_head ctl_buffer_write_memory ctl_buffer_write_from_north} {
    set found [get_pins -quiet "u_allocator.$register\\\[$buffer\\\]*/D"]
    if {[llength $found] != 1} {
      fail "no single register u_allocator.$register\[$buffer\]"
    }
    lappend pins $found
  }
  return $pins
}

# Open the placed or the routed top at the slow corner
set stage place
if {[info exists ::env(A1_STAGE)] && $::env(A1_STAGE) ne ""} {
  set stage $::env(A1_STAGE)
}
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
  fail "no database $database"
}
puts "a1_margin: reading $database"
if {$stage eq "place"} {
  load_stage place slow
  set_wire_rc -signal -layers $estimate_layers
  estimate_parasitics -placement
} else {
  load_routed_stage $stage slow
  extract_routed
}

# Trace the fan-in of every buffer's write port
foreach buffer {0 1 2 3} {
  set write_fanin($buffer) [names [get_fanin -to [write_port_pins $buffer] -flat]]
}

set results {}
set report [stage_dir a1_margin]/$design.rpt
file delete $report

foreach buffer {1 2} {
  set below [expr {$buffer - 1}]
  set above [expr {$buffer + 1}]

  # A bid is formed from the valid bit and the home-ring bits (the
  # destination's low two bits) of a contender, the lane below or the lane
  # above, and through the exchange rule from those of the buffer's own
  # lane. These are outputs of the lanes' timing views, so the part of each
  # path inside a lane is one arc from clk, as the lane was placed.
  set home_bits {arrival_valid arrival_header[0] arrival_header[1]}
  set contenders [lane_pins [list $below $above] $home_bits]
  set bids [concat $contenders [lane_pins $buffer $home_bits]]

  # Find the grant logic as the cells reached from a contender's bid that
  # feed this buffer's write port and no other buffer's
  set reached [names [get_fanout -from $contenders -flat]]
  set elsewhere {}
  foreach other {0 1 2 3} {
    if {$other != $buffer} {
      lappend elsewhere {*}$write_fanin($other)
    }
  }
  set elsewhere [lsort -unique $elsewhere]
  set grant {}
  foreach name $write_fanin($buffer) {
    if {[lsearch -sorted $reached $name] < 0 || [lsearch -sorted $elsewhere $name] >= 0} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      lappend grant $pin
    }
  }
  if {[llength $grant] == 0} {
    fail "buffer $buffer: no grant logic between the contenders and the write port"
  }
  puts "a1_margin: buffer $buffer grant logic has [llength $grant] cells"

  # Time the worst path from a bid through the grant
  set ends [find_timing_paths -path_delay max -through $bids -through $grant -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "buffer $buffer: no timed path from a bid through the grant"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    fail "buffer $buffer: the slack '$slack' of the grant path is not a number"
  }
  lappend results [list $buffer "bids, from [get_full_name [get_property $end startpoint]]" \
    $slack [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay max -through $bids -through $grant \
    -fields {fanout capacitance slew} -digits 1 >> $report

  # Find the earliest time required in the grant logic
  set required ""
  foreach pin $grant {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set pin_slack [get_property $pin slack_max_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $pin_slack]} {
        continue
      }
      if {$required eq "" || $arrival + $pin_slack < $required} {
        set required [expr {$arrival + $pin_slack}]
        set required_at [get_full_name $pin]
      }
    }
  }
  if {$required eq ""} {
    fail "buffer $buffer: no required time in the grant logic"
  }

  # Compare it with each contender's at-threshold flag where it reaches the
  # allocator's gates, past the repeaters on its wire. A0 does not yet route
  # the flag into the grant, so this slack is what A1 starts from.
  foreach lane [list $below $above] {
    set arrival ""
    set pins [lane_pins $lane arrival_at_threshold]
    while {[llength $pins] > 0} {
      set next {}
      foreach pin $pins {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend next [get_pins -of_objects $cell -filter "direction == output"]
            continue
          }
          foreach edge {rise fall} {
            set load_arrival [get_property $load arrival_max_$edge]
            if {[string is double -strict $load_arrival] && ($arrival eq "" || $load_arrival > $arrival)} {
              set arrival $load_arrival
            }
          }
        }
      }
      set pins $next
    }
    if {$arrival eq ""} {
      fail "buffer $buffer: u_lane$lane/arrival_at_threshold reaches no timed gate"
    }
    lappend results [list $buffer "u_lane$lane/arrival_at_threshold" \
      [expr {$required - $arrival}] "required at $required_at"]
  }
}

# Report the figures against the margin
puts [format "%-7s %-44s %9s  %s" buffer source slack endpoint]
set short {}
foreach result $results {
  lassign $result buffer source slack endpoint
  puts [format "%-7s %-44s %9.1f  %s" $buffer $source $slack $endpoint]
  if {$slack < $margin} {
    lappend short [format "buffer %s %s at %.1f ps" $buffer $source $slack]
  }
}
puts "a1_margin: worst paths in $report"
if {[llength $short] > 0} {
  fail "below the margin of $margin ps: [join $short {, }]"
}
puts "a1_margin: PASS, every grant path keeps $margin ps"
