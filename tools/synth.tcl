# Synthesis of one level

# Take name=value words from the command line
foreach word $argv {
  regexp {^([a-z_]+)=(.*)$} $word -> key value
  set $key $value
}
foreach key {top design sdc out} {
  if {![info exists $key]} {
    error "synth.tcl needs $key=VALUE"
  }
}
if {![info exists blackboxes]} {
  set blackboxes {}
}
set blackboxes [split $blackboxes ,]
if {![info exists threads]} {
  set threads 4
}
set_thread_count $threads

# Read the RTL file list of the design
set handle [open $design]
set description [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> quoted
set sources [regexp -all -inline {[^",\s]+} $quoted]

# Load the SS libraries, flops and clock gates from LVT alone
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Load the SRAM views last, since the first library sets the units
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeram7_64x28.lib

# Bar flops without a scan twin, scan flops and the platform's barred sizes
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with the hardened partitions left as instances
set options {}
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so time the
# ports against ideal clocks rather than the estimated tree.
set_clock_latency 0 [all_clocks]

# Keep the clock gates that the RTL places, including any that are always on
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_checks -path_count 20 > $out/$top.paths.txt
report_estimate -path_count 4 > $out/$top.estimate.txt

# Count cells by kind and threshold voltage
set counts [dict create cells 0 registers 0 srams 0 partitions 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    dict incr counts srams
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts cells
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      dict incr counts registers
    }
  } else {
    dict incr counts partitions
  }
}
set handle [open $out/$top.counts.txt w]
dict for {key value} $counts {
  puts $handle "$key $value"
}
close $handle
