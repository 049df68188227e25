# igloo_tbm repair on global-route parasitics

# Setup lost 54 ps from the tree's placement estimates to extraction when this repair was skipped
# (run top_ingress), and the scan_en tree and one ingress output broke the slew and load limits.
# Repair keeps a margin, as the slice's does, since extraction after detailed routing reads slews
# above the global route's estimate on long nets.
estimate_parasitics -global_routing
# test_mode is lifted as after the tree.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup with the margin for detailed routing, then hold with the kit's delay cells (see after_cts.tcl)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# New and moved nets were timed by placement, and their routes can come out longer, so setup is
# repaired again on the new routes until half the margin holds.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  set worst [sta::worst_slack -max]
  utl::info FLW 942 [format "global route: worst setup slack %.1f ps before round %d" $worst $round]
  if {$worst >= $::env(TOP_SETUP_MARGIN) / 2.0} {
    break
  }
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_round.rpt
}
# Hold on the final global routes, by SLVT buffer chains where the resizer left end points short
# (hold_fix.tcl)
source [file join $::env(TOP_ROOT) flow igloo_tbm hold_fix.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
fix_hold_with_buffers $::env(HOLD_SLACK_MARGIN) $::env(TOP_HOLD_FIX_SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_chains.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
