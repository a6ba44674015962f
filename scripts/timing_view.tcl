# Timing view of a routed level

foreach name {FLOW_HOME DESIGN CORNER NETLIST SPEF SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing-view: $name is not set"
    exit 1
  }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
set vt_flavours {L R SL}
source flow/lib/kit.tcl

# Read the cells, the SRAMs and the partitions' views of this corner
set extra {}
if {[info exists ::env(BLOCK_LIBS)] && $::env(BLOCK_LIBS) ne ""} {
  dict set extra $corner $::env(BLOCK_LIBS)
}
read_kit_liberty $corner $extra
read_verilog $::env(NETLIST)
if {![link_design $design]} {
  puts "timing-view: $design does not link"
  exit 1
}

# Annotate the routed wires, and stop on any loaded driver left without them
read_spef $::env(SPEF)
source scripts/annotation.tcl
check_annotation timing-view

# Time from the built tree and write the view
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(OUTPUT)
puts "timing-view: wrote $::env(OUTPUT)"
exit 0
