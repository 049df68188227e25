# Slack per corner, cell shares and the bank clock lead of one stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TBM_STAGE).odb $::env(TBM_STAGE).sdc
source /opt/signoff/sdc.tcl
source $::env(TBM_ROOT)/flow/tbm_slice/bank_clock.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics, where there are any, are read for each corner, since
# one read serves only the first.
switch $::env(TBM_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(TBM_PARASITICS)
    }
  }
}

set report [open $::env(TBM_REPORT) w]
puts $report "stage $::env(TBM_STAGE), parasitics from [file tail $::env(TBM_PARASITICS)],\
  flow constraints (scan_en and test_mode free)"

# slack, ps
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $corner \
    [worst_negative_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_negative_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s worst setup slack %7.1f   worst hold slack %7.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# cells: taps, fill and decap left out; hold buffers are the repair's own
set block [ord::get_db_block]
set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set counts [dict create cells 0 slvt 0 hold 0 clock 0]
set areas [dict create cells 0.0 hold 0.0 clock 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / $square }]
  set kinds cells
  if { [string match *_ASAP7_75t_SL $name] } {
    lappend kinds slvt
  }
  if { [string match hold* [$inst getName]] } {
    lappend kinds hold
  }
  if { [regexp {^(clkbuf|clkload|delaybuf|bank_clock_leaf)} [$inst getName]] } {
    lappend kinds clock
  }
  foreach kind $kinds {
    dict incr counts $kind
    if { [dict exists $areas $kind] } {
      dict set areas $kind [expr { [dict get $areas $kind] + $area }]
    }
  }
}
set cell_area [dict get $areas cells]
puts $report [format "cells %d, cell area %.1f um2" [dict get $counts cells] $cell_area]
puts $report [format "hold buffers %d, %.1f um2, %.2f%% of cell area" [dict get $counts hold] \
  [dict get $areas hold] [expr { 100 * [dict get $areas hold] / $cell_area }]]
puts $report [format "clock buffers %d, %.1f um2" [dict get $counts clock] [dict get $areas clock]]
puts $report [format "SLVT %d cells, %.1f%% of cells" [dict get $counts slvt] \
  [expr { 100.0 * [dict get $counts slvt] / [dict get $counts cells] }]]

# bank clock lead and register arrivals
set lead [bank_clock_lead_ps]
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if { [get_property [$pin instance] ref_name] ne "fakeregfile_128x64" } {
    lappend register_pins $pin
  }
}
set registers [mean_arrival_ps $register_pins]
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s mean register clock arrival %.1f ps, banks lead their launching registers by %.1f ps" \
    $corner [dict get $registers $corner] [dict get $lead $corner]]
}
close $report

puts [read [open $::env(TBM_REPORT)]]
