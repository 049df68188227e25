# Stop the flow on an unconstrained endpoint, an illegal macro or an open supply

set block [ord::get_db_block]
set failures {}

# constraints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}
if { [string trim $setup_report] ne "" } {
  puts $setup_report
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# macros: fixed, inside the core, on the grid, upright or mirrored, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on a net of its kind, and each grid connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      if { $open_supplies < 10 } {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies } {
  lappend failures "$open_supplies supply pins are open"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend failures "supply [$net getName] fails check_power_grid: $message"
    }
  }
}

if { [llength $failures] } {
  foreach failure $failures {
    puts "flow check: $failure"
  }
  utl::error FLW 920 "[llength $failures] flow checks failed"
}
utl::report "flow checks: constraints, macros and supplies are clean"
