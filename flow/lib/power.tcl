# Supply nets and grids

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Partition grid: rails on M1 and M2, straps on M5 and M6, with the supply
# pins on M6 for the top to reach from M7. The SRAMs' M4 rails join the M5
# straps that cross them.
#
# Two settings of a partition's setup.tcl are optional. rail_strap_pitch
# sets the M5 straps closer than the M6 straps, for shorter rail runs.
# sram_strap_pitch pairs SRAM masters with a pitch of M5 straps of their
# own, which replace the core's over those SRAMs.
proc partition_grid {strap_pitch halo} {
  global rail_strap_pitch sram_strap_pitch
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Core rails and straps
  set rail_pitch $strap_pitch
  if {[info exists rail_strap_pitch]} {
    set rail_pitch $rail_strap_pitch
  }
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAMs with straps of their own
  set strapped {}
  if {[info exists sram_strap_pitch]} {
    foreach {master pitch} $sram_strap_pitch {
      lappend strapped $master
      # Keep the halo off the SRAM's top and bottom edges. With it there,
      # the first rail beyond the edge lost its vias to the core straps.
      define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells [list $master] \
        -halo [list [lindex $halo 0] 0]
      add_pdn_stripe -grid sram_$master -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [expr {$pitch / 2}]
      add_pdn_connect -grid sram_$master -layers {M4 M5}
      add_pdn_connect -grid sram_$master -layers {M5 M6}
    }
  }

  # Other SRAMs, on the core straps
  set others {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram7_* $master] && $master ni $strapped && $master ni $others} {
      lappend others $master
    }
  }
  if {[llength $others] > 0} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $others -halo $halo
    add_pdn_connect -grid sram -layers {M4 M5}
  }

  pdngen
}
