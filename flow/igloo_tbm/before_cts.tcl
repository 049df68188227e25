# igloo_tbm before the clock tree: staging SRAM clocks parked, test controls and scan outputs buffered

# The tree builder would put the SRAMs on the slices' macro tree. Their clock pins wait on a
# driverless net and get their own leaves of the register tree once it is built.
set block [ord::get_db_block]
set parked [odb::dbNet_create $block sram_clk_parked]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $parked
  incr count
}
utl::info FLW 911 "$count SRAM clock pins parked for the tree builder"

# Scan outputs
# Stitching leaves a scan_out port on its last lockup latch, and every port that switches needs a
# buffer of its own.
set db [ord::get_db]
set core [$block getCoreArea]
set buffered 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set latched [$port getNet]
  set driver [[$latched getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  set net [odb::dbNet_create $block scan_out_buffered_$chain]
  $port connect $net
  [$buffer findITerm A] connect $latched
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 912 "$buffered scan outputs buffered at their pins"

# Every net made here is named apart from the cell that drives it. A net named like an instance
# makes its SPEF nodes (NET:0) read as that instance's pins, and OpenSTA then left 43,000 nodes of
# those nets unannotated (run top_route).

# Test controls
# Repair leaves test_mode alone, because it is a constant under case analysis, and the first tree
# left 4.6 ns of slew on the clock gates' SE pins. Sign-off holds scan_en constant too, so it gets
# the same tree. We gather every pin that each reaches through buffers, drop those buffers and
# build a tree by location. Sinks are split at the median of their longer side until a group has
# at most 12 and, at the leaves, spans at most 60 um. Each group gets a buffer at its centre, and
# the buffers are grouped again until a root buffer at the pin can drive the rest. Levels above the
# leaves use BUFx12f for their long nets.
set ::control_masters [list [$db findMaster BUFx4f_ASAP7_75t_R] [$db findMaster BUFx12f_ASAP7_75t_R]]

proc control_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[control_leaves $output]
      }
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      continue
    }
    $iterm disconnect
    lappend leaves $iterm
  }
  return $leaves
}

proc split_by_median {points limit span} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_median [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_median [lrange $sorted $half end] $limit $span]]
}

# A buffer centre that falls on a slice or an SRAM moves just outside its nearest edge
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of_macros {x y} {
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list \
      [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc buffer_control {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set root [$port getNet]
  set points {}
  foreach iterm [control_leaves $root] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set sinks [llength $points]
  set level 0
  set buffers 0
  while {[llength $points] > 12} {
    incr level
    set next {}
    set index 0
    set span [expr {$level == 1 ? 60 * [$block getDbUnitsPerMicron] : 1e12}]
    foreach group [split_by_median $points 12 $span] {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lassign [clear_of_macros $x $y] x y
      set name ${port_name}_tree_${level}_$index
      set master [lindex $::control_masters [expr {$level > 1}]]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach point $group {
        [lindex $point 0] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set points $next
  }
  # The port's own driver is weak, so a strong buffer at the pin drives the top of the tree
  set name ${port_name}_tree_root
  set buffer [odb::dbInst_create $block [lindex $::control_masters 1] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach point $points {
    [lindex $point 0] connect $net
  }
  [$buffer findITerm A] connect $root
  set pin [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], ([$pin xMin] + [$pin xMax]) / 2)}] \
    [expr {max([$core yMin], ([$pin yMin] + [$pin yMax]) / 2)}]
  $buffer setPlacementStatus PLACED
  incr buffers
  utl::info FLW 916 "$port_name: $sinks pins, $buffers buffers in $level levels below a root buffer"
}

# Clock gates
# A gate with a few hundred registers got its own tree of two or three levels, and its clock pin
# then ran some 230 ps ahead of the registers at SS (run top_final): the enable, which comes from a
# quad port with 410 ps of its budget gone, missed the gate's setup by 101 ps. Each gate is cloned
# so that every copy clocks at most 24 registers within 40 um, the groups split at the median of
# their longer side, and each copy sits at the centre of its registers, so that its own tree stays
# one leaf deep. The copies share the gate's clock, enable and test enable.
set ::gate_limit 24
set ::gate_span [expr {40 * [$block getDbUnitsPerMicron]}]
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  if {![llength $points]} {
    continue
  }
  incr gates
  set index 0
  foreach group [split_by_median $points $::gate_limit $::gate_span] {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [clear_of_macros $x $y] x y
    if {$index == 0} {
      set gate $inst
    } else {
      set name [$inst getName]_copy_$index
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        set shared [[$inst findITerm $pin] getNet]
        if {$shared ne "NULL"} {
          [$gate findITerm $pin] connect $shared
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr copies
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 918 "$gates clock gates placed at their registers, $copies copies added (at most $::gate_limit registers each)"

# Scan segments in clock-group order, now that each gate copy has its registers
source [file join $::env(TOP_ROOT) flow common scan_reorder.tcl]

buffer_control test_mode
buffer_control scan_en

global_connect
