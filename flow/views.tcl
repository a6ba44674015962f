# Hand-off views of a routed level

set design $::env(DESIGN)
source flow/$design/setup.tcl
set_thread_count $threads
set corner $::env(CORNER)

# Open the final layout at one corner, timed from its tree
load_routed_stage final $corner
extract_routed

# Write the timing view and the parasitics of this corner
set dir [stage_dir final]
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
write_spef $dir/${design}_$corner.spef

# Block every layer up to the partition's top layer over it, since the top
# may route only above it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
