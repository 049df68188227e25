# Shift clock arrival windows of the five scan groups on flat timing, at one corner

source [file join [file dirname [info script]] flat_design.tcl]
if {$mode ne "shift"} {
  error "shift windows need CHECK_MODE=shift, not $mode"
}

# The specification, section Shift stagger
set gap_limit 300.0

# Earliest and latest rising arrival at a clock pin (ps), and the clock
proc arrival_range {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  set clocks {}
  foreach {side times} {min early max late} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 2] eq "rise"} {
        lappend $times [expr {$seconds * 1e12}]
        lappend clocks [lindex $key 0]
      }
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [lsort -unique $clocks]]
}

# Registers by group. The SRAMs are left out, as in the flow's own measurement.
sta::worst_slack_cmd max
set groups {u_slice0 u_slice1 u_slice2 u_slice3 top}
set expected {u_slice0 shift_slice0 u_slice1 shift_slice1 u_slice2 shift_slice2 u_slice3 shift_slice3
  top {shift_core shift_ring}}
set windows {}
set unclocked {}
set stray {}
foreach pin [sta::all_registers -clock_pins] {
  set instance [$pin instance]
  if {[[$instance cell] name] in {fakeram7_256x32 fakeregfile_128x64}} {
    continue
  }
  set name [get_full_name $instance]
  set group top
  regexp {^(u_slice[0-3])/} $name -> group
  set range [arrival_range $pin]
  if {![llength $range]} {
    lappend unclocked $name
    continue
  }
  lassign $range early late clocks
  foreach clock $clocks {
    if {$clock ni [dict get $expected $group]} {
      lappend stray "$name on $clock"
    }
  }
  dict lappend windows $group [list $early $late]
}

set report [open $::env(CHECK_REPORT) w]
set failed 0
puts $report "# corner group registers first_ps last_ps width_ps gap_ps"
set previous {}
foreach group $groups {
  if {![dict exists $windows $group]} {
    puts $report "$corner $group has no clocked register"
    incr failed
    set previous {}
    continue
  }
  set ranges [dict get $windows $group]
  set first [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]
  set last [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
  set gap "-"
  set note ""
  if {$previous ne ""} {
    set gap [format %.1f [expr {$first - $previous}]]
    if {$gap < $gap_limit} {
      set note "  below $gap_limit"
      incr failed
    }
  }
  puts $report [format "%-3s %-9s %6d %9.1f %9.1f %9.1f %9s%s" $corner $group [llength $ranges] \
    $first $last [expr {$last - $first}] $gap $note]
  set previous $last
}
if {[llength $unclocked]} {
  puts $report "[llength $unclocked] registers without a shift clock, first [lrange $unclocked 0 4]"
  incr failed
}
if {[llength $stray]} {
  puts $report "[llength $stray] registers on another group's clock, first [lrange $stray 0 4]"
  incr failed
}
incr failed [report_parasitics $report $corner]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "$verdict shift_windows $corner"
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {$failed ? 1 : 0}]
