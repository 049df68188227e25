# Placed slice against its floorplan and scan targets

read_db $::env(TBM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings, as the configuration exports them
set settings [dict create]
set config [open $::env(TBM_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

if { [info exists ::env(TBM_EDIT)] && $::env(TBM_EDIT) ne "" } {
  source $::env(TBM_EDIT)
}

set passed 0
set failed 0
proc verdict { name ok detail } {
  upvar 1 passed passed failed failed
  if { $ok } {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}
proc um { value } {
  upvar 1 dbu dbu
  return [expr { $value / double($dbu) }]
}
proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# routing layers: M1 to M6, nothing above, and a third of M6 left to the top
set max_layer [dict get $settings MAX_ROUTING_LAYER]
verdict routing_setting [expr { $max_layer eq "M6" }] "MAX_ROUTING_LAYER is $max_layer"

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > 6 } {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > 6 } {
        incr high_shapes
      }
    }
  }
}
verdict routing_layers [expr { $high_shapes == 0 }] "$high_shapes supply wires or pins above M6"

set blocked 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M6" && [$box getDX] >= [$core dx] } {
    set blocked [expr { $blocked + [$box getDY] }]
  }
}
set blocked_share [expr { 100.0 * $blocked / [$core dy] }]
verdict m6_bands [expr { $blocked_share >= 33.0 }] \
  "[format %.1f $blocked_share]% of the core height blocked on M6 for the top, 33% needed"

# Utilization: cell area, taps left out, over the core less the macros. The
# outline gives 48% to the synthesized netlist with its scan flops and
# lockup latches, rounded up to whole sites and row pairs (about 0.3 points
# less). Global placement then trades the synthesis buffers for its own,
# which took 1.3 points off the first placement, and repair adds buffers
# where slew or timing needs them. So 3 points either way are allowed.
set target [dict get $settings CORE_TARGET_UTILIZATION]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
verdict utilization [expr { $target == 48 && abs($utilization - $target) <= 3 }] \
  "[format %.1f $utilization]% for a target of $target% (45% to 51%)"

# Keep-outs. No row, and once legal no cell, may lie within a macro's halo.
set halo_x [expr { round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) }]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
set rows_inside 0
set row_heights {}
foreach row [$block getRows] {
  set row_box [corners [$row getBBox]]
  dict set row_heights [lindex $row_box 1] 1
  foreach keep_out $keep_outs {
    if { [overlaps $row_box $keep_out] } {
      incr rows_inside
    }
  }
}
set legal 1
set cells_inside 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [corners [$inst getBBox]]
  if { ![dict exists $row_heights [lindex $box 1]] } {
    set legal 0
  }
  foreach keep_out $keep_outs {
    if { [overlaps $box $keep_out] } {
      incr cells_inside
    }
  }
}
verdict keep_out_rows [expr { $rows_inside == 0 }] \
  "$rows_inside rows reach into a macro halo of [um $halo_x] x [um $halo_y] um"
if { $legal } {
  verdict keep_out_cells [expr { $cells_inside == 0 }] "$cells_inside cells inside a macro halo"
} else {
  puts "NOTE keep_out_cells: cells are not legalized yet, only rows are checked"
}

# Macros. Eight banks in four columns of two, stacked at mid height; the
# even banks west and the odd east; in each half the western column is
# mirrored (MY) and the eastern one upright (R0), so the pins, which are on
# the master's west edge, face the channel between them.
set die_middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
set columns [dict create]
set misplaced {}
foreach macro $macros {
  set name [$macro getName]
  regexp {(\d+)\D*$} $name -> bank
  set box [$macro getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set half [expr { $centre < $die_middle ? "even" : "odd" }]
  if { ($bank % 2 == 0) != ($half eq "even") } {
    lappend misplaced "$name in the $half half"
  }
  dict lappend columns [$box xMin] $macro
}
set column_index 0
foreach x [lsort -integer [dict keys $columns]] {
  set expected [expr { $column_index % 2 ? "R0" : "MY" }]
  foreach macro [dict get $columns $x] {
    if { [$macro getOrient] ne $expected } {
      lappend misplaced "[$macro getName] is [$macro getOrient], $expected expected"
    }
  }
  incr column_index
}
set stacks [lsort -unique [lmap x [dict keys $columns] { llength [dict get $columns $x] }]]
verdict macro_columns [expr { [llength $macros] == 8 && [dict size $columns] == 4 && $stacks eq "2" }] \
  "[llength $macros] macros in [dict size $columns] columns"
verdict macro_orientation [expr { [llength $misplaced] == 0 }] \
  [expr { [llength $misplaced] ? [join $misplaced {; }] : "pins face the channels" }]

# pin sides
proc side_of { bterm } {
  upvar 1 die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}
set wrong_side {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    scan_in* { set expected west }
    scan_out* { set expected east }
    res_* - ld_* { set expected south }
    default { set expected north }
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" || [side_of $bterm] ne $expected } {
    lappend wrong_side $name
  }
}
verdict pin_sides [expr { [llength $wrong_side] == 0 }] \
  [expr { [llength $wrong_side] ? "not on their edge: [lrange $wrong_side 0 9]" : "every port on its edge" }]

set chains [dict get $settings SCAN_CHAINS]
set unmatched {}
for { set k 0 } { $k < $chains } { incr k } {
  set in_box [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
  set out_box [[lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0] getBBox]
  if { [$in_box yMin] != [$out_box yMin] } {
    lappend unmatched $k
  }
}
verdict scan_pins [expr { [llength $unmatched] == 0 }] \
  [expr { [llength $unmatched] ? "scan_in and scan_out apart in segments $unmatched" : "scan_in\[k\] faces scan_out\[k\]" }]

# Scan chains, traced in the netlist from scan_in[k], through buffers and
# inverters that repair may have added, to the lockup latch and scan_out[k].
proc next_links { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") } {
        lappend found $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
set scan_total 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_total
  }
}
set lengths {}
set chain_faults {}
for { set k 0 } { $k < $chains } { incr k } {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set last ""
  while { 1 } {
    set links [next_links $net]
    if { [llength $links] != 1 } {
      lappend chain_faults "segment $k forks or stops after $length flops"
      break
    }
    set inst [lindex $links 0]
    if { [string match DLL* [[$inst getMaster] getName]] } {
      set out [[$inst findITerm Q] getNet]
      if { $out eq "NULL" || [lsearch -exact [lmap bterm [$out getBTerms] { $bterm getName }] "scan_out\[$k\]"] < 0 } {
        lappend chain_faults "segment $k: its lockup latch does not drive scan_out\[$k\]"
      }
      break
    }
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
    if { $length > $scan_total } {
      lappend chain_faults "segment $k loops"
      break
    }
  }
  foreach pattern [dict get $settings SCAN_SYNC_FIRST_STAGES] {
    if { $last ne "" && [string match $pattern $last] } {
      lappend chain_faults "segment $k ends on synchronizer stage $last"
    }
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
verdict scan_chains [expr { [llength $chain_faults] == 0 && $stitched == $scan_total }] \
  [expr { [llength $chain_faults] ? [join $chain_faults {; }] : "$chains segments hold $stitched of $scan_total scan flops" }]
verdict scan_balance [expr { $longest - $shortest <= 1 }] "segments of $shortest to $longest flops"

puts "check_floorplan: $passed passed, $failed failed"
if { $failed } {
  exit 1
}
