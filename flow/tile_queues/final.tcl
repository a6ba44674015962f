# Tile queues final layout

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Open the routed layout
load_routed_stage eco $corners
set_max_transition $output_slew [all_outputs]

# Fill the rows with the fillers of every threshold voltage, since the
# placer fills beside each cell with one of its own implant
set fillers {}
foreach master $filler_masters {
  foreach flavour $vt_flavours {
    lappend fillers [regsub {_[A-Z]+$} $master _$flavour]
  }
}
fill_rows $fillers

# Rename instances with brackets outside an escape, such as the scan port
# buffers, because the extracted parasitics would not match them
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
