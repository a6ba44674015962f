# Clock tree procedures

# Clock pins of the hard macros, as {instance pin net} triples
proc macro_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [[block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_name $pin]]
    lappend found [list $inst $iterm [$iterm getNet]]
  }
  return $found
}

# Take the macros' clock pins off their nets, so that the tree builder does
# not give the SRAMs a tree of their own that is balanced apart from the
# registers. Returns what attach_macro_clocks needs to put them back.
proc detach_macro_clocks {} {
  set pins [macro_clock_pins]
  foreach entry $pins {
    [lindex $entry 1] disconnect
  }
  set existing [dict create]
  foreach inst [[block] getInsts] {
    dict set existing [$inst getName] 1
  }
  puts "detach_macro_clocks: [llength $pins] macro clock pins"
  return [list $pins $existing]
}

# Nets of the tree below a net that drive register clock pins, with the
# tree's inverters counted, as {net upright} pairs. With through_gates the
# walk goes on through the clock pins of clock gates, and a clock gate is no
# sink. Without it the walk stops at a clock gate and counts the net into
# the gate as a leaf.
proc tree_leaves {root existing {through_gates 0}} {
  set leaves {}
  set front [list [list $root 1]]
  set seen [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net upright
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set gate [expr {$through_gates && [string match ICG* [$master getName]]}]
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        if {[dict exists $existing [$inst getName]] && !$gate} {
          if {[$master isSequential]} {
            incr sinks
          }
          continue
        }

        # follow a cell of the new tree or a clock gate
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set flip [string match INV* [$master getName]]
            lappend next [list [$output getNet] [expr {$flip ? !$upright : $upright}]]
          }
        }
      }
      if {$sinks > 0} {
        lappend leaves [list $net $upright]
      }
    }
    set front $next
  }
  return $leaves
}

# Clock input net of a tree cell or clock gate
proc clock_input_net {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return [$input getNet]
}

# Give each macro clock pin a buffer of its own beside it, fed from a net
# some levels above the leaf of the register tree whose nearest register is
# closest: one level puts the SRAM level with the registers of that leaf,
# and each further level clocks it a tree stage earlier. Its large clock pin
# then does not slow the leaf's registers. With through_gates the leaves
# below clock gates count too, and the feed then moves above every clock
# gate between it and the root, since the SRAMs run on the free clock.
proc attach_macro_clocks {detached buffer_master levels {through_gates 0}} {
  lassign $detached pins existing
  set master [[ord::get_db] findMaster $buffer_master]
  foreach entry $pins {
    lassign $entry inst iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $root $existing $through_gates] {
      lassign $leaf net upright
      if {!$upright} {
        continue
      }
      foreach sink [$net getITerms] {
        set sink_master [[$sink getInst] getMaster]
        if {[$sink_master isBlock] || ![$sink_master isSequential]} {
          continue
        }
        if {$through_gates && [string match ICG* [$sink_master getName]]} {
          continue
        }
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }

    # climb from the leaf, never above the root
    set feed $best
    if {$feed eq ""} {
      set feed $root
    }
    for {set level 0} {$level < $levels && $feed ne $root} {incr level} {
      set feed [clock_input_net [[$feed getFirstOutput] getInst]]
    }

    # step over the clock gates above the feed
    set climb $feed
    while {$climb ne $root} {
      set driver [[$climb getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set feed [clock_input_net $driver]
      }
      set climb [clock_input_net $driver]
    }

    set name [string map {/ _ . _} [plain_name $inst]]
    set buffer [odb::dbInst_create [block] $master clkbuf_${name}]
    set net [odb::dbNet_create [block] clknet_${name}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "attach_macro_clocks: %s from %s, beside the leaf %s" \
      [plain_name $inst] [$feed getName] [expr {$best eq "" ? "none" : [$best getName]}]]
  }
}

# Clock arrival of each macro against the mean of the registers of a clock,
# at every corner
proc report_macro_clocks {clock} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set mean [mean_clock_arrival $clock $corner]
    foreach entry [macro_clock_pins] {
      set pin [get_pins [plain_name [lindex $entry 0]]/[[[lindex $entry 1] getMTerm] getName]]
      with_output_to_variable text {report_arrival -scene $corner $pin}
      if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        puts [format "report_macro_clocks: %s %s at %.1f, registers' mean %.1f" \
          $corner [get_full_name $pin] [expr {($early + $late) / 2}] $mean]
      }
    }
  }
}

# Read the constraints again behind the tree, so that the port budgets count
# from the registers' mean clock arrival
proc constrain_built_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
