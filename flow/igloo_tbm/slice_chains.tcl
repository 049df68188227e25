# Slice clock chains: laid after the tree (after_cts.tcl) and again on global routes
# (after_global_route.tcl). Needs clock_offsets.tcl.

# The tree builder leaves each slice's clock net, one pin behind its clock mux, as a bare wire. We
# lay a chain of buffers along the north strip, above the distributor's output bands, and choose its
# length so that the slice's pin leads the top's registers next to the slice's pins by the mean
# insertion delay of the slice's own registers there, splitting the miss between SS and FF.
# ORFS sources the hooks inside a procedure, so what lay_chain needs is global. Each session that
# lays chains sets ::chain_pass apart, so that names stay unique.
set ::chain_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
if {![info exists ::chain_pass]} {
  set ::chain_pass 0
}
set ::corridor_y [expr {[[[[ord::get_db_block] findInst u_slice0] getBBox] yMax] \
  / double([[ord::get_db_block] getDbUnitsPerMicron]) + 13.0}]

proc lay_chain {sink count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corridor_y $::corridor_y
  set net [$sink getNet]
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  lassign [$sink getAvgXY] found x1 y1
  set x0 [expr {$x0 / double($dbu)}]
  set y0 [expr {$y0 / double($dbu)}]
  set x1 [expr {$x1 / double($dbu)}]
  set rise [expr {abs($corridor_y - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set name [[$sink getInst] getName]
  set upstream $net
  set chain {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($corridor_y > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $corridor_y
    }
    # each pass has its own names, since repair may have left part of an earlier chain
    set buffer [odb::dbInst_create $block $::chain_master ${name}_clock_chain_${::chain_pass}_$index]
    # named apart from the buffer, or its SPEF nodes read as the buffer's pins
    set downstream [odb::dbNet_create $block ${name}_clock_chain_net_${::chain_pass}_$index]
    $downstream setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer $downstream
    set upstream $downstream
  }
  $sink disconnect
  $sink connect $upstream
  return $chain
}

proc remove_chain {sink original chain} {
  $sink disconnect
  $sink connect $original
  foreach {buffer net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc slice_misses {sink original pin registers correction count} {
  set chain [lay_chain $sink $count]
  estimate_parasitics -placement
  set arrival [mean_arrival_ps [list $pin]]
  set misses {}
  foreach corner {slow fast} {
    lappend misses [expr {[dict get $registers $corner] - [dict get $arrival $corner] \
      - [dict get $correction $corner] - [slice_insertion_ps $corner]}]
  }
  remove_chain $sink $original $chain
  return $misses
}

# Lays each slice's chain afresh: a chain laid before is taken out first. Called on the bare tree,
# again after repair, since repair moved the top's registers' mean arrival by 37 ps at SS and 23 ps at
# FF in run top_grid, and once more on global routes (calibrate 1). Trial chains are always timed by
# placement estimates, since they have no routes. With calibrate, the present parasitics time the
# top's registers and each slice pin as they stand, and the difference at the pin between those and
# the placement estimate, with the present chain, is added to every trial. In run top_grid the top's
# registers next to the slices arrived about 90 ps earlier at SS after routing than the estimates
# after the tree had them, which left the slices' port registers 36 to 64 ps late.
proc balance_slice_clocks {{calibrate 0}} {
  incr ::chain_pass
  set block [ord::get_db_block]
  set registers {}
  set present {}
  foreach slice {0 1 2 3} {
    dict set registers $slice [mean_arrival_ps [slice_port_register_pins u_slice$slice]]
    dict set present $slice [mean_arrival_ps [list [get_pins u_slice$slice/clk]]]
  }
  estimate_parasitics -placement
  foreach slice {0 1 2 3} {
    # for a caller whose insertion delay differs by slice (before_grt.tcl)
    set ::chain_slice $slice
    set pin [get_pins u_slice$slice/clk]
    set correction {slow 0.0 fast 0.0}
    if {$calibrate} {
      set estimated [mean_arrival_ps [list $pin]]
      foreach corner {slow fast} {
        dict set correction $corner [expr {[dict get $present $slice $corner] - [dict get $estimated $corner]}]
      }
    }
    set inst [$block findInst u_slice$slice]
    set sink [$inst findITerm clk]
    set original [$sink getNet]
    # a chain laid before: walk back from the sink through the chain's buffers
    set old {}
    while {[string match u_slice${slice}_clock_chain_net_* [$original getName]]} {
      set driver [$original getFirstOutput]
      set buffer [$driver getInst]
      set old [linsert $old 0 $buffer $original]
      set original [[$buffer findITerm A] getNet]
    }
    if {[llength $old]} {
      remove_chain $sink $original $old
    }
    set best {}
    set worse 0
    for {set count 0} {$count <= 24 && $worse < 3} {incr count} {
      set misses [slice_misses $sink $original $pin [dict get $registers $slice] $correction $count]
      set miss [tcl::mathfunc::max {*}[lmap value $misses {expr {abs($value)}}]]
      if {![llength $best] || $miss < [lindex $best 1]} {
        set best [list $count $miss $misses]
        set worse 0
      } else {
        incr worse
      }
    }
    lassign $best count miss misses
    lay_chain $sink $count
    utl::info FLW 915 [format "u_slice%d clock chain of %d buffers (%d before), offset less insertion %+.1f ps at SS, %+.1f ps at FF (pin correction %+.1f, %+.1f ps)" \
      $slice $count [expr {[llength $old] / 2}] {*}$misses [dict get $correction slow] [dict get $correction fast]]
  }
}
