# igloo_tbm ECO on the routed top: repair against extracted wires, then incremental routing
#
# Reads the detailed routes (5_2_route_drt.odb, kept aside by the top-eco target), extracts them,
# repairs slew, setup and hold on that extraction at SS and FF, routes the top again on the new
# guides and writes 5_2_route.odb, from which the flow's fill and final stages go on. Repair on global-route
# estimates left run top_shallow 124.3 ps short of setup and 45.8 ps short of hold at sign-off,
# with 8 data pins over the slew limit.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

source [file join $::env(TOP_ROOT) flow igloo_tbm clock_offsets.tcl]
source /opt/signoff/sdc.tcl
source [file join $::env(TOP_ROOT) flow igloo_tbm lockups.tcl]
source [file join $::env(TOP_ROOT) flow igloo_tbm hold_fix.tcl]

set block [ord::get_db_block]
# the detailed routes come without fill cells; an earlier fill would block the legaliser
remove_fillers
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# Global routing must be open before anything moves, so that the touched nets get new guides. The
# database keeps no guides, and this session starts without the platform's layer settings and
# those of before_grt.tcl, so all of them come first. The obstructions over the slices are in the
# database already.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
global_route -start_incremental

# One extraction, read for each corner, as the final report reads it
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_clock_slew_ps {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc hold_buffer_share {} {
  set square [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set hold 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  return [expr {100.0 * $hold / $cells}]
}

proc report_eco {label} {
  utl::report [format "eco %s: setup %.1f ps (TNS %.2f ns), hold %.1f ps, slew violations %d, worst clock slew %.1f ps, hold buffers %.2f%% of cell area" \
    $label [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [worst_clock_slew_ps] [hold_buffer_share]]
  report_clock_offsets
}

extract_both_corners $eco_spef
# Port budgets count from the mean clock arrival at the registers (the constraints' helpers), so the
# constraints are read once the extraction is in, as sign-off reads them against its own. Read on the
# bare database, they set the input budgets against unloaded clock nets, and hold at the AXI inputs
# read 98.8 ps short on run top_shallow's routes against 45.8 ps at sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco before
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Master and place of every instance, to find what the ECO touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew and load. test_mode is a constant under the functional constraints, which hides its tree from
# repair, so the case is lifted for this step, as after the tree.
lockups_free
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]

# Setup, then hold with the kit's delay cells (freed for this step alone, see after_cts.tcl), then
# the SLVT chains of hold_fix.tcl where the resizer leaves end points short, within the hold-buffer
# budget.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -verbose
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells
fix_hold_with_buffers $::env(HOLD_SLACK_MARGIN) $::env(TOP_HOLD_FIX_SETUP_MARGIN)
lockups_hold
report_eco repaired

# Only new and changed cells move: the others are held while the new ones are legalised.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires, so that global routing gives them new guides
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco: $moved new, resized or moved cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing took up every net from its guide and routed it again over the old wires: in the
# development run on a copy of run top_shallow's routes it had 637,381 violations a third of the way
# through its first pass. So every signal net loses its wires, and the whole top is routed again on
# the new guides (about two hours at 8 threads and up to 46 GB, as the routing stage).
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "eco: wires of $destroyed signal nets removed for routing again"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 {*}$route_args
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 969 "eco: the design has unrouted nets"
}

extract_both_corners $eco_spef
report_eco after
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
