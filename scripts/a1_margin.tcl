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

# The grant logic of the swap buffers, as the flow finds it
proc grant_fail {message} {
  fail $message
}
source flow/ring_stop/grant.tcl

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

set results {}
set report [stage_dir a1_margin]/$design.rpt
if {[info exists ::env(A1_REPORT)]} {
  set report $::env(A1_REPORT)
}
file delete $report

foreach buffer {1 2} {
  set below [expr {$buffer - 1}]
  set above [expr {$buffer + 1}]
  set bids [grant_bids $buffer]
  set grant [grant_logic $buffer]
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
    set pins [grant_lane_pins $lane arrival_at_threshold]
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
