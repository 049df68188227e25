# Clock arrival at the port registers that the top's own sign-off run cannot see, on flat timing

source [file join [file dirname [info script]] flat_design.tcl]

# ASAP7 port register rule (ps), in its tighter reading
set offset_limit 30.0

# Latency (ps) of each register's active edge on one clock, midway between
# early and late. SRAM clock pins are not counted as registers here.
sta::worst_slack_cmd max
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni {fakeram7_256x32 fakeregfile_128x64}} {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
}

proc latencies {names clock} {
  set found {}
  foreach name $names {
    if {![dict exists $::clock_pins $name]} {
      continue
    }
    set vertex [lindex [[dict get $::clock_pins $name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $times $clock]} {
      dict set found $name [expr {[lindex [dict get $times $clock] 1] * 1e12}]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open $::env(CHECK_REPORT) w]
set failed 0

if {$mode eq "shift"} {
  # scan_in[k] is captured by the first flop of segment k in u_slice0. The
  # top's run holds the slice as a block, so only flat timing shows how far
  # those flops sit from the mean arrival of u_slice0's group.
  set members [lsearch -all -inline -glob [dict keys $clock_pins] u_slice0/*]
  set group [latencies $members shift_slice0]
  if {![dict size $group]} {
    error "no register of u_slice0 is clocked by shift_slice0"
  }
  set group_mean [mean [dict values $group]]
  puts $report "# mode corner port register latency_ps offset_ps"
  puts $report [format "%-5s %-3s u_slice0 group mean over %d of %d registers %.1f ps" $mode $corner \
    [dict size $group] [llength $members] $group_mean]
  for {set k 0} {$k < 12} {incr k} {
    set names [lmap cell [get_fanout -from [get_ports "scan_in\[$k\]"] -flat -endpoints_only -only_cells] {
      get_full_name $cell
    }]
    set name [lindex $names 0]
    if {[llength $names] != 1 || ![string match u_slice0/* $name]} {
      puts $report "$mode $corner scan_in\[$k\] reaches {$names}, one flop of u_slice0 expected"
      incr failed
      continue
    }
    set timed [latencies [list $name] shift_slice0]
    if {![dict size $timed]} {
      puts $report "$mode $corner scan_in\[$k\] flop $name is not clocked by shift_slice0"
      incr failed
      continue
    }
    set latency [dict get $timed $name]
    set offset [expr {$latency - $group_mean}]
    set note [expr {abs($offset) > $offset_limit ? "  beyond $offset_limit" : ""}]
    if {$note ne ""} {
      incr failed
    }
    puts $report [format "%-5s %-3s scan_in\[%d\] %-44s %8.1f %+7.1f%s" $mode $corner $k $name \
      $latency $offset $note]
  }
} else {
  # Each slice pin is registered by the top next to the pin, and the
  # slice's budgets count no skew between that flop and the slice's own
  # port register. The difference of their mean arrivals is held to the
  # same rule.
  puts $report "# mode corner slice top_registers top_mean_ps slice_registers slice_mean_ps skew_ps widest_ps"
  set functional {quad_valid quad_data[*] quad_ready ctl_valid ctl_op[*] ctl_data[*] ctl_ready sts_busy
    res_valid res_ready res_data[*] ld_valid ld_ready ld_data[*] rst_n}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inputs {}
    set outputs {}
    foreach pattern $functional {
      foreach pin [get_pins $slice/$pattern] {
        if {[get_property $pin direction] eq "input"} {
          lappend inputs $pin
        } else {
          lappend outputs $pin
        }
      }
    }
    set top_side {}
    set slice_side {}
    foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
      set name [get_full_name $cell]
      if {![string match $slice/* $name]} {
        lappend top_side $name
      }
    }
    foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
      [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
      set name [get_full_name $cell]
      if {[string match $slice/* $name]} {
        lappend slice_side $name
      }
    }
    set top_times [latencies $top_side core_clk]
    set slice_times [latencies $slice_side core_clk]
    if {![dict size $top_times] || ![dict size $slice_times]} {
      error "$slice: no clocked register on one side of the boundary"
    }
    set top_mean [mean [dict values $top_times]]
    set slice_mean [mean [dict values $slice_times]]
    set skew [expr {$slice_mean - $top_mean}]
    set pooled [mean [concat [dict values $top_times] [dict values $slice_times]]]
    set widest 0.0
    foreach value [concat [dict values $top_times] [dict values $slice_times]] {
      set widest [expr {max($widest, abs($value - $pooled))}]
    }
    set note [expr {abs($skew) > $offset_limit ? "  beyond $offset_limit" : ""}]
    if {$note ne ""} {
      incr failed
    }
    puts $report [format "%-5s %-3s %-8s %5d %8.1f %5d %8.1f %+7.1f %7.1f%s" $mode $corner $slice \
      [dict size $top_times] $top_mean [dict size $slice_times] $slice_mean $skew $widest $note]
  }
}

incr failed [report_parasitics $report "$mode $corner"]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "$verdict port_registers $mode $corner"
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {$failed ? 1 : 0}]
