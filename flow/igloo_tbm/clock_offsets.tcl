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

# A slice's own insertion delay is the middle of its clock pin's two clock tree path arcs (rise)
proc slice_insertion_ps {corner} {
  set file [open [file join $::env(SLICE_VIEWS) tbm_slice_$corner.lib]]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Offsets are reported as the registers' mean arrival less the arrival at the pins.
proc report_clock_offsets {} {
  set registers [mean_arrival_ps [register_clock_pins core_clk]]
  foreach slice {0 1 2 3} {
    set pin [get_pins u_slice$slice/clk]
    set arrival [mean_arrival_ps [list $pin]]
    set line "u_slice$slice clock offset:"
    dict for {corner time} $arrival {
      set offset [expr {[dict get $registers $corner] - $time}]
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
