# Clock sinks far from their leaf buffer

# The tree builder clusters the registers behind one clock gate by its own topology, and on a gate
# whose registers lie in two far groups it left single registers on a leaf 70 to 100 um away. The
# slice's u_write_xbar/load_index[7] came out of extraction at 113.6 ps of clock slew at TT, where
# 60 is the limit (run slice_route3). Each such register moves to the nearest leaf buffer that
# hangs from the same clock gate or root, so its clock is unchanged in kind and close in time.
proc clock_root {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
  }
  return [$inst getName]
}

proc move_clock_outliers {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # leaf nets by root: every clock net whose driver is a buffer and that reaches a register
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    set root [clock_root [$driver getInst]]
    if {$root eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    dict lappend leaves $root [list $net $x $y]
  }

  set moved 0
  set limit [expr {$limit_um * $dbu}]
  dict for {root nets} $leaves {
    if {[llength $nets] < 2} {
      continue
    }
    foreach leaf $nets {
      lassign $leaf net x y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [$iterm getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance <= $limit} {
          continue
        }
        set best {}
        foreach other $nets {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
          if {![llength $best] || $other_distance < [lindex $best 1]} {
            set best [list $other_net $other_distance]
          }
        }
        lassign $best target target_distance
        if {$target eq $net || $target_distance > $distance / 2} {
          continue
        }
        $iterm disconnect
        $iterm connect $target
        utl::report [format "clock outlier: %s moved from %s (%.1f um) to %s (%.1f um)" \
          [[$iterm getInst] getName] [$net getName] [expr {$distance / double($dbu)}] \
          [$target getName] [expr {$target_distance / double($dbu)}]]
        incr moved
      }
    }
  }
  utl::report "clock outlier: $moved registers moved to a nearer leaf of their own clock"
  return $moved
}
