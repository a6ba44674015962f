# Hand-off views of a routed level

set design $::env(DESIGN)
source flow/$design/setup.tcl
set_thread_count $threads
set corner $::env(CORNER)

# Open the final layout at one corner, timed from its tree
load_routed_stage final $corner
extract_routed

# Stop on a hardened block without a timing view at this corner, since the
# view would leave out every path through it
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [llength [get_lib_cells -quiet [$master getName]]] == 0} {
    error "views: [$inst getName] has no timing view of [$master getName] at the $corner corner"
  }
}

# Write the parasitics of this corner. The timing view is written from
# them by the static timer (scripts/timing_view.tcl), since the router's
# own view gave clock-to-output arcs up to 590 ps longer than any path of
# the netlist (flit_out_south[197] of the lane: 953 ps against 478 ps).
set dir [stage_dir final]
write_spef $dir/${design}_$corner.spef

# Write the abstract, inside the outline
if {$corner eq "slow"} {
  source flow/partition_lef.tcl
  write_partition_lef $dir/$design.lef
}
