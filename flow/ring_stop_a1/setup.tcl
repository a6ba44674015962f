# Ring stop revision A1 settings

source flow/ring_stop/setup.tcl

# Routed A0 top that the change starts from
set a0_database $::env(A0_DATABASE)

# Kept cells and nets of A0 that the change rewires or taps
set grant_buffer_format {u_allocator.g_buffer[%d].g_contested.u_grant_south.u_cell}
set north_bid_format {u_allocator.g_buffer[%d].g_contested.u_north_bid.u_cell}
set contested_buffers {1 2}
set threshold_pin arrival_at_threshold
set status_tie {u_register_file.u_status_tie.u_cell}
set token_net token_inserted
set status_write_net u_register_file.status_write
set status_data_net u_register_file.status_write_data
set core_reset_flop {u_core_reset.retime_stages[1]*}
set core_clock clk

# Signals are tapped from a copy with this much setup slack (ps), since a
# tapped net is routed anew. The core reset's first net had 107 ps less
# after its route.
set tap_slack_margin 150

# Routing of the change
set eco_route_time_limit 900
set eco_access_rounds 3

# Where the change's nets break a rule against held wires, the held nets
# within this reach (um) of the violation are routed again with them
set eco_release_rounds 2
set eco_release_window 0.3

# Router violations of the standing wires, as the report's text
proc marker_text {report} {
  file delete -force $report
  check_routed_rules $report
  if {![file exists $report]} {
    return ""
  }
  set file [open $report]
  set text [read $file]
  close $file
  return $text
}

# Size, pins and obstructions of every hardened block's abstract, to hold
# the route to the abstracts that A0 was routed with
proc block_abstracts {} {
  set record {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} {
        continue
      }
      set shapes 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          incr shapes [llength [$mpin getGeometry]]
        }
      }
      set obstructions {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend obstructions [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      lappend record [list [$master getName] [$master getWidth] [$master getHeight] \
        [llength [$master getMTerms]] $shapes $obstructions]
    }
  }
  return [lsort -index 0 $record]
}
