# Finishing procedures

# Fill every gap in the rows, so that the wells and rails run unbroken
proc fill_rows {masters} {
  filler_placement $masters
  connect_supplies
  check_placement
}

# Cells by threshold voltage, without taps and fill, to the log and a
# report
proc count_cells {stage} {
  set total 0
  set flavours [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr total
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr flavours $flavour
  }
  set lines [list "cells: $total"]
  dict for {flavour count} $flavours {
    lappend lines [format "cells %s: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
  }
  set report [open [stage_dir $stage]/cells.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  return $total
}

# Worst setup and hold slack of each corner, with their paths in a report
proc report_corners {stage {name corners}} {
  set report [stage_dir $stage]/$name.rpt
  set file [open $report w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set worst {}
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -corner $corner -group_path_count 5 -format end}
      puts $file $text
      set slack ""
      foreach line [split $text \n] {
        if {$slack eq "" && [regexp {\s(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> value]} {
          set slack $value
        }
      }
      lappend worst $slack
    }
    puts "corner $corner: setup [lindex $worst 0], hold [lindex $worst 1]"
  }
  close $file
  report_tns -max
  report_tns -min
  puts "report_corners: $report"
}
