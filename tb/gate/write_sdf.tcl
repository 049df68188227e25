# SDF of the flat chip in shift mode at one corner, for the shift simulation

source [file join $::env(CHECK_ROOT) scripts flat_design.tcl]
if {$mode ne "shift"} {
  error "the shift simulation needs CHECK_MODE=shift, not $mode"
}
set out $::env(SIM_SDF_FOLDER)

# parasitics on every loaded net
set report [open $out/parasitics.txt w]
set missing_parasitics [report_parasitics $report $corner]
close $report
if {$missing_parasitics} {
  error "parasitics missing, see $out/parasitics.txt"
}

write_sdf -no_timestamp -no_version -digits 3 $out/chip.sdf

# Edges of every delay arc, which tell the SDF's folding which wire delay,
# rising or falling at the input, goes into each output edge
set delay_roles {combinational {Reg Clk to Q} {Latch En to Q} {Latch D to Q} {Reg Set/Clr}
  {tristate enable} {tristate disable}}
set table [open $out/arcs.txt w]
foreach cell [get_lib_cells */*] {
  foreach set [$cell timing_arc_sets] {
    if {[$set role] ni $delay_roles} {
      continue
    }
    foreach arc [$set timing_arcs] {
      set edges [list [$arc from_edge_name] [$arc to_edge_name]]
      if {[lsort -unique [concat $edges rise fall]] eq {fall rise}} {
        puts $table "[get_name $cell] [get_name [$set from]] [get_name [$set to]] $edges"
      }
    }
  }
}
close $table

# Latest arrival of a rise and of a fall at a pin (ps), without derates, as
# the SDF's delays give them. A clock pin's arrival counts from the test_clk
# edge at the port, since every shift clock is generated from it.
proc late_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set latest ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set time [expr {[[$paths next] arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest eq ""} {
      error "no arrival of a $edge at [get_full_name $pin]"
    }
    lappend found [format %.1f $latest]
  }
  return $found
}

# The testbench sees a clock at a lockup latch when the buffer that drives
# it switches, since each wire's delay sits in the arcs of its load.
proc driver_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  set drivers {}
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend drivers [[$edge from] pin]
    }
  }
  $edges finish
  if {[llength $drivers] != 1} {
    error "[get_full_name $pin] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

unset_timing_derate
sta::worst_slack_cmd max
set reference [open $out/reference.txt w]
puts $reference "# latest rise and fall (ps) after the test_clk edge, without derates"
foreach group {u_slice0 u_slice1 u_slice2 u_slice3 top} {
  set latch [expr {$group eq "top" ? "scan_lockup_0" : "$group/scan_lockup_0"}]
  set driver [driver_of [get_pins $latch/CLK]]
  puts $reference "clock $group [get_full_name $driver] [late_arrivals $driver]"
}
for {set chain 0} {$chain < 12} {incr chain} {
  puts $reference "scan_out $chain [late_arrivals [sta::get_port_pin [get_ports scan_out\[$chain\]]]]"
}
close $reference
puts "sdf written for $corner"
