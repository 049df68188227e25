# Bank clock pins, the registers that launch into the banks, and their arrivals

# Arrivals come from the helpers that the constraints source
# (::clock_arrival::at_vertex), as the midpoint of early and late, per corner.

proc bank_instances { block } {
  set banks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
      lappend banks $inst
    }
  }
  return $banks
}

proc bank_number { inst } {
  regexp {(\d+)\D*$} [$inst getName] -> number
  return $number
}

proc bank_clock_pins { } {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    foreach name {rclk wclk} {
      lappend pins [get_pins -of_objects $cell -filter "name == $name"]
    }
  }
  return $pins
}

# clock pins of the registers in the fan-in of every bank data, address and
# enable pin
proc bank_launch_pins { } {
  set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
  set inputs {}
  foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] ni {rclk wclk} } {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if { [get_property $pin is_register_clock] } {
      lappend launch $pin
    }
  }
  return $launch
}

# mean rising arrival over pins, in ps, for each corner
proc mean_arrival_ps { pins } {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner seconds} $corners {
        dict lappend sums $corner [expr { $seconds * 1e12 }]
      }
    }
  }
  set means {}
  dict for {corner values} $sums {
    dict set means $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  return $means
}

# how far the banks are clocked ahead of their launching registers, in ps
proc bank_clock_lead_ps { } {
  set launch [mean_arrival_ps [bank_launch_pins]]
  set banks [mean_arrival_ps [bank_clock_pins]]
  set lead {}
  dict for {corner time} $launch {
    if { [dict exists $banks $corner] } {
      dict set lead $corner [expr { $time - [dict get $banks $corner] }]
    }
  }
  return $lead
}
