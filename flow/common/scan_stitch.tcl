# Scan chains by placement, each segment closed by a lockup latch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list [$inst getName] \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $inst]
  }
}
set flop_count [llength $flops]
if { $flop_count < $chains } {
  utl::error FLW 910 "$flop_count scan flops cannot fill $chains chains"
}

# Segment k takes the k-th band of flops from the bottom, so it runs between
# scan pins at about its own height. Segments are equal within one flop.
set by_height [lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 $flops]]]
set base [expr { $flop_count / $chains }]
set longer [expr { $flop_count % $chains }]
set segments {}
set first 0
for { set k 0 } { $k < $chains } { incr k } {
  set length [expr { $base + ($k < $longer ? 1 : 0) }]
  lappend segments [lrange $by_height $first [expr { $first + $length - 1 }]]
  incr first $length
}

# Within a band, flops go west to east in columns as wide as the band is
# tall, up one column and down the next. SCAN_DIRECTION west runs them east
# to west instead, for a level whose chains enter on the east side.
proc snake { segment } {
  set low [lindex $segment 0 2]
  set high [lindex $segment end 2]
  set width [expr { max(2.0, $high - $low) }]
  set sense 1
  if { [info exists ::env(SCAN_DIRECTION)] && $::env(SCAN_DIRECTION) eq "west" } {
    set sense -1
  }
  set keyed {}
  foreach flop $segment {
    lassign $flop name x y
    set column [expr { int(floor($sense * $x / $width)) }]
    set along [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $along $name $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# No segment may end on the first stage of a synchronizer: its last flop
# swaps places with the nearest flop before it that is no such stage.
proc first_stage { name } {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc keep_off_first_stage { segment } {
  set last [expr { [llength $segment] - 1 }]
  if { ![first_stage [lindex $segment $last 0]] } {
    return $segment
  }
  for { set i [expr { $last - 1 }] } { $i >= 0 } { incr i -1 } {
    if { ![first_stage [lindex $segment $i 0]] } {
      set moved [lindex $segment $i]
      lset segment $i [lindex $segment $last]
      lset segment $last $moved
      return $segment
    }
  }
  utl::error FLW 911 "every flop of a segment is a synchronizer's first stage"
}

# net that feeds segment k: an input port, or an instance pin at the top
proc segment_source { block k } {
  lassign [split $::env(SCAN_CHAIN_START) :] kind name
  if { $kind eq "port" } {
    set term [$block findBTerm "$name\[$k\]"]
  } else {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    set term [$inst findITerm "[string range $name [expr { $slash + 1 }] end]\[$k\]"]
  }
  if { $term eq "NULL" || $term eq "" } {
    utl::error FLW 912 "no scan source $::env(SCAN_CHAIN_START) for segment $k"
  }
  set net [$term getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_source_$k"]
    $term connect $net
  }
  return $net
}

proc output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance x_um y_um"
for { set k 0 } { $k < $chains } { incr k } {
  set segment [keep_off_first_stage [snake [lindex $segments $k]]]

  # flops in order, each SI from the QN before it; chains invert at every flop
  set net [segment_source $block $k]
  set position 0
  foreach flop $segment {
    lassign $flop name x y inst
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] "scan_qn_${k}_$position"]
    puts $order_file [format "%d %d %s %.3f %.3f" $k $position $name $x $y]
    incr position
  }

  # Lockup latch on the segment's clock, open while it is low, so the next
  # group, whose edge comes later, still captures this group's last bit.
  lassign [lindex $segment end] name x y last
  set flavor [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$last getMaster] getName]] 0]
  set latch [odb::dbInst_create $block [$db findMaster "DLLx1$flavor"] "scan_lockup_$k"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  $latch setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $latch setPlacementStatus PLACED

  # The latch takes the scan output port from the tie cell that held it low.
  set port [$block findBTerm "$::env(SCAN_CHAIN_END)\[$k\]"]
  set tied [$port getNet]
  set latched [odb::dbNet_create $block "scan_lockup_${k}_q"]
  $port connect $latched
  [$latch findITerm Q] connect $latched
  if { $tied ne "NULL" && [llength [$tied getBTerms]] == 0 } {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  puts $order_file [format "%d %d %s %.3f %.3f" $k $position "scan_lockup_$k" $x $y]
}
close $order_file

# supplies of the new latches
global_connect

utl::report "scan: $flop_count flops in $chains chains of $base or [expr { $base + 1 }],\
  order in $::env(RESULTS_DIR)/scan_chains.txt"
