# Parasitic annotation

# Stop on any driven net that lacks parasitics, and return the count of
# drivers without them. A driver whose output has no load (a spare cell, or
# a net kept for the respin) times nothing and is only counted.
proc check_annotation {prefix} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated ""
  set partial ""
  set unannotated_names {}
  set partial_lines {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set partial $count
    } elseif {$partial eq "" && $unannotated ne "" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated_names $name
    } elseif {$partial ne "" && [regexp {^ \S} $line]} {
      lappend partial_lines [string trim $line]
    } elseif {[string trim $line] ne "" && ![regexp {^  \S} $line]} {
      puts "$prefix: unread line of the annotation report: $line"
      exit 1
    }
  }
  if {$unannotated eq "" || $partial eq ""} {
    puts "$prefix: the annotation report could not be read"
    exit 1
  }
  set unloaded 0
  set missing {}
  foreach name $unannotated_names {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] == 0 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {[llength $unannotated_names] != $unannotated || [llength $partial_lines] != $partial} {
    puts "$prefix: the annotation report lists $unannotated and $partial drivers but names others"
    exit 1
  }
  puts "$prefix: $unannotated drivers without parasitics, $unloaded of them without a load; $partial partly annotated"
  if {[llength $missing] > 0 || $partial > 0} {
    foreach name [lrange $missing 0 9] {
      puts "$prefix: no parasitics at $name"
    }
    foreach name [lrange $partial_lines 0 9] {
      puts "$prefix: partly annotated: $name"
    }
    puts "$prefix: annotation incomplete, [llength $missing] loaded drivers without parasitics and $partial partly annotated"
    exit 1
  }
  return $unannotated
}
