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
# A register whose clock slew at SS is above TBM_ECO_CLOCK_SLEW gets a
# stronger driver on its leaf net; sign-off's limit is at TT, where slews are
# lower, so SS holds it with room.
set clock_limit $::env(TBM_ECO_CLOCK_SLEW)
set sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set upsized {}
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin slew_max] <= $clock_limit } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if { $driver eq "" } {
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if { [lsearch $upsized [$inst getName]] >= 0 } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^((BUF|ICG)x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size kind suffix] } {
    utl::warn FLW 1 "eco: clock pin [get_full_name $pin] is driven by $master, left as it is"
    continue
  }
  set ladder [dict get $sizes $kind]
  set index [lsearch $ladder $size]
  foreach next [lrange $ladder [expr { $index + 1 }] end] {
    set bigger [[ord::get_db] findMaster $next$suffix]
    if { $bigger ne "NULL" } {
      $inst swapMaster $bigger
      lappend upsized [$inst getName]
      utl::report "eco: [$inst getName] $master to $next$suffix for clock slew\
        [format %.1f [get_property $pin slew_max]] ps at [get_full_name $pin]"
      break
    }
  }
}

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
