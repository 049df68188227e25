# Placed slice at SS in one sign-off mode: slack, worst paths and cell counts

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(TBM_ROOT)/constraints/tbm_slice_$::env(TBM_MODE).sdc
estimate_parasitics -placement

set file $::env(TBM_REPORT)
close [open $file w]
proc heading { file title } {
  set report [open $file a]
  puts $report "\n== $title"
  close $report
}

heading $file "$::env(TBM_MODE) mode at SS, placed, ideal clocks"
report_wns -digits 1 >> $file
report_tns -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file

heading $file "worst endpoints"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $file

heading $file "worst paths"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file

heading $file "worst paths into and out of the bank macros"
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input"] -digits 1 >> $file
report_checks -path_delay max -through [get_pins -of_objects $banks -filter "direction == output"] -digits 1 >> $file

# cells: every instance but taps, counted by kind and threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 scan_flops 0 latches 0 clock_gates 0 macros 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macros
    continue
  }
  if { [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  dict incr counts cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {^(DFF|SDF|ASYNC_DFF)} $name] } {
    dict incr counts flops
  }
  if { [string match SDF* $name] } {
    dict incr counts scan_flops
  }
  if { [regexp {^D[HL]L} $name] } {
    dict incr counts latches
  }
  if { [string match ICG* $name] } {
    dict incr counts clock_gates
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
heading $file "cells (taps left out)"
set report [open $file a]
dict for {kind count} $counts {
  puts $report [format "%-12s %7d" $kind $count]
}
puts $report [format "%-12s %7.1f %%" slvt_share [expr { 100.0 * [dict get $counts slvt] / [dict get $counts cells] }]]
puts $report [format "%-12s %9.1f um2" cell_area $area]
close $report
