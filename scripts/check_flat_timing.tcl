# Flat setup and hold of the top with its four slices, one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]


sta::worst_slack_cmd max
set rows {}
set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e29 || $worst < -1e29} {
    error "no constrained $check path"
  }
  set worst [expr {$worst * 1e12}]
  set total [expr {$total * 1e12}]
  set ok [expr {$worst >= 0}]
  if {!$ok} {
    incr failed
  }
  lappend rows [format "%-6s %-3s %-6s %9.1f %11.1f  %s" $mode $corner $check $worst $total \
    [expr {$ok ? "met" : "violated"}]]
}

# Worst paths of each kind, for the log
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

set report [open $::env(CHECK_REPORT) w]
puts $report "# mode corner check WNS_ps TNS_ps"
foreach row $rows {
  puts $report $row
}
incr failed [report_parasitics $report "$mode $corner"]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "$verdict flat_timing $mode $corner"
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {$failed ? 1 : 0}]
