# igloo_tbm after the clock tree: SRAM leaves, slice clock chains, constraints against the tree, timing repair

source [file join $::env(TOP_ROOT) flow igloo_tbm clock_offsets.tcl]
source /opt/signoff/sdc.tcl

# Lockup latches stay DLLx1, as the specification asks (lockups.tcl).
source [file join $::env(TOP_ROOT) flow igloo_tbm lockups.tcl]
lockups_hold

# The clock edits below measure arrivals only, on the constraints that placement left.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock mux outputs
# The tree builder starts each tree at the centre of its sinks, so the core and ring clock muxes
# (AO22x2) drove a long wire themselves: on the core clock 321 ps of slew and 160 ps of delay at SS
# (run top_final), and the first buffer on that wire took another 110 ps. A BUFx24 beside each of
# the two muxes now drives that wire.
foreach mux {u_mux_core u_mux_ring} {
  set pin [get_pins u_clock_ctrl/$mux/u_mux/Y]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell BUFx24_ASAP7_75t_L -location $location \
    -buffer_name ${mux}_drive -net_name ${mux}_driven
}

# Core clock root
# Every sink of core_clk, the core clock mux and the four slice clock muxes, lies in the west band
# within 30 um of the pin's edge, but the tree builder put its root buffer 120 um east of the pin:
# the port's BUFx2 drove 40 fF of wire (174 to 196 ps at SS, 106 to 120 ps at FF on the global
# routes of run top_slewlimit) and the clock then ran back west, 316 ps from the pin to the core
# clock mux at SS. Every register, slice and SRAM is clocked through that path, and on a port path
# the 5% derate acts on it twice, since the port budgets count from a register's clock arrival:
# late on the reference register's arrival and early on the capture register's, or the reverse for
# hold, with no credit for the common path. The tree builder's buffers ahead of the muxes are
# replaced by one BUFx24 at the pin (control_leaves from before_cts.tcl).
proc root_at_pin {port_name master_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set root [$port getNet]
  set leaves [control_leaves $root]
  set name ${port_name}_root
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $leaves {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 969 "$port_name: the tree ahead of [llength $leaves] pins ([join [lmap iterm $leaves {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]) replaced by $name ($master_name) at the pin"
}
root_at_pin core_clk BUFx24_ASAP7_75t_L
estimate_parasitics -placement

# A lockup latch far from its leaf moves like a register, to a nearer leaf of the same root, which
# for the lockups is the free-running core clock. Held, the first latch to move stopped the flow
# (ODB-0370), so they are freed for the move and held again.
source [file join $::env(TOP_ROOT) flow common clock_outliers.tcl]
lockups_free
move_clock_outliers 40.0
lockups_hold
estimate_parasitics -placement

# Clock gate leaves
# The tree builder gives each gate copy a small tree of its own, two BUFx24 levels for its 16 to 24
# registers, so the gate's clock pin ran 92 ps at SS ahead of its registers on the global routes of
# run top_wenable. The quad valid inputs reach the entry gates' enables with the 410 ps input budget
# gone, and missed their setup by 46.7 ps there. Each copy now drives its registers itself, as a
# stronger gate: the balance below then moves the gate's clock pin, not its registers, later. As
# ICGx3 (run top_shallow) 26 register clock pins came out over the 60 ps clock slew limit at TT,
# up to 66.7 ps, so the copies are ICGx4.
proc collapse_gate_trees {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    set buffers {}
    set queue [list $gated]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set child [$iterm getInst]
        if {[string match BUF* [[$child getMaster] getName]]} {
          lappend buffers $child
          set output [[$child findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    foreach sink $sinks {
      if {[$sink getNet] ne $gated} {
        $sink disconnect
        $sink connect $gated
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    $inst swapMaster $master
    incr gates
  }
  utl::info FLW 966 "$gates clock gates drive their registers as $master_name, $removed tree buffers below them removed"
}
collapse_gate_trees ICGx4_ASAP7_75t_R
estimate_parasitics -placement

# Core tree balance
# Two passes, because each buffer's delay is only estimated and the second pass pads what the
# first left short.
source [file join $::env(TOP_ROOT) flow igloo_tbm balance_clock.tcl]
set ::balance_master BUFx2_ASAP7_75t_L
set ::balance_step [dict create slow 22.0 fast 11.0]
set core_root [get_nets -of_objects [get_pins u_clock_ctrl/u_mux_core/u_mux/Y]]
foreach pass {1 2} {
  balance_core_tree $core_root 0.995
  estimate_parasitics -placement
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A tap must lie on the free-running core tree, below the core clock mux and ahead of any clock gate
proc ungated {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[$net getFirstOutput] getInst]
  }
  return [regexp {u_mux_core\\?/u_mux$} [$inst getName]]
}

proc fast_arrival_ps {pins} {
  return [dict get [mean_arrival_ps $pins] fast]
}

# Taps of the register tree
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst]} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set arrival [mean_arrival_ps [list $pin]]
  if {![dict exists $arrival fast]} {
    continue
  }
  lappend taps [list $net $inst [dict get $arrival fast]]
}

# Staging SRAM leaves
# Each facing pair of SRAMs gets a leaf buffer in its channel, fed from the tap that brings its pins
# 40 ps ahead of the mean arrival at the registers that launch into the SRAMs, at FF where hold binds.
# The search weighs the tap's distance too, since a long feed loads the tap's own registers.
set lead_ps 40.0
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
set target [expr {[fast_arrival_ps [sram_launch_pins]] - $lead_ps}]
utl::info FLW 913 [format "SRAM clock target at FF %.1f ps, %d taps" $target [llength $taps]]

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lassign [centre $inst] x y
    lappend pairs [list $inst $x]
  }
}
set pairs [lmap item [lsort -real -index 1 $pairs] {lindex $item 0}]

set leaf_index 0
foreach {west east} $pairs {
  set leaf_net [odb::dbNet_create $block sram_clk_$leaf_index]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block $leaf_master sram_clock_leaf_$leaf_index]
  [$leaf findITerm Y] connect $leaf_net
  set pins {}
  set xs {}
  set ys {}
  foreach sram [list $west $east] {
    set iterm [$sram findITerm clk]
    $iterm disconnect
    $iterm connect $leaf_net
    lappend pins [get_pins [$sram getName]/clk]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round(([lindex $xs 0] + [lindex $xs 1]) / 2.0)}]
  set y [expr {round(([lindex $ys 0] + [lindex $ys 1]) / 2.0)}]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set leaf_x [expr {$x / double($dbu)}]
  set leaf_y [expr {$y / double($dbu)}]

  # first guess of the leaf's own delay, refined by each trial
  set leaf_delay 15.0
  set tried {}
  set best {}
  for {set trial 0} {$trial < 6} {incr trial} {
    set ranked {}
    foreach tap $taps {
      lassign $tap net inst arrival
      if {[$net getName] in $tried} {
        continue
      }
      lassign [centre $inst] tap_x tap_y
      set distance [expr {abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y)}]
      lappend ranked [list [expr {abs($arrival + $leaf_delay - $target) + 0.2 * $distance}] $net $arrival]
    }
    if {![llength $ranked]} {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss net arrival
    lappend tried [$net getName]
    set input [$leaf findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set reached [fast_arrival_ps $pins]
    set error [expr {$reached - $target}]
    if {![llength $best] || abs($error) < abs([lindex $best 1])} {
      set best [list $net $error]
    }
    if {abs($error) < 4.0} {
      break
    }
    set leaf_delay [expr {$reached - $arrival}]
  }
  lassign $best net error
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $net
  utl::info FLW 914 [format "%s drives %s and %s from %s, %+.1f ps from target" [$leaf getName] \
    [$west getName] [$east getName] [$net getName] $error]
  incr leaf_index
}
# Chain length search
# A chain whose buffers sit together (the ring's) adds about the same delay with each buffer, so
# we try no chain and four buffers, predict the length from the slope and try that length and its
# neighbours. Each trial updates the whole design's timing, which rules out walking every length.
# A slice chain spreads its buffers along the wire, so its delay is not linear in the length and
# the slices walk the lengths instead.
proc chain_search {evaluate limit} {
  set tried {}
  foreach count {0 4} {
    dict set tried $count [{*}$evaluate $count]
  }
  set predictions {}
  foreach first [dict get $tried 0] fourth [dict get $tried 4] {
    set slope [expr {($first - $fourth) / 4.0}]
    if {$slope > 0} {
      lappend predictions [expr {$first / $slope}]
    }
  }
  set centre 0
  if {[llength $predictions]} {
    set centre [expr {round([tcl::mathop::+ {*}$predictions] / [llength $predictions])}]
  }
  foreach count [list [expr {$centre - 1}] $centre [expr {$centre + 1}]] {
    if {$count >= 0 && $count <= $limit && ![dict exists $tried $count]} {
      dict set tried $count [{*}$evaluate $count]
    }
  }
  set best {}
  dict for {count misses} $tried {
    set miss [tcl::mathfunc::max {*}[lmap value $misses {expr {abs($value)}}]]
    if {![llength $best] || $miss < [lindex $best 1]} {
      set best [list $count $miss $misses]
    }
  }
  return $best
}

# Slice clocks (slice_chains.tcl)
source [file join $::env(TOP_ROOT) flow igloo_tbm slice_chains.tcl]
balance_slice_clocks
estimate_parasitics -placement

# Ring flops in shift
# In shift the ring flops and the top's core flops take the same tap of the delay line, but the ring
# tree is far smaller than the core tree, and the first tree brought the ring flops about 300 ps
# early, inside u_slice3's window. A chain of buffers behind the ring clock mux brings the ring
# flops' mean insertion from the mux up to that of the core flops. The two trees are the same in
# both modes, so it is measured on the functional clocks.
proc insertion_ps {pins mux} {
  set registers [mean_arrival_ps $pins]
  set source [mean_arrival_ps [get_pins u_clock_ctrl/$mux/u_mux/Y]]
  return [dict map {corner time} $registers {expr {$time - [dict get $source $corner]}}]
}

proc ring_chain {output count} {
  set block [ord::get_db_block]
  set original [$output getNet]
  if {$count == 0} {
    return [list $original {}]
  }
  lassign [$output getAvgXY] found x y
  set upstream [odb::dbNet_create $block ring_clock_net_0]
  $upstream setSigType CLOCK
  $output disconnect
  $output connect $upstream
  set chain [list {} $upstream]
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $::ring_chain_master ring_clock_chain_$index]
    [$buffer findITerm A] connect $upstream
    set downstream $original
    if {$index < $count} {
      set downstream [odb::dbNet_create $block ring_clock_net_$index]
      $downstream setSigType CLOCK
    }
    [$buffer findITerm Y] connect $downstream
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer [expr {$index < $count ? $downstream : {}}]
    set upstream $downstream
  }
  return [list $original $chain]
}

proc remove_ring_chain {output original chain} {
  $output disconnect
  $output connect $original
  foreach {buffer net} $chain {
    if {$buffer ne {}} {
      odb::dbInst_destroy $buffer
    }
    if {$net ne {}} {
      odb::dbNet_destroy $net
    }
  }
}

set ::ring_chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set core_insertion [insertion_ps [register_clock_pins core_clk] u_mux_core]
set ring_registers [register_clock_pins ring_clk]
foreach inst [$block getInsts] {
  if {[regexp {u_mux_ring\\?/u_mux$} [$inst getName]]} {
    set ring_output [$inst findITerm Y]
  }
}
proc ring_misses {output core_insertion ring_registers count} {
  lassign [ring_chain $output $count] original chain
  estimate_parasitics -placement
  set ring_insertion [insertion_ps $ring_registers u_mux_ring]
  remove_ring_chain $output $original $chain
  return [lmap corner {slow fast} {expr {[dict get $core_insertion $corner] - [dict get $ring_insertion $corner]}}]
}

set best [chain_search [list ring_misses $ring_output $core_insertion $ring_registers] 40]
lassign $best count miss misses
ring_chain $ring_output $count
utl::info FLW 917 [format "ring clock chain of %d buffers, core less ring insertion %+.1f ps at SS, %+.1f ps at FF" \
  $count {*}$misses]
estimate_parasitics -placement

# Top tap trim
# The gap between u_slice3's shift window and the top's shrank from 330.8 ps on the tree's estimates
# to 258.6 ps at FF after routing (run top_ingress), where at least 300 ps is required. The top's
# core and ring muxes therefore take their shift clock through a short buffer chain behind the last
# tap. It lies on the shift path alone, so func clocks are unchanged.
set trim_count $::env(TOP_SHIFT_TRIM_BUFFERS)
if {$trim_count > 0} {
  set trim_master [$db findMaster BUFx2_ASAP7_75t_L]
  set mux_inputs {}
  foreach mux {u_mux_core u_mux_ring} {
    lappend mux_inputs [sta::sta_to_db_pin [get_pins u_clock_ctrl/$mux/u_mux/B1]]
  }
  set upstream [[lindex $mux_inputs 0] getNet]
  lassign [[lindex $mux_inputs 0] getAvgXY] found trim_x trim_y
  for {set index 1} {$index <= $trim_count} {incr index} {
    set buffer [odb::dbInst_create $block $trim_master shift_trim_$index]
    set downstream [odb::dbNet_create $block shift_trim_net_$index]
    $downstream setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    $buffer setLocation $trim_x $trim_y
    $buffer setPlacementStatus PLACED
    set upstream $downstream
  }
  foreach input $mux_inputs {
    $input disconnect
    $input connect $upstream
  }
  utl::info FLW 946 "shift clock of the top's core and ring muxes trimmed by $trim_count buffers"
}

set parked [$block findNet sram_clk_parked]
if {$parked ne "NULL" && [llength [$parked getITerms]] == 0} {
  odb::dbNet_destroy $parked
}
global_connect

# The trim buffers are held against repair only now, since global_connect skips held cells, and
# held before it they reached sign-off with their supply pins on no net (run top_shifthold).
foreach inst [$block getInsts] {
  if {[string match shift_trim_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets count from the mean arrival at the registers, which only the finished tree gives, so
# the constraints are read again now. Read before the balance pass, they pinned every port to a
# register 40 ps ahead of the final mean at FF, and hold repair then padded 5,520 input paths.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_offsets

# Slew and load
# The test control trees and the chains above are new nets that no repair has seen, and the scan_en
# tree's upper nets reached 1.78 ns of slew after routing (run top_ingress).
# test_mode is a constant under the functional constraints, which hides its tree from repair, so
# the case is lifted for this step.
lockups_free
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Setup first, with a margin for routing, then hold, which may also use the kit's delay cells. The
# platform bars those with every other xp cell, so they are freed for this step alone.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $delay_cells
lockups_hold
estimate_parasitics -placement
balance_slice_clocks

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_offsets
report_tns
report_wns
report_worst_slack -min
