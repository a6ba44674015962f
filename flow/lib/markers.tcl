# Router violation counts

# Count the violations that a route leaves, into a report, and return
# their number
proc count_markers {report} {
  file delete -force $report
  check_routed_rules $report
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}
