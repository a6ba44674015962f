# Ring stop revision A1 route

source flow/ring_stop_a1/setup.tcl
set_thread_count $threads

# Open the changed layout from its DEF. Held wires are special wires, which
# the router crashed on in a session read from the database.
set eco_dir $build_dir/eco
set ::clock_tree_built 1
read_kit_liberty $corners $block_libs
read_kit_lefs $block_lefs
read_def $eco_dir/$design.def
read_constraints $sdc_file
set_kit_rules
set_propagated_clock [all_clocks]
use_extraction_rules $kit_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set file [open $eco_dir/touched.txt]
set touched [split [string trim [read $file]] \n]
close $file
set file [open $eco_dir/a0_markers.txt]
set a0_markers [string trim [read $file]]
close $file

# Stop unless the partitions' abstracts are those of A0's database, since
# other blockages give other violations
set file [open $eco_dir/blocks.txt]
set a0_blocks [split [string trim [read $file]] \n]
close $file
foreach block [block_abstracts] a0_block $a0_blocks {
  if {$block ne $a0_block} {
    error "eco: the abstract of [lindex $block 0] differs from A0's, read from $block_lefs"
  }
}
puts "eco: [llength $a0_blocks] partition abstracts as in A0"

# Record every cell and the wires of every net
proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire getLength] [$wire length] [$wire count]]
}

set cells [dict create]
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hold every net that the change leaves: copy its wire into special wires,
# which the router keeps as they are, and leave the wire itself in place.
# The router otherwise takes up neighbours' wires at A0's own violations.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
}

set held {}
set wires [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getName] in $touched || [$net getWire] eq "NULL"} {
    continue
  }
  dict set wires [$net getName] [wire_record $net]
  hold_net $net
  lappend held $net
}
puts "eco: [llength $held] nets held, [llength $touched] to route"

# Keep the change's wires one track away from every clock wire on the clock
# layers. In the first A1, a changed net ran 53 um on the M7 track beside the
# lanes' clock root net, whose load grew by 3.3 fF, and every lane's clock
# came 4.3 ps later at the slow corner. The blockages go once routed.
proc clock_keepouts {layers} {
  set boxes {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      set pitch [$layer getPitch]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set box [list [$shape xMin] [expr {[$shape yMin] - $pitch}] [$shape xMax] [expr {[$shape yMax] + $pitch}]]
      } else {
        set box [list [expr {[$shape xMin] - $pitch}] [$shape yMin] [expr {[$shape xMax] + $pitch}] [$shape yMax]]
      }
      lappend boxes [odb::dbObstruction_create [block] $layer {*}$box]
    }
  }
  return $boxes
}
set keepouts [clock_keepouts {M4 M5 M6 M7}]
puts "eco: [llength $keepouts] clock wires kept clear by one track"

# Route the touched nets. With every other net special, the global route
# is an incremental one of the touched nets alone. The router can stop on a
# pin without an access point on a net that was not touched (DRT-1231);
# such a net is released and routed again with the others.
set dir [stage_dir final]
proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

for {set round 1} {1} {incr round} {
  global_route -congestion_report_file $dir/congestion.rpt -allow_congestion
  if {![catch {route_detailed $eco_route_time_limit -output_drc $dir/drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer} message]} {
    break
  }
  if {$round >= $eco_access_rounds || ![string match *DRT-1231* $message]} {
    error "eco: detailed route failed in round $round: $message"
  }
  set names {}
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trim $word {.,;:()'"}]
    set net [[block] findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [[block] findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && $net in $held} {
      release_net $net
      odb::dbWire_destroy [$net getWire]
      set held [lsearch -all -inline -not -exact $held $net]
      lappend touched [$net getName]
      lappend names [$net getName]
    }
  }
  if {[llength $names] == 0} {
    error "eco: detailed route stopped on DRT-1231 naming no held net: $message"
  }
  puts "eco: round $round stopped on DRT-1231, routing again with [join [lsort -unique $names] { }]"
}

# Violations on the touched nets, as boxes in database units
proc change_markers {report} {
  global touched
  set boxes {}
  set pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  foreach {all sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern [marker_text $report]] {
    foreach {net name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name in $touched} {
        lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $layer]
        break
      }
    }
  }
  return $boxes
}

# Whether a net's wire comes within a distance of a box on its layer
proc wire_near {net box reach} {
  lassign $box x0 y0 x1 y1 layer
  set bound [[$net getWire] getBBox]
  if {[$bound xMin] > $x1 + $reach || [$bound xMax] < $x0 - $reach
      || [$bound yMin] > $y1 + $reach || [$bound yMax] < $y0 - $reach} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {$layer in $layers && [$shape xMin] <= $x1 + $reach && [$shape xMax] >= $x0 - $reach
        && [$shape yMin] <= $y1 + $reach && [$shape yMax] >= $y0 - $reach} {
      return 1
    }
  }
  return 0
}

# Where the change's own nets still break a rule against held wires, free
# the held nets beside the violation and route them again with the change,
# a round at a time
set released {}
set boxes [change_markers $dir/markers_0.rpt]
for {set round 1} {$round <= $eco_release_rounds && [llength $boxes] > 0} {incr round} {
  set names {}
  foreach net $held {
    # skip clock nets, whose timing stays A0's
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach box $boxes {
      if {[wire_near $net $box [dbu $eco_release_window]]} {
        lappend names [$net getName]
        break
      }
    }
  }
  foreach name $names {
    set net [[block] findNet $name]
    release_net $net
    odb::dbWire_destroy [$net getWire]
    set held [lsearch -all -inline -not -exact $held $net]
    lappend released $name
  }
  foreach box $boxes {
    foreach net [[block] getNets] {
      if {[$net getName] in $touched && [$net getWire] ne "NULL" && [wire_near $net $box [dbu $eco_release_window]]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -congestion_report_file $dir/congestion.rpt -allow_congestion
  route_detailed $eco_route_time_limit -output_drc $dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set left [change_markers $dir/markers_$round.rpt]
  puts "eco: round $round freed [llength $names] neighbours ([join $names { }]), [llength $boxes] violations before, [llength $left] after"
  set boxes $left
}
set touched [concat $touched $released]

# Take the clock keep-outs away again
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Release the held nets and check that their wires are A0's
set moved {}
foreach net $held {
  release_net $net
  if {[wire_record $net] ne [dict get $wires [$net getName]]} {
    lappend moved [$net getName]
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] held wires changed: [lrange $moved 0 9]"
}
puts "eco: [llength $held] held wires unchanged, [llength $released] neighbours routed again"

# Check that no cell was added, moved or remastered
set faults 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr faults
  }
}
if {$faults > 0 || [dict size $cells] != [llength [[block] getInsts]]} {
  error "eco: the route changed $faults cells"
}
puts "eco: [dict size $cells] cells as in A0"

# Check the wires against A0's violations
check_antennas -report_file $dir/antennas.rpt
check_routed_wiring
set text [marker_text $dir/markers.rpt]
set markers [llength [regexp -all -inline {violation type:} $text]]
set on_change 0
foreach {all sources} [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)} $text] {
  foreach {net name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$name in $touched} {
      incr on_change
      break
    }
  }
}
puts "eco: $markers router violations after the change (A0 $a0_markers), $on_change on the touched nets"
if {$on_change > 0 || $markers > $a0_markers} {
  error "eco: the change adds router violations, see $dir/markers.rpt"
}

# Time the change and save
check_constrained
check_supplies final
extract_routed
report_stage final
report_corners final
set grant_pins [lmap buffer $contested_buffers {
  get_pins [string map {[ \\[ ] \\]} [format $grant_buffer_format $buffer]]/A
}]
report_checks -path_delay max -through $grant_pins -group_path_count 4 -fields {fanout capacitance slew} \
  -digits 1 > $dir/grant_paths.rpt
report_checks -path_delay max -through [get_nets a1_flag_next_n] -digits 1 >> $dir/grant_paths.rpt
count_cells final
save_stage final
