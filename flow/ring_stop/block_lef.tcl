# Partition LEF for routing the top

# The hand-off LEF blocks each layer in use over the whole partition, and
# the blockage stands 9 to 23 nm beyond the outline, where the partition's
# rails and strap vias end. The top's wires to the partition's edge pins
# then cross it, and the router stops at shorts on every pin. This copy
# clips each blockage to the outline and adds back, as blockages of their
# own, only the shapes that really stand beyond it.

source flow/lib/kit.tcl
set vt_flavours {L R SL}
set design $::env(DESIGN)
set handoff_lef $::env(HANDOFF_LEF)
set output_lef $::env(OUTPUT_LEF)

# Read the routed partition
read_kit_lefs
read_db $::env(PARTITION_DB)
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

# Write the shapes near the edge, to find those beyond it
set edge_lef $output_lef.edge
write_edge_abstract 0.5 $edge_lef

# Blockage rectangles of a LEF, as {layer {x0 y0 x1 y1}} pairs
proc blockages {text} {
  set found {}
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
    error "no blockage section"
  }
  set layer ""
  foreach line [split $section \n] {
    if {[regexp {LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend found $layer [list $x0 $y0 $x1 $y1]
    }
  }
  return $found
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Clip the hand-off blockages to the outline
set handoff [read_text $handoff_lef]
set layers [dict create]
foreach {layer box} [blockages $handoff] {
  lassign $box x0 y0 x1 y1
  dict lappend layers $layer [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
    [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
}

# Keep the parts of the edge shapes that lie beyond the outline
set beyond 0
foreach {layer box} [blockages [read_text $edge_lef]] {
  lassign $box x0 y0 x1 y1
  set parts {}
  if {$y0 < 0} {
    lappend parts [list $x0 $y0 $x1 [expr {min($y1, 0.0)}]]
  }
  if {$y1 > $height} {
    lappend parts [list $x0 [expr {max($y0, $height)}] $x1 $y1]
  }
  if {$x0 < 0} {
    lappend parts [list $x0 [expr {max($y0, 0.0)}] [expr {min($x1, 0.0)}] [expr {min($y1, $height)}]]
  }
  if {$x1 > $width} {
    lappend parts [list [expr {max($x0, $width)}] [expr {max($y0, 0.0)}] $x1 [expr {min($y1, $height)}]]
  }
  foreach part $parts {
    dict lappend layers $layer $part
    incr beyond
  }
}
file delete $edge_lef

# Write the copy with the new blockage section, in the LEF's own 1 nm grid
set section "  OBS\n"
dict for {layer boxes} $layers {
  append section "    LAYER $layer ;\n"
  foreach box $boxes {
    set numbers [lmap value $box {regsub {\.?0+$} [format %.3f $value] {}}]
    append section "     RECT  [join $numbers { }] ;\n"
  }
}
append section "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $handoff "\n$section" copy
set file [open $output_lef w]
puts -nonewline $file $copy
close $file
puts "block_lef: $output_lef, blockages clipped to $width x $height um, $beyond shapes beyond the outline kept"
