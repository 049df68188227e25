# Slice outline from the synthesized area

source [file join $::env(TBM_ROOT) flow common scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The flow removes dead logic right after this script; doing it first keeps
# that logic out of the area.
eliminate_dead_logic

# cell and macro area of the netlist, with the scan flops and lockup latches
# that the flow adds after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set scan_area 0.0
foreach inst [scan_candidates $block] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin_name [$master getName]]]
  set scan_area [expr { $scan_area + double([$twin getWidth] * [$twin getHeight] \
    - [$master getWidth] * [$master getHeight]) / $dbu / $dbu }]
}
set latch [$db findMaster DLLx1_ASAP7_75t_L]
set scan_area [expr { $scan_area \
  + $::env(SCAN_CHAINS) * double([$latch getWidth]) * [$latch getHeight] / $dbu / $dbu }]

# Utilization counts cell area over the core less the macros, and the core is
# 1.5 times as tall as wide. Width snaps to whole sites and height to pairs of
# rows, so that the rails alternate the same way in every slice.
set utilization [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $scan_area) / $utilization + $macro_area }]
set site_width 0.054
set row_pair 0.54
set core_width [expr { $site_width * ceil(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width) }]
set core_height [expr { $row_pair * ceil($core_width * $::env(CORE_ASPECT_RATIO) / $row_pair) }]

# two rows of margin on every side
set margin 0.54
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::report "outline: cells [format %.1f $cell_area] um2, scan [format %.1f $scan_area] um2,\
  macros [format %.1f $macro_area] um2"
utl::report "outline: core [format %.3f $core_width] x [format %.3f $core_height] um,\
  die [format %.3f $die_width] x [format %.3f $die_height] um"
utl::report "outline: utilization [format %.1f [expr { 100 * ($cell_area + $scan_area)\
  / ($core_width * $core_height - $macro_area) }]]% with scan"
