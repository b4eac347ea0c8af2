# The clock tree step loads 3_place.sdc, which the flow copies from the
# floorplan's SDC only when that is the newer file. It is written here with
# the constraints read after stitching, so the tree step has the lockup
# latch's exception from the start.
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc

proc failing_endpoints { from to } {
  set file_name $::env(REPORTS_DIR)/3_place_${from}_to_$to.end
  report_checks -path_delay max -corner slow -from [get_clocks $from] -to [get_clocks $to] \
    -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 > $file_name
  set endpoints {}
  set ends [open $file_name]
  foreach line [split [read $ends] \n] {
    if { [regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack] } {
      lappend endpoints [list $endpoint $slack]
    }
  }
  close $ends
  return $endpoints
}

proc summary { name endpoints } {
  set worst 0.0
  set total 0.0
  foreach endpoint $endpoints {
    set slack [lindex $endpoint 1]
    set worst [expr { min($worst, $slack) }]
    set total [expr { $total + $slack }]
  }
  return [format "%-34s WNS %8.1f ps  TNS %11.1f ps  failing endpoints %d" $name $worst $total \
    [llength $endpoints]]
}

# Setup at the slow corner for each launching and capturing clock, also
# without the scan paths, which matter in shift mode alone.
estimate_parasitics -placement
set lines {}
foreach to [get_clocks *] {
  foreach from [get_clocks *] {
    set name "[get_name $from] to [get_name $to]"
    set endpoints [failing_endpoints [get_name $from] [get_name $to]]
    set functional {}
    foreach endpoint $endpoints {
      if { ![regexp {^scan_|/SI$} [lindex $endpoint 0]] } {
        lappend functional $endpoint
      }
    }
    lappend lines [summary $name $endpoints]
    lappend lines [summary "$name without scan" $functional]
  }
}
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set out [open $report_file w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  utl::info FLW 9040 $line
}

# worst paths
foreach clock [get_clocks *] {
  report_checks -path_delay max -corner slow -from $clock -to $clock -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report_file
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report_file
