# Abstract of the routed slice at one corner: Liberty, and the LEF once

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(TBM_ABSTRACT_STAGE)] ? $::env(TBM_ABSTRACT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# The flow's constraints leave test_mode and scan_en free, so the view has
# arcs for them and for the scan paths, which the top times in shift. The
# view must not count a driving cell into its arcs (on the clock port it
# adds about 25 ps to every arc), so they are read with set_driving_cell
# turned off.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc $::env(TBM_ROOT)/constraints/tbm_slice_flow.sdc
set_propagated_clock [all_clocks]

# An early view of the placed slice, for work on the top before the slice is
# routed, estimates its wires and has no clock tree.
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(TBM_ROOT)/flow/common/wire_rc.tcl
  estimate_parasitics -placement
}

# the model carries the slice's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

# The mean clock arrival at the slice's port registers, the registers next to its functional ports,
# for the top: it brings each slice's clock pin that much ahead of the mean arrival at its own
# registers on the other side of those ports. The Liberty's clock tree path arcs give only the
# fastest and slowest register, and the mean over all the slice's registers is not the boundary's.
# The ports and the latency are taken as the top's port register check takes them.
set functional {quad_valid quad_data[*] quad_ready ctl_valid ctl_op[*] ctl_data[*] ctl_ready sts_busy
  res_valid res_ready res_data[*] ld_valid ld_ready ld_data[*] rst_n}
set inputs {}
set outputs {}
foreach pattern $functional {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
}
set boundary {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  dict set boundary [get_full_name $cell] 1
}
sta::worst_slack_cmd max
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  if {![dict exists $boundary [get_full_name [$pin instance]]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {[dict exists $times core_clk]} {
    lappend latencies [expr {[lindex [dict get $times core_clk] 1] * 1e12}]
  }
}
if {![llength $latencies]} {
  utl::error FLW 961 "abstract: no clocked port register found"
}
set insertion [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
if { $stage eq "6_final" && $insertion <= 0 } {
  utl::error FLW 964 "abstract: no clock arrival at the slice's port registers"
}
set file [open $::env(TBM_ABSTRACT)/tbm_slice_$::env(TBM_CORNER).insertion w]
puts $file [format "%.1f" $insertion]
close $file
utl::report [format "abstract: mean clock arrival at %d port registers %.1f ps, at all registers %.1f ps (%s)" \
  [llength $latencies] $insertion [mean_clock_arrival core_clk] $::env(TBM_CORNER)]
write_timing_model -library_name tbm_slice_$::env(TBM_CORNER) -cell_name tbm_slice \
  $::env(TBM_ABSTRACT)/tbm_slice_$::env(TBM_CORNER).lib

# The M6 blockages keep the slice's own wiring out of the bands that the
# top's buses use. The top must see those bands open, so they are left out
# of the LEF (this session writes no database).
if { $::env(TBM_CORNER) eq "slow" } {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  # The merged obstructions close off the pins, and exact ones (no bloat) make a 54 MB LEF of 1.3
  # million shapes, so lef_clear_pins.py takes the exact shapes only near the pins and joins to each
  # pin the wire that leaves it on its layer. As an obstruction, that wire left the top's router no
  # access point (DRT-0073).
  write_abstract_lef $::env(TBM_ABSTRACT)/tbm_slice_merged.lef
  write_abstract_lef -bloat_factor 0 $::env(TBM_ABSTRACT)/tbm_slice_exact.lef
  exec python3 $::env(TBM_ROOT)/flow/tbm_slice/lef_clear_pins.py $::env(TBM_ABSTRACT)/tbm_slice_merged.lef \
    $::env(TBM_ABSTRACT)/tbm_slice_exact.lef $::env(TBM_ABSTRACT)/tbm_slice.lef >@ stdout
  file delete $::env(TBM_ABSTRACT)/tbm_slice_merged.lef $::env(TBM_ABSTRACT)/tbm_slice_exact.lef
}
