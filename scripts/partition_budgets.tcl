# Port budgets of a partition from flat timing

set flat_prefix partition-budgets
source scripts/flat_session.tcl
foreach name {PARTITION PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$flat_prefix: $name is not set"
    exit 1
  }
}
set partition $::env(PARTITION)
set period $::env(PERIOD)
set setup_uncertainty 35.0
set hold_uncertainty 8.0

# Port classes: the constraints' groups, with the reset, the static
# configuration and the loop increment apart. The ring input's header bits
# (the lowest 28) and its data bits are counted apart, and so are the loop
# count bits of the outgoing flit, which the loop increment passes through.
set header_bits 28
set loop_bits {8 11}
set classes [list \
  ring_valid {ring_in_valid} \
  ring_header {ring_in_flit*} \
  ring_data {ring_in_flit*} \
  reset {rst} \
  config {stop_id* loop_threshold*} \
  increment {ctl_loop_increment} \
  ctl {ctl_out_* ctl_buffer_*} \
  swap_in {swap_in_*} \
  inject {inject_flit*} \
  scan_in {scan_in*} \
  ring_out {ring_out_*} \
  arrival {arrival_*} \
  flit_loop {flit_out_*} \
  flit_out {flit_out_*} \
  scan_out {scan_out*} \
]

# Return the worst of a pin's timing properties, skipping untimed values
proc worst_property {pin properties pick} {
  set values {}
  foreach property $properties {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Mean early and late clock arrival at an instance's registers
proc instance_clock {instance} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match $instance/* [get_full_name $pin]] || [regexp {^(ICG|fakeram)} $cell]} {
      continue
    }
    set first [worst_property $pin arrival_min_rise min]
    set last [worst_property $pin arrival_max_rise max]
    if {$first eq "" || $last eq ""} {
      continue
    }
    set early [expr {$early + $first}]
    set late [expr {$late + $last}]
    incr count
  }
  if {$count == 0} {
    puts "$flat_prefix: no clocked register found in $instance"
    exit 1
  }
  return [list [expr {$early / $count}] [expr {$late / $count}]]
}

# Required time at a pin, the earliest for setup and the latest for hold,
# from each edge's arrival and slack
proc required_time {pin side} {
  set times {}
  foreach edge {rise fall} {
    set arrival [worst_property $pin arrival_${side}_$edge $side]
    set slack [worst_property $pin slack_${side}_$edge min]
    if {$arrival ne "" && $slack ne ""} {
      lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$times]
}

# Leaf pins inside the instance on a port's net
proc inner_pins {instance port direction} {
  set net [get_nets -quiet $instance/$port]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# Delay of the top's hold buffers ahead of a partition pin: walk back through
# buffers outside the partitions and add the cell delay of each hold buffer
proc top_hold_delay {hierarchical_pin side} {
  set delay 0.0
  set net [get_nets -quiet -of_objects $hierarchical_pin]
  while {$net ne ""} {
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set instance [$driver instance]
    set name [get_full_name $instance]
    if {[string first / $name] >= 0 || ![regexp {^(BUF|HB)} [get_property $instance ref_name]]} {
      break
    }
    set input [get_pins $name/A]
    if {[string match hold* $name]} {
      if {$side eq "max"} {
        set out [worst_property $driver {arrival_max_rise arrival_max_fall} max]
        set in [worst_property $input {arrival_max_rise arrival_max_fall} max]
      } else {
        set out [worst_property $driver {arrival_min_rise arrival_min_fall} min]
        set in [worst_property $input {arrival_min_rise arrival_min_fall} min]
      }
      if {$out ne "" && $in ne ""} {
        set delay [expr {$delay + $out - $in}]
      }
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return $delay
}

# Measure every copy: inputs by their arrival at the inner loads, outputs by
# the required time at their inner drivers. The partition's own session
# launches from its reference pin's late edge and captures on early ones,
# which adds its own clock spread to these figures.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set copies [lsort [lmap instance $instances {
  expr {[get_property [get_cells $instance] ref_name] eq $partition ? $instance : [continue]}
}]]
if {![llength $copies]} {
  puts "$flat_prefix: no instance of $partition found"
  exit 1
}
set file [open $report w]
puts $file "port budgets of $partition from flat timing, mode $::env(MODE), corner $corner, period $period ps"
puts $file [format "top mean clock arrival %.1f ps" [mean_clock_arrival clk]]
foreach instance $copies {
  lassign [instance_clock $instance] early late
  puts $file [format "%s clock arrival at the registers, mean early %.1f ps, mean late %.1f ps" $instance $early $late]
  puts "$flat_prefix: $instance, mean clock arrival [format {%.1f and %.1f} $early $late] ps"

  # Count an input from the capturing edge and an output from the launching one
  set capture [expr {$side eq "max" ? $early : $late}]
  set launch [expr {$side eq "max" ? $late : $early}]
  foreach {class patterns} $classes {
    set worst ""
    set worst_raw ""
    set worst_port ""
    set measured 0
    foreach pattern $patterns {
      foreach hierarchical_pin [get_pins -quiet $instance/$pattern] {
        set port [string range [get_full_name $hierarchical_pin] [string length $instance/] end]
        if {[regexp {^ring_in_flit\[(\d+)\]$} $port -> bit] && ($class eq "ring_header") != ($bit < $header_bits)} {
          continue
        }
        if {[regexp {^flit_out_\w+\[(\d+)\]$} $port -> bit]
            && ($class eq "flit_loop") != ($bit >= [lindex $loop_bits 0] && $bit <= [lindex $loop_bits 1])} {
          continue
        }
        set direction [get_property $hierarchical_pin direction]
        if {$direction eq "input"} {
          set loads [inner_pins $instance $port input]
          set times {}
          foreach load $loads {
            set time [worst_property $load [list arrival_${side}_rise arrival_${side}_fall] $side]
            if {$time ne ""} {
              lappend times $time
            }
          }
          if {![llength $times]} {
            continue
          }
          set raw [expr {[tcl::mathfunc::$side {*}$times] - $capture}]
          set value [expr {$raw - [top_hold_delay $hierarchical_pin $side]}]
        } else {
          set driver [lindex [inner_pins $instance $port output] 0]
          if {$driver eq ""} {
            continue
          }
          set required [required_time $driver $side]
          if {$required eq ""} {
            continue
          }
          if {$side eq "max"} {
            set raw [expr {$period - $setup_uncertainty - ($required - $launch)}]
          } else {
            set raw [expr {$launch + $hold_uncertainty - $required}]
          }
          set value $raw
        }
        incr measured
        if {$worst eq "" || [tcl::mathfunc::$side $value $worst] != $worst} {
          set worst $value
          set worst_raw $raw
          set worst_port $port
        }
      }
    }
    if {$measured == 0} {
      puts $file [format "  %-9s %s none timed" $class $side]
      continue
    }
    puts $file [format "  %-9s %s %8.1f ps (%8.1f with the top's hold buffers) at %s, %d ports" \
      $class $side $worst $worst_raw $worst_port $measured]
  }

  # Time inside the copy between the loop increment's arrival and the
  # required time of the loop count bits it selects, the least for setup
  # and the most that hold asks for
  set arrivals {}
  foreach load [inner_pins $instance ctl_loop_increment input] {
    set time [worst_property $load [list arrival_${side}_rise arrival_${side}_fall] $side]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  set requireds {}
  for {set bit [lindex $loop_bits 0]} {$bit <= [lindex $loop_bits 1]} {incr bit} {
    foreach port [list flit_out_north\[$bit\] flit_out_south\[$bit\]] {
      set driver [lindex [inner_pins $instance $port output] 0]
      if {$driver ne ""} {
        set required [required_time $driver $side]
        if {$required ne ""} {
          lappend requireds $required
        }
      }
    }
  }
  if {![llength $arrivals] || ![llength $requireds]} {
    puts $file "  through   $side none timed"
  } elseif {$side eq "max"} {
    puts $file [format "  through   max %8.1f ps from ctl_loop_increment to the loop count bits" \
      [expr {[tcl::mathfunc::min {*}$requireds] - [tcl::mathfunc::max {*}$arrivals]}]]
  } else {
    puts $file [format "  through   min %8.1f ps from ctl_loop_increment to the loop count bits" \
      [expr {[tcl::mathfunc::max {*}$requireds] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
close $file
puts "$flat_prefix: wrote $report"
exit 0
