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

# Each window is folded onto one test period, because at SS the top's tap
# lies past the period and its window falls among the slices' windows of the
# next edge. Two folded windows may wrap across 0, so every pair is compared
# on the circle. A window wider than the period less the gap leaves no room.
set period [expr {round([[sta::find_clock test_clk] period] * 1e15) / 1000.0}]
set width_limit [expr {$period - $gap_limit}]

proc fold {time} {
  return [expr {$time - $::period * floor($time / $::period)}]
}

# Signed distance between two folded windows on the circle, negative where they overlap
proc circle_gap {one other} {
  lassign $one start end
  lassign $other other_start other_end
  set gap Inf
  foreach turn {-2 -1 0 1 2} {
    set shift [expr {$turn * $::period}]
    set gap [expr {min($gap, max($other_start + $shift - $end, $start - $other_end - $shift))}]
  }
  return $gap
}

set report [open $::env(CHECK_REPORT) w]
set failed 0
puts $report "# corner group registers first_ps last_ps width_ps folded_ps"
set folded {}
foreach group $groups {
  if {![dict exists $windows $group]} {
    puts $report "$corner $group has no clocked register"
    incr failed
    continue
  }
  set ranges [dict get $windows $group]
  set first [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]
  set last [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
  set width [expr {$last - $first}]
  set start [fold $first]
  set note ""
  if {$start + $width > $period} {
    set note [format "  wraps to %.1f" [fold $last]]
  }
  if {$width > $width_limit} {
    append note "  wider than $width_limit"
    incr failed
  }
  puts $report [format "%-3s %-9s %6d %9.1f %9.1f %9.1f %9.1f to %.1f%s" $corner $group [llength $ranges] \
    $first $last $width $start [expr {$start + $width}] $note]
  dict set folded $group [list $start [expr {$start + $width}]]
}

set smallest {}
set names [dict keys $folded]
for {set one 0} {$one < [llength $names]} {incr one} {
  for {set other [expr {$one + 1}]} {$other < [llength $names]} {incr other} {
    set pair [list [lindex $names $one] [lindex $names $other]]
    set spans [lmap group $pair {tcl::mathop::- {*}[lreverse [dict get $folded $group]]}]
    if {[tcl::mathfunc::max {*}$spans] >= $period} {
      puts $report [format "%-3s gap %-9s %-9s %9s  a window covers the whole period" $corner {*}$pair -]
      incr failed
      continue
    }
    set gap [circle_gap [dict get $folded [lindex $pair 0]] [dict get $folded [lindex $pair 1]]]
    set note ""
    if {$gap < $gap_limit} {
      set note "  below $gap_limit"
      incr failed
    }
    puts $report [format "%-3s gap %-9s %-9s %9.1f%s" $corner {*}$pair $gap $note]
    if {![llength $smallest] || $gap < [lindex $smallest 0]} {
      set smallest [list $gap {*}$pair]
    }
  }
}
if {[llength $smallest]} {
  puts $report [format "%s smallest gap %.1f ps, between %s and %s" $corner {*}$smallest]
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
