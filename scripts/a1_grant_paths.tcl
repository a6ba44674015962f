# A1 grant and flag paths on sign-off's parasitics

source flow/lib/kit.tcl
set vt_flavours {L R SL}
set out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set spef [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]

# Open sign-off's layout and parasitics at one corner
set block_libs [dict create $corner [lmap lane_or_queues $::env(BLOCK_VIEWS) {
  string cat $lane_or_queues _$corner.lib
}]]
read_kit_liberty $corner $block_libs
read_db $out/layout/final.odb
read_spef $out/parasitics/$spef.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/ring_stop.func.sdc
set_propagated_clock [all_clocks]

# Report the paths through the nets that the change drives
foreach name {a1_grant_south_1 a1_grant_south_2 a1_flag_next_n} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    puts "a1_grant_paths: FAIL, no net $name in $out"
    exit 1
  }
  puts "a1_grant_paths: $corner $side through $name"
  report_checks -path_delay $side -through $net -group_path_count 3 -format end
}
report_checks -path_delay $side -through [get_nets a1_grant_south_*] -fields {fanout capacitance slew} -digits 1
