# Flat session of the routed die

# Inputs from the environment
foreach name {FLOW_HOME CORNER MODE SDC TOP TOP_NETLIST TOP_SPEF BLOCKS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$flat_prefix: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set report $::env(REPORT)
set vt_flavours {L R SL}
source flow/lib/kit.tcl

# Stop on any input file that is missing
proc need_file {file} {
  if {![file readable $file]} {
    puts "$flat_prefix: $file is missing"
    exit 1
  }
  return $file
}

# Read the cells, the SRAMs and every level's routed netlist
read_kit_liberty $corner
set modules {}
foreach entry $::env(BLOCKS) {
  lassign [split $entry :] module netlist
  lappend modules $module
  read_verilog [need_file $netlist]
}
read_verilog [need_file $::env(TOP_NETLIST)]
if {![link_design $::env(TOP)]} {
  puts "$flat_prefix: $::env(TOP) does not link"
  exit 1
}
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $modules} {
    lappend instances [get_full_name $cell]
  }
}
if {[llength $instances] == 0} {
  puts "$flat_prefix: no partition instance found in $::env(TOP)"
  exit 1
}
puts "$flat_prefix: partition instances [join $instances {, }]"

# Read the parasitics of the whole die, in which every net that crosses a
# partition's edge is one net
read_spef [need_file $::env(TOP_SPEF)]

# Constrain from the built tree
set ::clock_tree_built 1
read_sdc [need_file $::env(SDC)]
set_propagated_clock [all_clocks]

# Stop on any driven net that lacks parasitics
source scripts/annotation.tcl
set unannotated [check_annotation $flat_prefix]
