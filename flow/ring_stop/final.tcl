# Ring stop final layout

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Open the routed layout
load_routed_stage eco $corners

# Fill every row with the fillers of every threshold voltage, since the
# placer fills beside each cell with one of its own implant. Every stretch
# of row gets fill, however short or long, because an n-well that a gap
# cuts off reaches no tap (run ring_stop-11).
set fillers {}
foreach master $filler_masters {
  foreach flavour $vt_flavours {
    lappend fillers [regsub {_[A-Z]+$} $master _$flavour]
  }
}
fill_rows $fillers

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
