# Deliberately wrong slice for scripts/check_floorplan.tcl (make check-floorplan
# SLICE_CHECK_EDIT=tests/cases/floorplan_bad.tcl). Each edit must fail a check.

# routing_setting: the flow allowed to route on M7
dict set settings MAX_ROUTING_LAYER M7

# macro_orientation: bank 0 upright, its pins facing the slice edge
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {(\d+)\D*$} [$inst getName] -> bank] && $bank == 0 } {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}

# pin_sides and scan_pins: scan_in[0] moved to the north edge
set top [expr { [[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron]) }]
place_pin -pin_name {scan_in[0]} -layer M5 -location [list 1.02 $top] -pin_size {0.024 0.096} \
  -force_to_die_boundary

# scan_chains: segment 5 broken after its first flop
set first [lindex [[[$block findBTerm {scan_in[5]}] getNet] getITerms] 0]
foreach iterm [[[[$first getInst] findITerm QN] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    $iterm disconnect
  }
}
