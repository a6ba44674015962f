# Tile queues clock tree

source flow/tile_queues/setup.tcl
set_thread_count $threads

# These two replace the library's procedures of the same names. The
# library's walk stops at a clock gate and counts the net into it as a
# leaf, so an SRAM among gated registers (most of this block) was fed from
# near the root, up to 185 ps ahead of the registers. Its climb also took
# whichever input of a gate came last, which may be the enable.

# Leaf nets of the tree below a net that drive registers, through the tree's
# buffers and inverters and through clock gates, as {net upright} pairs.
# Macros and clock gates are no sinks.
proc tree_leaves {root existing} {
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
        set gate [string match ICG* [$master getName]]
        if {[dict exists $existing [$inst getName]] && !$gate} {
          if {[$master isSequential]} {
            incr sinks
          }
          continue
        }
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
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
# closest. The feed is then moved above any clock gate that lies between it
# and the root, since the SRAMs run on the free clock.
proc attach_macro_clocks {detached buffer_master levels} {
  lassign $detached pins existing
  set master [[ord::get_db] findMaster $buffer_master]
  foreach entry $pins {
    lassign $entry inst iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $root $existing] {
      lassign $leaf net upright
      if {!$upright} {
        continue
      }
      foreach sink [$net getITerms] {
        set sink_master [[$sink getInst] getMaster]
        if {[$sink_master isBlock] || ![$sink_master isSequential] || [string match ICG* [$sink_master getName]]} {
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

    # Climb from the leaf, never above the root
    set feed $best
    if {$feed eq ""} {
      set feed $root
    }
    for {set level 0} {$level < $levels && $feed ne $root} {incr level} {
      set feed [clock_input_net [[$feed getFirstOutput] getInst]]
    }

    # Step over the clock gates above the feed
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

# Open the placement at both corners
load_stage place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the register tree without the SRAMs, then hang each SRAM a little
# ahead of the registers beside it. The tree takes LVT buffers alone. Left
# to itself it took RVT ones, and with 430 ps of insertion the flow charged
# the class select path 65 ps at the slow corner, because it derates the
# late and early arrivals of the register that the port budgets count from
# apart.
set_dont_use $slow_clock_buffers
set sram_clocks [detach_macro_clocks]
build_clock_tree $clock_skew $clock_slew
attach_macro_clocks $sram_clocks $sram_clock_buffer $sram_clock_levels
estimate_parasitics -placement
balance_clock_tree $clock_skew
unset_dont_use $slow_clock_buffers

# Time the ports from the tree
constrain_built_tree $sdc_file
set_max_transition $output_slew [all_outputs]
estimate_parasitics -placement
report_clock_skew
report_macro_clocks clk

# Repair the limits with the scan enable switching, since the constraints
# hold it at 0 and its tree then keeps the slews that sign-off reads in
# every mode
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold at both corners with the delay cells allowed
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
check_placement

# Check and save
check_constrained
check_supplies cts
estimate_parasitics -placement
report_clock_skew
report_stage cts
report_corners cts
count_cells cts
save_stage cts
