# After the tree: bank leaves, constraints against the tree, timing repair

source [file join $::env(TBM_ROOT) flow tbm_slice bank_clock.tcl]

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TBM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A tap must lie on the free-running tree. Climb from the buffer towards the
# clock port and refuse anything behind a clock gate.
proc ungated { inst } {
  while { 1 } {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 0
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set net [$input getNet]
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc fast_arrival_ps { pins } {
  set means [mean_arrival_ps $pins]
  return [dict get $means fast]
}

# taps: the outputs of the tree's buffers ahead of any clock gate
set taps {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst] } {
    continue
  }
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  lappend taps [list $net $inst [fast_arrival_ps [list $pin]]]
}

# Each column of two banks gets a leaf buffer beside its clock pins, fed from
# the tap that brings the pins closest to their target: the mean arrival at
# the registers that launch into the banks, less the lead, at FF where hold
# binds (DR10 in the design review). The search weighs a tap's distance too,
# since a long feed loads the tap's own registers.
set lead_ps 40.0
set leaf_master [$db findMaster BUFx24_ASAP7_75t_L]
set target [expr { [fast_arrival_ps [bank_launch_pins]] - $lead_ps }]
utl::report "bank clock: launch at FF [format %.1f [expr { $target + $lead_ps }]] ps,\
  bank target [format %.1f $target] ps, [llength $taps] taps"

set columns {}
foreach inst [bank_instances $block] {
  lassign [centre $inst] x y
  dict lappend columns [expr { round($x) }] $inst
}

set leaf_index 0
dict for {column banks} $columns {
  set leaf_net [odb::dbNet_create $block "bank_clk_$leaf_index"]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block $leaf_master "bank_clock_leaf_$leaf_index"]
  [$leaf findITerm Y] connect $leaf_net

  set pins {}
  set xs {}
  set ys {}
  foreach bank $banks {
    foreach name {rclk wclk} {
      set iterm [$bank findITerm $name]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend pins [get_pins [$bank getName]/$name]
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]

  # The middle of a column's pins falls in an M6 band, where the grid is
  # thinnest, and the leaf was the worst point of the static drop there. It
  # moves to the nearer edge of the band.
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "M6" && $y > [$box yMin] && $y < [$box yMax] } {
      set y [expr { $y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 2 * $dbu : [$box yMax] + $dbu }]
    }
  }
  $leaf setLocation [expr { round($x) }] [expr { round($y) }]
  $leaf setPlacementStatus PLACED
  set leaf_x [expr { $x / $dbu }]
  set leaf_y [expr { $y / $dbu }]

  # first guess of the leaf's own delay, then refined by each trial
  set leaf_delay 15.0
  set tried {}
  set best {}
  for { set trial 0 } { $trial < 6 } { incr trial } {
    set ranked {}
    foreach tap $taps {
      lassign $tap net inst arrival
      if { [$net getName] in $tried } {
        continue
      }
      lassign [centre $inst] tap_x tap_y
      set distance [expr { abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y) }]
      set miss [expr { abs($arrival + $leaf_delay - $target) + 0.2 * $distance }]
      lappend ranked [list $miss $net $arrival]
    }
    if { ![llength $ranked] } {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss net arrival
    lappend tried [$net getName]

    set input [$leaf findITerm A]
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set reached [fast_arrival_ps $pins]
    set error [expr { $reached - $target }]
    if { ![llength $best] || abs($error) < abs([lindex $best 1]) } {
      set best [list $net $error]
    }
    if { abs($error) < 4.0 } {
      break
    }
    set leaf_delay [expr { $reached - $arrival }]
  }

  lassign $best net error
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $net
  utl::report "bank clock: [$leaf getName] drives [llength $pins] pins from [$net getName],\
    [format %+.1f $error] ps from target"
  incr leaf_index
}
global_connect

# The tree builder moves a buffer that its topology puts on a macro out to
# the nearest free spot, which beside a bank column can be 70 um from the
# registers it drives, and their clock slew then breaks the limit. A leaf
# buffer whose farthest register lies over 20 um away goes to the centre of
# its registers' box when that brings the farthest one 3 um nearer. With the
# mean of the registers and a 20 um bound, one leaf kept its buffer 22.9 um
# from a register whose routed clock pin reached 63.5 ps of slew at TT (run
# slice_route4).
proc farthest { x y xs ys } {
  set far 0.0
  foreach xi $xs yi $ys {
    set far [expr { max($far, abs($xi - $x) + abs($yi - $y)) }]
  }
  return $far
}
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { ![llength $xs] } {
    continue
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
  set buffer [$driver getInst]
  lassign [centre $buffer] buffer_x buffer_y
  set far [farthest $buffer_x $buffer_y $xs $ys]
  if { $far > 20.0 && [farthest $x $y $xs $ys] < $far - 3.0 } {
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    incr moved
  }
}
utl::report "clock tree: $moved leaf buffers moved back to their registers"

source [file join $::env(TBM_ROOT) flow common clock_outliers.tcl]
move_clock_outliers 40.0
estimate_parasitics -placement

# Setup first, then hold. Setup keeps TBM_SETUP_MARGIN in hand for routing.
# Hold repair may also use the kit's delay cells, which the platform bars
# with every other xp cell, so they are freed for this step alone.
repair_timing -setup -setup_margin $::env(TBM_SETUP_MARGIN) -repair_tns 100 -verbose
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set lead [bank_clock_lead_ps]
utl::report "bank clock: banks lead their launching registers by\
  [format %.1f [dict get $lead slow]] ps at SS and [format %.1f [dict get $lead fast]] ps at FF"
