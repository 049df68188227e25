# Flat setup and hold of the top with its four slices, one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]


sta::worst_slack_cmd max
set rows {}
set failed 0

# The func constraints bound the slices' scan_out connections instead of timing them, since no SI
# pin is read with scan_en low. Here that is shown for this design: every endpoint behind a
# slice's scan_out must be an SI pin of a flop whose SE is a constant 0 under the mode's case
# analysis.
if {$mode eq "func"} {
  set sources [get_pins -quiet {u_slice*/scan_out[*]}]
  if {[llength $sources] != 48} {
    error "[llength $sources] slice scan_out pins found, 48 expected"
  }
  # Leaf pins reached from a slice's scan_out through wires and combinational cells (the hold
  # buffers); a pin with no further wire or combinational edge is an endpoint.
  proc scan_out_endpoints {source} {
    set drivers {}
    set connected [$source connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    $connected finish
    if {[llength $drivers] != 1} {
      error "[get_full_name $source]: [llength $drivers] leaf drivers on its net, one expected"
    }
    set ends {}
    set queue $drivers
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue pin]
      if {[dict exists $seen [get_full_name $pin]]} {
        continue
      }
      dict set seen [get_full_name $pin] 1
      set next {}
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] in {wire combinational}} {
            lappend next [$edge to_pin]
          }
        }
        $edges finish
      }
      if {[llength $next]} {
        lappend queue {*}$next
      } elseif {$pin ni $drivers} {
        lappend ends $pin
      }
    }
    return $ends
  }
  set endpoints 0
  set wrong {}
  foreach source $sources {
    foreach end [scan_out_endpoints $source] {
      incr endpoints
      set name [get_full_name $end]
      set instance [get_cells -of_objects $end]
      set select [get_pins -quiet -of_objects $instance -filter {lib_pin_name == SE}]
      if {[get_property $end lib_pin_name] ne "SI" || $select eq ""} {
        lappend wrong "$name (not an SI pin)"
      } elseif {[sta::pin_sim_logic_value $select] ne "0"} {
        lappend wrong "$name (SE is [sta::pin_sim_logic_value $select])"
      }
    }
  }
  set ok [expr {$endpoints > 0 && ![llength $wrong]}]
  if {!$ok} {
    incr failed
    foreach item [lrange $wrong 0 9] {
      puts "scan_out endpoint not held off: $item"
    }
  }
  lappend rows [format "%-6s %-3s %-6s %d endpoints behind the slices' scan_out, %d not an SI with SE at 0  %s" \
    $mode $corner scan_out $endpoints [llength $wrong] [expr {$ok ? "shown" : "not shown"}]]
}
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
