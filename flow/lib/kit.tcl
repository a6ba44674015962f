# ASAP7 views

# Read the router's own steps, which the make rules name; a picture or
# report session without them needs none
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_macros {fakeram7_64x256 fakeram7_64x28}

# Liberty file names of one flavour at one process corner
proc kit_liberty_files {flavour process} {
  global kit_lib_dir
  set vt ${flavour}VT
  set files {}
  foreach group {AO OA SIMPLE} {
    lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  return $files
}

# Read technology, cells and SRAMs as LEF
proc read_kit_lefs {{extra_lefs {}}} {
  global kit_dir kit_macros vt_flavours
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Read Liberty for each named corner, with any views of hardened blocks
proc read_kit_liberty {corners {extra_libs {}}} {
  global kit_lib_dir kit_macros vt_flavours
  set process [dict create slow SS typical TT fast FF]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set where {}
    if {[llength $corners] > 1} {
      set where [list -corner $corner]
    }
    foreach flavour $vt_flavours {
      foreach file [kit_liberty_files $flavour [dict get $process $corner]] {
        read_liberty {*}$where $file
      }
    }
    # The SRAMs have a typical view only, read at every corner.
    foreach macro $kit_macros {
      read_liberty {*}$where $kit_lib_dir/$macro.lib
    }
    if {[dict exists $extra_libs $corner]} {
      foreach file [dict get $extra_libs $corner] {
        read_liberty {*}$where $file
      }
    }
  }
}

# Wire values, tracks and barred cells
proc set_kit_rules {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  # The clock tree is routed on M5, whose resistance is a third of the
  # platform's clock estimate.
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}
}

proc make_kit_tracks {} {
  global kit_dir
  source $kit_dir/openRoad/make_tracks.tcl
}
