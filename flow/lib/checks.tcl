# Stage checks

# Read the constraints and stop on any line that matches nothing
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set faults {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no match|is empty} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    error "constraints in $sdc match nothing:\n[join $faults \n]"
  }
}

# Stop on a timing endpoint without a constraint or an unclocked register
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
  puts "check_constrained: every endpoint is constrained"
}

# Stop on a macro that is unplaced, off the core or grid, overlapping another,
# or turned otherwise than planned, where a plan is given
proc check_macros {{orientations {}}} {
  set core [[block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [plain_name $other] < $name} {
        continue
      }
      set theirs [$other getBBox]
      if {[$box xMin] < [$theirs xMax] && [$theirs xMin] < [$box xMax]
          && [$box yMin] < [$theirs yMax] && [$theirs yMin] < [$box yMax]} {
        lappend faults "$name overlaps [plain_name $other]"
      }
    }
    set planned ""
    foreach {pattern orientation} $orientations {
      if {[name_matches $pattern $name]} {
        set planned $orientation
      }
    }
    if {$planned eq "" && [llength $orientations] > 0} {
      lappend faults "$name has no planned orientation"
    } elseif {$planned ne "" && [$inst getOrient] ne $planned} {
      lappend faults "$name is [$inst getOrient], planned $planned"
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "check_macros: [llength $macros] macros placed as planned"
}

# Stop on a supply pin off its net, or a grid that does not reach it
proc check_supplies {stage} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are not connected"
  }
  set options {}
  if {$stage eq "floorplan"} {
    set options -floorplanning
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options -error_file [stage_dir $stage]/grid_$net.rpt
  }
  puts "check_supplies: every supply pin is on its net, and the grid is whole"
}
