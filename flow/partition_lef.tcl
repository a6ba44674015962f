# Partition LEF for the top

# Block every layer in use over the partition, since the top may route only
# above it, and clip every shape to the outline. Each layer's blockage takes
# in the partition's rail ends and strap vias, which stand up to 23 nm past
# the die, and there it would meet every wire of the top to an edge pin.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $units}]
  set height [expr {double([$die dy]) / $units}]
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set clipped 0
  set dropped 0
  set kept {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      lassign $box left bottom right top
      if {$right <= $left || $top <= $bottom} {
        incr dropped
        continue
      }
      if {$box ne [list $x0 $y0 $x1 $y1]} {
        set numbers [lmap value $box {regsub {\.?0+$} [format %.3f $value] {}}]
        set line "${indent}RECT  [join $numbers { }] ;"
        incr clipped
      }
    } elseif {[regexp {^\s*(RECT|POLYGON)\M} $line]} {
      error "partition-lef: unread shape in the abstract: $line"
    }
    lappend kept $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "partition-lef: $path, $clipped shapes clipped and $dropped dropped at the outline of $width by $height um"
}
