# Clock arrivals of the top's registers, the slices' clock pins and the staging SRAMs

# Arrivals are midway between early and late, as the port budgets take them
# (::clock_arrival::at_vertex from the constraints' helpers), in ps for each corner.
proc mean_arrival_ps {pins} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner seconds} $corners {
        dict lappend sums $corner [expr {$seconds * 1e12}]
      }
    }
  }
  set means {}
  dict for {corner values} $sums {
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc register_clock_pins {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict keys $pins]
}

proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x32" *] -filter "name == clk"]
}

# clock pins of the registers in the fan-in of the SRAMs' inputs
proc sram_launch_pins {} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x32" *] \
    -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend launch $pin
    }
  }
  return $launch
}

# Clock pins of the top's registers next to a slice's functional pins: those that launch into its
# inputs and those that capture from its outputs, as the port register check takes them. The slice's
# abstract writes the mean arrival at its own registers on the other side of those pins.
proc slice_port_register_pins {slice} {
  set functional {quad_valid quad_data[*] quad_ready ctl_valid ctl_op[*] ctl_data[*] ctl_ready sts_busy
    res_valid res_ready res_data[*] ld_valid ld_ready ld_data[*] rst_n}
  set inputs {}
  set outputs {}
  foreach pattern $functional {
    foreach pin [get_pins $slice/$pattern] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set names {}
  foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    dict set names [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [register_clock_pins core_clk] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 965 "no top register next to the functional pins of $slice"
  }
  return $pins
}

# A slice's own insertion delay is the mean clock arrival at its port registers from its clock pin,
# which the slice's abstract step writes for each corner (tbm_slice_CORNER.insertion, in ps). Run
# top_grid took the middle of the Liberty's two clock tree path arcs instead, against the mean of all
# the top's registers, and the flat port register check then found the slices' port registers 36 to
# 64 ps behind the top's at SS: the top's registers next to the slices arrive ahead of its mean.
proc slice_insertion_ps {corner} {
  set path [file join $::env(SLICE_VIEWS) tbm_slice_$corner.insertion]
  if {![file exists $path]} {
    utl::error FLW 962 "no slice insertion delay for $corner: $path is missing"
  }
  set file [open $path]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value] || $value <= 0} {
    utl::error FLW 963 "slice insertion delay for $corner unreadable in $path: '$value'"
  }
  return $value
}

# Offsets are reported as the registers' mean arrival less the arrival at the pins.
proc report_clock_offsets {} {
  set registers [mean_arrival_ps [register_clock_pins core_clk]]
  foreach slice {0 1 2 3} {
    set pin [get_pins u_slice$slice/clk]
    set arrival [mean_arrival_ps [list $pin]]
    set ports [mean_arrival_ps [slice_port_register_pins u_slice$slice]]
    set line "u_slice$slice clock offset from its port registers:"
    dict for {corner time} $arrival {
      set offset [expr {[dict get $ports $corner] - $time}]
      append line [format " %s %.1f ps (insertion %.1f ps)" $corner $offset [slice_insertion_ps $corner]]
    }
    utl::report $line
  }
  set launch [mean_arrival_ps [sram_launch_pins]]
  set srams [mean_arrival_ps [sram_clock_pins]]
  set line "staging SRAM clock lead over their launching registers:"
  dict for {corner time} $srams {
    append line [format " %s %.1f ps" $corner [expr {[dict get $launch $corner] - $time}]]
  }
  utl::report $line
  set line "top register mean arrival:"
  dict for {corner time} $registers {
    append line [format " %s %.1f ps" $corner $time]
  }
  utl::report $line
}
