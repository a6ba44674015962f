# Ring stop final layout

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the routed layout
load_routed_stage eco $corners

# Fill the rows with the fillers of every threshold voltage, since the
# placer fills beside each cell with one of its own implant
set fillers {}
foreach master $filler_masters {
  foreach flavour $vt_flavours {
    lappend fillers [regsub {_[A-Z]+$} $master _$flavour]
  }
}
fill_rows $fillers

# Take the fill out of every empty stretch of row longer than the limit.
# The flanks and margins are mostly empty, and filling them took 2.4
# million instances. The rails are drawn on their own, and the implants and
# wells need fill only in the narrow gaps between cells.
set rows [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [$master getWidth] $inst]
  }
}
set limit [dbu $fill_gap_limit]
set removed 0
dict for {y fills} $rows {
  set run {}
  set end ""
  foreach fill [concat [lsort -integer -index 0 $fills] {{"" 0 ""}}] {
    lassign $fill x width inst
    if {$x eq "" || $x != $end} {
      if {[llength $run] > 0 && $end - [lindex $run 0 0] > $limit} {
        foreach entry $run {
          odb::dbInst_destroy [lindex $entry 2]
          incr removed
        }
      }
      set run {}
    }
    if {$x ne ""} {
      lappend run $fill
      set end [expr {$x + $width}]
    }
  }
}
puts "final: fill taken out of stretches over $fill_gap_limit um, $removed instances"

# Give the port buffers names without brackets, since the extracted
# parasitics would otherwise not match them
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^[^\\]*\[} $name]} {
    $inst rename [string map {[ _ ] _} $name]
  }
}

# Give the nets that the placement named after their driver names of their own
rename_clashing_nets

# Check the wires and the timing on them
check_routed_wiring
check_constrained
check_supplies final
extract_routed
report_stage final
report_corners final
count_cells final
save_stage final
