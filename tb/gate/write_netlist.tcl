# Netlist of a database for the shift simulation, after an optional edit

read_db $::env(SIM_DB)

if {$::env(SIM_EDIT) ne ""} {
  source $::env(SIM_EDIT)
}
set block [ord::get_db_block]

# Shift logic only
# With scan_en and test_mode high, a scan flop takes SI and a clock gate is
# held open by SE, so the logic in front of D and ENA cannot change what
# shifts. We keep every cell that drives, through any number of cells, a
# clock, SI or SE pin of a scan flop, a pin of a latch or of another
# register, a clock gate's CLK or SE, a slice's clock, reset, mode and scan
# inputs, or scan_out, and remove the rest in this copy. A D or ENA left
# undriven is unknown, so a flop that took D or a gate that closed would
# send an unknown bit down its chain. SIM_KEEP_ALL=1 keeps every cell.
proc kept_inputs {inst} {
  set master [[$inst getMaster] getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$master eq "tbm_slice"} {
      if {![regexp {^(clk|rst_n|test_mode|scan_en|scan_in\[\d+\])$} $pin]} {
        continue
      }
    } elseif {[regexp {^SDF} $master] && $pin eq "D"} {
      continue
    } elseif {[regexp {^ICG} $master] && $pin eq "ENA"} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

set removed [open $::env(SIM_REMOVED) w]
if {[info exists ::env(SIM_KEEP_ALL)] && $::env(SIM_KEEP_ALL) eq "1"} {
  puts "cells kept: all [llength [$block getInsts]]"
} else {
  set kept {}
  set traced {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|tbm_slice$)} $master]} {
      dict set kept [$inst getName] 1
      foreach iterm [kept_inputs $inst] {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $traced [$net getName]]} {
      continue
    }
    dict set traced [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $kept [$inst getName]]} {
        continue
      }
      dict set kept [$inst getName] 1
      foreach input [kept_inputs $inst] {
        lappend nets [$input getNet]
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} {
      puts $removed [string map {\\ {}} [$inst getName]]
      odb::dbInst_destroy $inst
      incr count
    }
  }

  # Icarus searches a scope's every object for each instance it annotates,
  # so the nets left without a pin go as well.
  set unused 0
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr unused
    }
  }
  puts "cells kept: [dict size $kept], removed: $count, nets removed: $unused"
}
close $removed

# Verilog forbids a net and an instance of one name in one module, which the
# clock tree's buffers and nets can share. Such nets get a suffix in this
# copy only, and the count is reported.
set taken {}
foreach net [$block getNets] {
  dict set taken [$net getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new "${name}_net"
    while {[dict exists $taken $new]} {
      append new _
    }
    $net rename $new
    dict set taken $new 1
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# Icarus splits an instance name of the SDF at every dot and bracket, even
# when escaped, so instances whose names need escaping get plain names in
# this copy. The map file pairs each old name, as the SDF gives it, with
# the new one.
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
set map [open $::env(SIM_NAME_MAP) w]
set plain 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    continue
  }
  set old [string map {\\ {}} $name]
  regsub -all {[^A-Za-z0-9_]} $old _ new
  if {[regexp {^[0-9]} $new]} {
    set new "_$new"
  }
  while {[dict exists $taken $new]} {
    append new _
  }
  $inst rename $new
  dict set taken $new 1
  puts $map "$old $new"
  incr plain
}
close $map
puts "instances given plain names: $plain"

write_verilog $::env(SIM_NETLIST)
