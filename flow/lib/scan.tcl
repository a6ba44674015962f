# Scan insertion by odb

# Scan twin of a plain flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Swap every plain flop for its scan twin, with the enable on its SE pin.
# The reset synchronizers' flops clear asynchronously and have no twin, so
# they stay as they are.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set flops {}
  foreach inst [[block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set scan_flop [odb::dbInst_create [block] $twin "${name}.scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {[$inst isPlaced]} {
      $scan_flop setLocation {*}[$inst getLocation]
      $scan_flop setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
  }
  puts "swap_scan_flops: [llength $flops] flops now scan flops"
  return [llength $flops]
}

# Scan flops of a clock, or of every clock
proc scan_flops {{clock ""}} {
  set flops {}
  if {$clock eq ""} {
    set cells [all_registers -cells -edge_triggered]
  } else {
    set cells [all_registers -cells -edge_triggered -clock [get_clocks $clock]]
  }
  foreach cell $cells {
    set inst [[block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc instance_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Cut flops into chains of equal length, from west to east
proc split_by_location {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [instance_x $inst] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set chains {}
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $sorted $first $last]
  }
  return $chains
}

# Order flops up and down columns of a given width, west to east
proc serpentine {flops column_width} {
  set step [dbu $column_width]
  set keyed {}
  foreach inst $flops {
    set column [expr {[instance_x $inst] / $step}]
    set y [instance_y $inst]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $inst]
  }
  # lsort is stable, so the column sort keeps the order within each column
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Move flops that must not end a chain away from its end
proc keep_off_chain_end {flops patterns} {
  set last [expr {[llength $flops] - 1}]
  while {$last > 0} {
    set name [plain_name [lindex $flops $last]]
    set hit 0
    foreach pattern $patterns {
      if {[name_matches $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      break
    }
    set flops [linsert [lreplace $flops $last $last] 0 [lindex $flops $last]]
  }
  return $flops
}

# Drive an output port from a net through a new buffer, replacing its tie
proc drive_port_from {port_name source_net buffer_master near} {
  set port_net [port_net $port_name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set connected 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          set connected 1
        }
      }
      if {!$connected} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create [block] $master "${port_name}_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffer a scan input port beside its pin, and return the buffered net
proc scan_input {in_port buffer_master} {
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create [block] $master "${in_port}_buffer"]
  set buffered [odb::dbNet_create [block] "${in_port}_buffered"]
  [$buffer findITerm A] connect [port_net $in_port]
  [$buffer findITerm Y] connect $buffered
  set pin [[[block] findBTerm $in_port] getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Hold the input buffer, since the port-buffer rule wants one and the
  # timing repair removes buffers
  $buffer setDoNotTouch 1
  return $buffered
}

# Chain flops from a net, each scan input on the output before it, and
# return the last output
proc link_flops {previous flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName].scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# Stitch one chain from a scan input port to a scan output port
proc stitch_chain {in_port out_port flops buffer_master} {
  set last [link_flops [scan_input $in_port $buffer_master] $flops]
  drive_port_from $out_port $last $buffer_master [lindex $flops end]
  puts "stitch_chain: $in_port to $out_port through [llength $flops] flops"
}

# Stitch flops from a scan input port into a partition's scan input pin,
# which then leaves the port's net
proc stitch_segment {in_port pin flops buffer_master} {
  set last [link_flops [scan_input $in_port $buffer_master] $flops]
  $pin disconnect
  $pin connect $last
  puts "stitch_segment: $in_port to [[$pin getInst] getName]/[[$pin getMTerm] getName] through [llength $flops] flops"
}

# Turn a chain's flops end to end if its first flop lies nearer a point
# than its last
proc end_near {flops x y} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set to_first [expr {abs([instance_x $first] - $x) + abs([instance_y $first] - $y)}]
  set to_last [expr {abs([instance_x $last] - $x) + abs([instance_y $last] - $y)}]
  if {$to_first < $to_last} {
    return [lreverse $flops]
  }
  return $flops
}
