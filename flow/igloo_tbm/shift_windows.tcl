# Shift clock arrival windows of the five scan groups at one corner
# SHIFT_ODB names the database, SHIFT_CORNER is SS or FF, SHIFT_SPEF optionally gives parasitics and
# SLICE_VIEWS holds the slice's Liberty views.

set corner $::env(SHIFT_CORNER)
set role [dict get {SS slow FF fast} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach pattern {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $libraries/asap7sc7p5t_${pattern}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $libraries/fakeram7_256x32.lib
read_liberty $::env(SLICE_VIEWS)/tbm_slice_$role.lib
read_db $::env(SHIFT_ODB)

set ::clock_tree_built 1
read_sdc [file join $::env(TOP_ROOT) constraints igloo_tbm_shift.sdc]
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, which left the 4,402
# gated flops of the top out of its window. For this measurement test_mode is let go and the clock
# muxes are held on their shift inputs instead, so the open gates pass the shift clock.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_pins u_clock_ctrl/u_mux_*/u_mux/B2]
set_case_analysis 0 [get_pins u_clock_ctrl/u_mux_*/u_mux/A2]
if {[info exists ::env(SHIFT_SPEF)]} {
  read_spef $::env(SHIFT_SPEF)
} else {
  source [file join $::env(TOP_ROOT) flow common wire_rc.tcl]
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Earliest and latest rising arrival at a pin, in ps
proc arrival_range {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  set clock {}
  dict for {key seconds} [::clock_arrival::edges $vertex rise min] {
    if {[lindex $key 2] eq "rise"} {
      lappend early [expr {$seconds * 1e12}]
      set clock [lindex $key 0]
    }
  }
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 2] eq "rise"} {
      lappend late [expr {$seconds * 1e12}]
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $clock]
}

# The slice's own spread of register arrivals behind its clock pin
set file [open $::env(SLICE_VIEWS)/tbm_slice_$role.lib]
set text [read $file]
close $file
foreach type {min_clock_tree_path max_clock_tree_path} {
  regexp "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value
  set insertion($type) $value
}

set windows {}
foreach slice {0 1 2 3} {
  lassign [arrival_range [get_pins u_slice$slice/clk]] early late
  lappend windows u_slice$slice [list [expr {$early + $insertion(min_clock_tree_path)}] \
    [expr {$late + $insertion(max_clock_tree_path)}] $early $late]
}

# The top group is every register of the top, the ring flops included. Its core and ring parts are
# reported too.
set top {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in {tbm_slice fakeram7_256x32}} {
    continue
  }
  set range [arrival_range $pin]
  if {![llength $range]} {
    continue
  }
  lassign $range early late clock
  dict lappend top $clock [list $early $late]
  dict lappend top all [list $early $late]
}
set count [llength [dict get $top all]]
foreach part [lsort [dict keys $top]] {
  set ranges [dict get $top $part]
  set window [list [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]] \
    [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]] {} {}]
  if {$part eq "all"} {
    lappend windows top $window
  } else {
    lappend parts $part [list [llength $ranges] {*}$window]
  }
}

utl::report "shift windows at $corner ($count top registers; slice insertion\
  $insertion(min_clock_tree_path) to $insertion(max_clock_tree_path) ps)"
set previous {}
foreach {group window} $windows {
  lassign $window first last pin_early pin_late
  set line [format "  %-8s %8.1f to %8.1f ps, width %6.1f" $group $first $last [expr {$last - $first}]]
  if {$pin_early ne ""} {
    append line [format ", clock pin %.1f to %.1f" $pin_early $pin_late]
  }
  if {[llength $previous]} {
    append line [format ", gap after the previous group %6.1f ps" [expr {$first - $previous}]]
  }
  utl::report $line
  set previous $last
}

foreach {part window} $parts {
  lassign $window registers first last
  utl::report [format "  top part %-12s %8.1f to %8.1f ps, %d registers" $part $first $last $registers]
}

# The line's step: the delay from one tap to the next
set taps {}
foreach slice {0 1 2 3} {
  lappend taps [lindex [arrival_range [get_pins u_clock_ctrl/u_mux_slice$slice/u_mux/B1]] 0]
}
lappend taps [lindex [arrival_range [get_pins u_clock_ctrl/u_mux_core/u_mux/B1]] 0]
set steps {}
for {set index 1} {$index < 5} {incr index} {
  lappend steps [format %.1f [expr {[lindex $taps $index] - [lindex $taps [expr {$index - 1}]]}]]
}
utl::report "  tap steps (earliest arrival at the muxes): $steps ps"

# Registers that no shift clock reaches
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  if {![llength [arrival_range $pin]]} {
    incr unclocked
    if {$unclocked <= 5} {
      utl::report "  no shift clock at [get_full_name $pin]"
    }
  }
}
utl::report "  registers without a shift clock: $unclocked"
