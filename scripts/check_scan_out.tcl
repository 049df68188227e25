# When each scan_out bit changes after its test_clk edge at the pin, on flat timing at one corner

source [file join [file dirname [info script]] flat_design.tcl]
if {$mode ne "shift"} {
  error "the scan_out window needs CHECK_MODE=shift, not $mode"
}
if {![info exists strobe] || ![string is double -strict $strobe]} {
  error "constraints/igloo_tbm_shift_strobe.sdc set no strobe"
}
set lockup_clock shift_core
set period [expr {round([[sta::find_clock test_clk] period] * 1e15) / 1000.0}]

set ports [lsort -dictionary [lmap port [get_ports {scan_out[*]}] {get_full_name $port}]]
if {[llength $ports] != 12} {
  error "[llength $ports] scan_out ports found, 12 expected"
}

# Earliest and latest arrival (ps) of either transition at a port, counted
# from the test_clk rise at 0, and the clock edges that launch them
proc port_arrivals {name} {
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  set found {min {} max {}}
  set launches {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          lappend launches "$clock [expr {$mark eq "^" ? "rise" : "fall"}]"
        } else {
          lappend launches "unclocked"
        }
        dict lappend found $side [expr {[$path arrival] * 1e12}]
      }
      $paths finish
    }
  }
  if {![llength [dict get $found min]] || ![llength [dict get $found max]]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]] \
    [lsort -unique $launches]]
}

# The tester's margin, the required time and the start point of the worst
# path to a port, read from the timer's own report
proc tester_check {name side} {
  sta::redirect_string_begin
  report_checks -to [get_ports $name] -path_delay $side -digits 3
  set text [sta::redirect_string_end]
  puts $text
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict set found start $start
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $line -> margin]} {
      dict set found margin [expr {abs($margin)}]
    } elseif {![dict exists $found required] && [regexp {^\s*(-?[0-9.]+)\s+data required time$} $line -> time]} {
      dict set found required $time
    }
  }
  foreach key {start margin required} {
    if {![dict exists $found $key]} {
      error "no $key in the $side report of $name"
    }
  }
  return $found
}

sta::worst_slack_cmd max
set report [open $::env(CHECK_REPORT) w]
set failed 0
set earliest {}
set latest {}
set setup_margin 0.0
set hold_margin 0.0
puts $report "# corner bit earliest_ps latest_ps launch latch"
foreach name $ports {
  set arrivals [port_arrivals $name]
  if {![llength $arrivals]} {
    puts $report "$corner $name has no arrival"
    incr failed
    continue
  }
  lassign $arrivals first last launches
  foreach launch $launches {
    if {[lindex $launch 0] ne $lockup_clock} {
      puts $report "$corner $name is launched by $launch, not by $lockup_clock"
      incr failed
    }
  }

  # The strobe's output delay puts the setup requirement at strobe - setup
  # margin and the hold requirement at strobe - period + hold margin. Any
  # other required time means that the timer reads another strobe.
  set setup [tester_check $name max]
  set hold [tester_check $name min]
  set timed_setup [expr {[dict get $setup required] + [dict get $setup margin]}]
  set timed_hold [expr {[dict get $hold required] - [dict get $hold margin] + $period}]
  foreach timed [list $timed_setup $timed_hold] {
    if {abs($timed - $strobe) > 0.5} {
      puts $report [format "%s %s is timed against a strobe at %.1f ps, not at %s ps" $corner $name $timed $strobe]
      incr failed
    }
  }
  set setup_margin [expr {max($setup_margin, [dict get $setup margin])}]
  set hold_margin [expr {max($hold_margin, [dict get $hold margin])}]

  lappend earliest $first
  lappend latest $last
  puts $report [format "%-3s %-12s %9.1f %9.1f  %-16s %s" $corner $name $first $last [join $launches ", "] \
    [dict get $setup start]]
}
if {![llength $earliest]} {
  puts $report "$corner no scan_out bit has an arrival"
  report_parasitics $report $corner
  puts $report "FAIL scan_out $corner"
  close $report
  exit 1
}

# This corner's own window, which holds the window common to both corners
set first [tcl::mathfunc::min {*}$earliest]
set last [tcl::mathfunc::max {*}$latest]
set opening [expr {$last + $setup_margin}]
set closing [expr {$first + $period - $hold_margin}]
puts $report [format "%-3s %-12s %9.1f %9.1f" $corner all $first $last]
puts $report [format "%s tester margins: setup %.1f ps, hold %.1f ps, period %.1f ps, strobe %s ps" \
  $corner $setup_margin $hold_margin $period $strobe]
set note ""
if {$closing <= $opening} {
  set note ", empty"
  incr failed
} elseif {$strobe < $opening || $strobe > $closing} {
  set note ", strobe outside"
  incr failed
}
set after_opening [expr {$strobe - $opening}]
set before_closing [expr {$closing - $strobe}]
puts $report [format "%s window at %s alone: %.1f to %.1f ps, strobe %.1f ps %s the opening and %.1f ps %s the closing%s" \
  $corner $corner $opening $closing [expr {abs($after_opening)}] [expr {$after_opening >= 0 ? "after" : "before"}] \
  [expr {abs($before_closing)}] [expr {$before_closing >= 0 ? "before" : "after"}] $note]

incr failed [report_parasitics $report $corner]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "$verdict scan_out $corner"
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {$failed ? 1 : 0}]
