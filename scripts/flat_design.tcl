# Top and four slices as one flat design in sta, at one corner and in one mode

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set root $::env(CHECK_ROOT)

# Kit cells of every flavor at the corner, from the files that the platform
# lists for its corners (a later SIMPLE RVT FF file stands beside them and is
# not read), and the SRAMs' typical views
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $libraries/fakeram7_256x32.lib
read_liberty $libraries/fakeregfile_128x64.lib

# The slice netlist defines the module that the top instantiates four times
foreach file [list $::env(CHECK_SLICE_NETLIST) $::env(CHECK_TOP_NETLIST)] {
  if {![file readable $file]} {
    error "missing netlist $file"
  }
  read_verilog $file
}
link_design -no_black_boxes igloo_tbm
set slices [lsort [lmap cell [get_cells -filter {ref_name == tbm_slice} u_slice*] {get_full_name $cell}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "slice instances are {$slices}, u_slice0 to u_slice3 expected"
}

# One SPEF of the whole chip, in which each net across a slice's edge is one
# RC network (scripts/flat_spef.py)
foreach file [list $::env(CHECK_FLAT_SPEF) $::env(CHECK_PORT_SPEF)] {
  if {![file readable $file]} {
    error "missing parasitics $file"
  }
}
read_spef $::env(CHECK_FLAT_SPEF)

set ::clock_tree_built 1
read_sdc $root/constraints/igloo_tbm_$mode.sdc
# Sign-off reads the scan bound after the func constraints, and the tester's
# strobe of scan_out after the shift constraints (see those files)
if {$mode eq "func"} {
  read_sdc $root/constraints/igloo_tbm_func_scan.sdc
} elseif {$mode eq "shift"} {
  read_sdc $root/constraints/igloo_tbm_shift_strobe.sdc
}
set_propagated_clock [all_clocks]

# The top's constraints name only the top's SRAMs. The banks inside the
# slices carry the 10% derate of a typical-only view, as in the slice's own
# constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. We hold SE at 0 there
# instead and take out the enable's own checks, which SE = 1 makes moot; the
# gate's clock arcs are the same either way.
if {$mode eq "shift"} {
  set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
  if {[llength $clock_gates]} {
    suppress_msg 1521
    set_case_analysis 0 [get_pins -of_objects $clock_gates -filter {lib_pin_name == SE}]
    set_disable_timing -from CLK -to ENA $clock_gates
  }
}

# The constraints set port loads after the parasitics are read, so the nets
# on the top's ports are read again to time the ports with those loads.
read_spef $::env(CHECK_PORT_SPEF)

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "applying [file tail $::env(CHECK_EDIT)]"
  source $::env(CHECK_EDIT)
}

# Every loaded net must carry parasitics, or no time read from the design means anything.
# Each check reports what is missing with report_parasitics and fails on it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
set unloaded 0
set missing {}
proc wire_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    error "annotation report names $name, which is no pin or port"
  }
  set count 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set found $section $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated"} {
      if {[wire_loads $driver]} {
        lappend missing $driver
      } else {
        incr unloaded
      }
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    lappend missing "$driver to $load"
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the parasitic annotation report: $line"
  }
}
if {![info exists found] || [dict size $found] != 2} {
  error "parasitic annotation report without its two sections"
}

proc report_parasitics {report label} {
  puts $report "$label parasitics: $::unloaded drivers without loads have none"
  if {[llength $::missing]} {
    puts $report "$label parasitics missing at [llength $::missing] drivers or loads, first [lrange $::missing 0 2]"
    return 1
  }
  return 0
}
