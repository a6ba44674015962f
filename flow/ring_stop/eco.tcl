# Ring stop changes on the routed layout

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the routed layout and time it on extracted wires
load_routed_stage route $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
skip_noise_repair
hold_grant_margin
extract_routed

report_corners eco routed

# Mend the router's last violations on the standing wires
set dir [stage_dir eco]
set left [finish_routing]
puts "eco: $left router violations left"

# Mend what the extracted wires still miss, in one round of repair and a
# bounded route. Hold is aimed 4 ps past the margin, as on the lane, where
# sign-off read the fast corner's hold that much worse than this extraction.
# Setup is aimed past zero too, since sign-off read the inputs of
# tile_queues 4.4 ps worse than this extraction. No buffer is taken out, so
# that every inject bit keeps its repeater in each channel, which the repair
# may size.
unset_dont_use $hold_cells
set hold_target [expr {$eco_hold_margin + 4}]
set setup_target 10
repair_routed 1 $setup_target $hold_target $kit_dir/rcx_patterns.rules $eco_route_time_limit \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/drc.rpt] [list -skip_buffer_removal]

# Find the inner edges of the die, those of the notch, in um
set notch_edges {}
set die [[block] getDieArea]
set points [[[block] getDieAreaPolygon] getPoints]
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  if {($x0 == $x1 && $x0 != [$die xMin] && $x0 != [$die xMax])
      || ($y0 == $y1 && $y0 != [$die yMin] && $y0 != [$die yMax])} {
    lappend notch_edges [lmap value [list $x0 $y0 $x1 $y1] {microns $value}]
  }
}

# Count the violations that a route leaves, into a report, and list their
# nets. The router counts every port on the notch as a violation against
# the notch, which no wire mends, so those are counted apart.
proc count_markers {report} {
  global notch_edges
  file delete -force $report
  check_routed_rules $report
  set count 0
  set notch 0
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
      set on_notch 0
      foreach edge $notch_edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ex0 == $ex1 && abs($x0 - $ex0) < 0.01 && abs($x1 - $ex0) < 0.01} {
          set on_notch 1
        } elseif {$ey0 == $ey1 && abs($y0 - $ey0) < 0.01 && abs($y1 - $ey0) < 0.01} {
          set on_notch 1
        }
      }
      if {$on_notch} {
        incr notch
        continue
      }
      incr count
      foreach {net name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS} && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  puts "eco: $count violations and $notch at the notch in $report"
  return [list $count $names]
}

# Take up the wires of the nets at the violations that are left and route
# them again, a bounded round at a time. A round that leaves more
# violations is taken back.
lassign [count_markers $dir/markers_0.rpt] left names
for {set round 1} {$round <= $eco_marker_rounds && $left > 0} {incr round} {
  trial_begin
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detailed $eco_round_time_limit -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  lassign [count_markers $dir/markers_$round.rpt] count next_names
  puts "eco: round $round took up [llength $names] nets, $left violations before, $count after"
  if {$count >= $left} {
    trial_end undo
    break
  }
  trial_end keep
  set left $count
  set names $next_names
}
check_antennas -report_file $dir/antennas.rpt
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
