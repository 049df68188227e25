# Flat setup and hold of the top with its four slices, one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Every loaded net must carry parasitics, or the slack means nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
set unloaded 0
set missing {}
proc wire_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    error "annotation report names $name, which is no pin or port"
  }
  set count 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set found $section $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated"} {
      if {[wire_loads $driver]} {
        lappend missing $driver
      } else {
        incr unloaded
      }
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    lappend missing "$driver to $load"
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the parasitic annotation report: $line"
  }
}
if {![info exists found] || [dict size $found] != 2} {
  error "parasitic annotation report without its two sections"
}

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
puts $report "$mode $corner parasitics: $unloaded drivers without loads have none"
if {[llength $missing]} {
  puts $report "$mode $corner parasitics missing at [llength $missing] drivers or loads, first [lrange $missing 0 2]"
  incr failed
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "$verdict flat_timing $mode $corner"
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {$failed ? 1 : 0}]
