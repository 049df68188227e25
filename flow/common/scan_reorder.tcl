# Scan segments reordered by clock group, before the clock tree
#
# Stitching after global placement orders each segment by place alone, so consecutive flops often
# sit on different clock gates. Once the gates have been cloned into copies of a few registers each,
# the tree gives every copy its own leaves, and a QN-to-SI connection between two copies sees their
# skew: at the top, such connections took 2,766 of the hold buffers against 162 for those within
# one copy and none within one leaf (run top_ingress, 4_cts.odb).
#
# Each segment keeps its flops, its source and its lockup latch; only the order inside it changes.
# Flops on one gated clock net form a unit; a flop on an ungated net is a unit of its own. Units go
# in the stitching's snake order by their centres, and each unit's flops in snake order among
# themselves. The segment then ends off any synchronizer's first stage as before, and the latch
# moves to the new last flop and takes its clock (or SCAN_LOCKUP_CLOCK's), and is set back to DLLx1
# where placement repair sized it up. The order file is written again.
#
# Reads SCAN_CHAINS, SCAN_CHAIN_START (a pin), SCAN_DIRECTION and SCAN_SYNC_FIRST_STAGES as
# scan_stitch.tcl does, and writes RESULTS_DIR/scan_chains.txt again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set order_path $::env(RESULTS_DIR)/scan_chains.txt

# A latch on a gated clock net had no rising clock in shift, where every gate's SE is held at 1, and
# a ring flop's latch put scan_out on the ring's clock. SCAN_LOCKUP_CLOCK names an output pin whose
# net clocks every latch instead (the top's core clock mux).
set lockup_clock NULL
if {[info exists ::env(SCAN_LOCKUP_CLOCK)] && $::env(SCAN_LOCKUP_CLOCK) ne ""} {
  set lockup_clock [[sta::sta_to_db_pin [get_pins $::env(SCAN_LOCKUP_CLOCK)]] getNet]
}

proc reorder_center { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# snake order of items {key x y payload}: columns as wide as the items' height span
proc reorder_snake { items } {
  if {[llength $items] < 2} {
    return [lmap item $items {lindex $item 3}]
  }
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {max(2.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set sense 1
  if {[info exists ::env(SCAN_DIRECTION)] && $::env(SCAN_DIRECTION) eq "west"} {
    set sense -1
  }
  set keyed {}
  foreach item $items {
    lassign $item key x y payload
    set column [expr {int(floor($sense * $x / $width))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $key $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc reorder_first_stage { name } {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# whether a flop's clock comes from the net `root` (a NULL root accepts every flop), through clock
# gates and buffers; the tree is not built yet, so the walk is short
proc reorder_on_clock { inst root } {
  if {$root eq "NULL"} {
    return 1
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[$net getId] == [$root getId]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

proc reorder_tail_ok { inst root } {
  return [expr {![reorder_first_stage [$inst getName]] && [reorder_on_clock $inst $root]}]
}

# the net that drives a clock group: a gate's GCLK, or no group
proc reorder_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "scan flop [$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [$net getName]
  }
  return ""
}

# segments as stitched, walked in the database from each chain's source to its latch
# The order file cannot serve: this step writes it again, so a second run of the stage read the
# order it had made itself, took a middle flop's input for the source and cut 11 of the 12 chains
# off their sources.
if {![string match pin:* $::env(SCAN_CHAIN_START)]} {
  utl::error FLW 931 "reordering needs a pin as SCAN_CHAIN_START, not $::env(SCAN_CHAIN_START)"
}
lassign [split [string range $::env(SCAN_CHAIN_START) 4 end] /] start_inst start_pin

# scan inputs and latch inputs that a net reaches, through buffers; a flop's QN also feeds its logic
proc reorder_next { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      lappend found $iterm
    } elseif {$pin eq "A" && $depth < 8 && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[reorder_next $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set segments [dict create]
set latches [dict create]
for {set k 0} {$k < $chains} {incr k} {
  set net [[[$block findInst $start_inst] findITerm "$start_pin\[$k\]"] getNet]
  set flops {}
  while {1} {
    set next [reorder_next $net 0]
    if {[llength $next] != 1} {
      utl::error FLW 932 "chain $k reaches [llength $next] scan inputs from [$net getName] after\
        [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      if {[$inst getName] ne "scan_lockup_$k"} {
        utl::error FLW 933 "chain $k ends on [$inst getName]"
      }
      dict set latches $k $inst
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 934 "chain $k stops at [$inst getName] after [llength $flops] flops"
    }
  }
  dict set segments $k $flops
}

set joins_before 0
set resized 0
set joins_after 0
set order_file [open $order_path w]
puts $order_file "# chain position instance x_um y_um"
for {set k 0} {$k < $chains} {incr k} {
  set flops [dict get $segments $k]
  set latch [dict get $latches $k]

  # source: the net on the first flop's SI, through any buffer placement put on it
  set source [[[lindex $flops 0] findITerm SI] getNet]

  # units by clock group
  set units [dict create]
  set previous ""
  foreach inst $flops {
    set group [reorder_group $inst]
    if {$group ne "" && $group eq $previous} {
      incr joins_before
    }
    set previous $group
    set key [expr {$group eq "" ? "flop:[$inst getName]" : "net:$group"}]
    lassign [reorder_center $inst] x y
    dict lappend units $key [list [$inst getName] $x $y $inst]
  }
  set unit_items {}
  dict for {key members} $units {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend unit_items [list $key $x $y $members]
  }
  set ordered {}
  foreach members [reorder_snake $unit_items] {
    lappend ordered {*}[reorder_snake $members]
  }
  if {[llength $ordered] != [llength $flops]} {
    utl::error FLW 936 "segment $k lost flops in reordering"
  }

  # No segment ends on a synchronizer's first stage, nor, where every latch takes
  # SCAN_LOCKUP_CLOCK, on a flop of another clock: a ring flop ahead of the top's latch is a
  # crossing from ring_clk to core_clk in func, which sign-off's crossings check failed in the
  # release run of run top_slewchains (u_ring_head.write_data[1] to scan_lockup_4).
  set last [expr {[llength $ordered] - 1}]
  if {![reorder_tail_ok [lindex $ordered $last] $lockup_clock]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {[reorder_tail_ok [lindex $ordered $i] $lockup_clock]} {
        set moved [lindex $ordered $i]
        lset ordered $i [lindex $ordered $last]
        lset ordered $last $moved
        break
      }
    }
    if {$i < 0} {
      utl::error FLW 937 "no flop of segment $k can end it (each is a synchronizer's first stage or off the latches' clock)"
    }
  }

  # stitch again: each SI from the QN before it
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
  }
  set net $source
  set position 0
  set previous ""
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_qn_${k}_r$position"]
      $qn connect $net
    }
    set group [reorder_group $inst]
    if {$group ne "" && $group eq $previous} {
      incr joins_after
    }
    set previous $group
    lassign [reorder_center $inst] x y
    puts $order_file [format "%d %d %s %.3f %.3f" $k $position [$inst getName] $x $y]
    incr position
  }

  # the latch follows the new last flop, on its clock or on SCAN_LOCKUP_CLOCK's net
  set tail [lindex $ordered end]
  set d [$latch findITerm D]
  $d disconnect
  $d connect $net
  set clock [$latch findITerm CLK]
  $clock disconnect
  if {$lockup_clock ne "NULL"} {
    $clock connect $lockup_clock
  } else {
    $clock connect [[$tail findITerm CLK] getNet]
  }
  set box [$tail getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  # The specification's lockup latch is DLLx1; placement repair may have upsized it. It is set
  # back here, and the top's hook after the tree keeps repair from sizing it again (the tree builder
  # must still move its clock pin, so it cannot be held before).
  set flavor [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$latch getMaster] getName]] 0]
  set wanted [[ord::get_db] findMaster "DLLx1$flavor"]
  if {$wanted eq "NULL"} {
    utl::error FLW 939 "no DLLx1$flavor for [$latch getName]"
  }
  if {[[$latch getMaster] getName] ne [$wanted getName]} {
    $latch swapMaster $wanted
    incr resized
  }
  $latch setPlacementStatus PLACED
  lassign [reorder_center $latch] x y
  puts $order_file [format "%d %d %s %.3f %.3f" $k $position [$latch getName] $x $y]
}
close $order_file

# Buffers that placement put on the old scan connections may now drive nothing: their loads were
# SI and latch D pins that the stitch above took away. They are removed, chain by chain, so that no
# dead repeater stays in the netlist (four did in run top_slewchains, behind slice scan outputs).
set removed_buffers 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set output [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed_buffers
  }
}

utl::info FLW 938 "scan: segments reordered by clock group; connections within one gated clock net\
  $joins_before before, $joins_after after, order in $order_path; $resized lockup latches set back\
  to DLLx1; $removed_buffers buffers left without loads removed"
