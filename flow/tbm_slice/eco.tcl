# ECO on the routed slice: sizing against extracted wires, then incremental routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(TBM_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# Global routing must be open before anything moves, so that the touched
# nets get new guides. The database keeps no guides and the session starts
# without the platform's layer settings, so both come first.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
global_route -start_incremental

proc extract_both_corners { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_clock_slew_ps { } {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr { [get_property $pin slew_max] }]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc report_eco { label } {
  utl::report "eco $label: setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps,\
    slew violations [sta::max_slew_violation_count],\
    worst clock slew [format %.1f [worst_clock_slew_ps]] ps"
}

extract_both_corners $eco_spef
report_eco before

# Master and place of every instance, to find what the ECO touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock pins
# Every leaf of the tree is already a BUFx24, and the worst clock pins sit at
# the far end of a long leaf wire (one write crossbar flop read 117 ps at SS).
# Far pins within 20 um of each other get a repeater halfway between the
# leaf buffer and their middle. Sign-off's limit is at TT; SS holds it with
# room.
set clock_limit $::env(TBM_ECO_CLOCK_SLEW)
set far_limit [expr { 0.8 * $clock_limit }]
set group_reach [expr { 20 * [$block getDbUnitsPerMicron] }]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_sinks [dict create]
set late_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set slew [get_property $pin slew_max]
  dict lappend clock_sinks [$net getName] [list $iterm $slew]
  if { $slew > $clock_limit } {
    dict set late_nets [$net getName] $net
  }
}

set repeater_index 0
foreach net [dict values $late_nets] {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y

  # far pins, grouped by distance
  set groups {}
  foreach sink [dict get $clock_sinks [$net getName]] {
    lassign $sink iterm slew
    if { $slew <= $far_limit } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] first_x first_y members
      if { abs($x - $first_x) + abs($y - $first_y) <= $group_reach } {
        lset groups $index [list $first_x $first_y [concat $members [list [list $iterm $x $y]]]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list [list $iterm $x $y]]]
    }
  }

  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr { $sum_x + [lindex $member 1] }]
      set sum_y [expr { $sum_y + [lindex $member 2] }]
    }
    set x [expr { round(($driver_x + $sum_x / [llength $members]) / 2.0) }]
    set y [expr { round(($driver_y + $sum_y / [llength $members]) / 2.0) }]

    set far_net [odb::dbNet_create $block "clock_far_$repeater_index"]
    $far_net setSigType CLOCK
    set repeater [odb::dbInst_create $block $repeater_master "clock_far_repeater_$repeater_index"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $far_net
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    utl::report "eco: [llength $members] clock pins of [$net getName] behind [$repeater getName]"
    incr repeater_index
  }
}
global_connect

# Data slew, then setup, by sizing and buffering on the extracted wires.
# New nets have no wires yet, so the final extraction is what counts.
repair_design -slew_margin $::env(TBM_ECO_SLEW_MARGIN) -cap_margin $::env(TBM_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TBM_ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -verbose
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

# Touched nets lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routing only the touched nets again took up every net and did not
# converge, so by default every signal net loses its wires and the whole
# slice is routed again on the new guides.
if { $::env(TBM_ECO_REROUTE) eq "all" } {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 {*}$route_args

if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

extract_both_corners $eco_spef
report_eco after

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
