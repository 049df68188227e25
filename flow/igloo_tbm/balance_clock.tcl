# Delay buffers on the early branches of the top's core clock tree

# The tree builder balances a gated branch against the free ones only coarsely, and sign-off wants
# the port registers within 30 ps of the mean of all registers. We measure every register's arrival
# at SS and FF, walk the tree down from the core clock mux, and put buffers ahead of each branch
# whose latest register is early against the target at both corners. The target is a high
# percentile of the arrivals, so that a few late registers do not pull the whole tree later.

proc clock_children {net} {
  set children {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set child [get_nets -quiet -of_objects $output]
      if {[llength $child] && $child ne "NULL"} {
        lappend children [list $pin $child]
      }
    }
  }
  return $children
}

# Latest register arrival below each net of the tree, in ps by corner
proc latest_below {net arrivals} {
  upvar #0 ::balance_latest latest
  set name [get_full_name $net]
  set here [dict create slow -1e9 fast -1e9]
  if {[dict exists $arrivals $name]} {
    foreach corners [dict get $arrivals $name] {
      dict for {corner time} $corners {
        dict set here $corner [expr {max([dict get $here $corner], $time)}]
      }
    }
  }
  foreach child [clock_children $net] {
    dict for {corner time} [latest_below [lindex $child 1] $arrivals] {
      dict set here $corner [expr {max([dict get $here $corner], $time)}]
    }
  }
  dict set latest $name $here
  return $here
}

proc pad_branches {net target step added} {
  upvar #0 ::balance_latest latest
  set inserted 0
  foreach child [clock_children $net] {
    lassign $child load child_net
    set below [dict get $latest [get_full_name $child_net]]
    set counts {}
    dict for {corner time} $target {
      set need [expr {$time - [dict get $below $corner] - [dict get $added $corner]}]
      lappend counts [expr {$need / [dict get $step $corner]}]
    }
    # The tighter corner sets the count, so that no branch ends up late at either
    set count [expr {int(floor([tcl::mathfunc::min {*}$counts] + 0.25))}]
    set added_below $added
    if {$count > 0 && [dict get $below slow] > -1e8} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins $load -buffer_cell $::balance_master -location $location \
          -buffer_name clock_balance -net_name clock_balance_net
      }
      incr inserted $count
      dict for {corner time} $step {
        dict set added_below $corner [expr {[dict get $added_below $corner] + $count * $time}]
      }
    }
    incr inserted [pad_branches $child_net $target $step $added_below]
  }
  # Registers on a net that also feeds gates or buffers
  # The tree builder hangs free-running registers and clock gate copies on one leaf, and the
  # registers then run a gate's delay ahead of their neighbours: the ingress control registers
  # of g_ingress[2] and g_ingress[3] were 61 to 79 ps ahead of the mean at SS on a trial's global
  # routes (run top_clockroot). Such registers get a chain of their own when they are early.
  set name [get_full_name $net]
  if {[llength [clock_children $net]] && [dict exists $::balance_direct $name]} {
    set pins {}
    set direct_latest [dict create slow -1e9 fast -1e9]
    foreach {pin corners} [dict get $::balance_direct $name] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch]} {
        continue
      }
      lappend pins $pin
      dict for {corner time} $corners {
        dict set direct_latest $corner [expr {max([dict get $direct_latest $corner], $time)}]
      }
    }
    set counts {}
    dict for {corner time} $target {
      set need [expr {$time - [dict get $direct_latest $corner] - [dict get $added $corner]}]
      lappend counts [expr {$need / [dict get $step $corner]}]
    }
    set count [expr {int(floor([tcl::mathfunc::min {*}$counts] + 0.25))}]
    if {$count > 0 && [llength $pins]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins $pins -buffer_cell $::balance_master -location $location \
          -buffer_name clock_balance -net_name clock_balance_net
      }
      incr inserted $count
      incr ::balance_direct_buffers $count
    }
  }
  return $inserted
}

proc balance_core_tree {root percentile} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals {}
  set ::balance_direct {}
  set values {}
  dict for {pin corners} $pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    set times [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
    dict lappend arrivals $net $times
    dict lappend ::balance_direct $net $pin $times
    dict for {corner time} $times {
      dict lappend values $corner $time
    }
  }
  set target [dict map {corner times} $values {
    lindex [lsort -real $times] [expr {int($percentile * ([llength $times] - 1))}]
  }]
  set ::balance_latest {}
  set ::balance_direct_buffers 0
  latest_below $root $arrivals
  set inserted [pad_branches $root $target $::balance_step [dict create slow 0.0 fast 0.0]]
  utl::info FLW 919 [format "clock balance: target %.1f ps at SS and %.1f ps at FF, %d buffers (%d ahead of registers beside other branches)" \
    [dict get $target slow] [dict get $target fast] $inserted $::balance_direct_buffers]
  return $inserted
}
