# Repair on global-route parasitics

# Extraction after detailed routing reads slews well above the global
# route's estimate on the crossbars' select nets, which fan out to over 100
# pins, so repair leaves a margin and splits every net of more than 32 loads.
# The fanout limit is the flow's own and is not part of the constraints.
estimate_parasitics -global_routing
set_max_fanout 32 [current_design]
repair_design -slew_margin $::env(TBM_SLEW_MARGIN) -cap_margin $::env(TBM_SLEW_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup first, with the margin for detailed routing, then hold, which may
# also use the kit's delay cells (see after_cts.tcl).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TBM_SETUP_MARGIN) -repair_tns 100 -verbose
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair times new and moved nets by their placement, and their global routes
# can come out longer: one such pass left the blend and depth loops 28 ps
# short. Setup is repaired again on the new routes until half the margin
# holds.
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -global_routing
  set worst [sta::worst_slack -max]
  utl::report "global route: worst setup slack [format %.1f $worst] ps before round $round"
  if { $worst >= $::env(TBM_SETUP_MARGIN) / 2.0 } {
    break
  }
  repair_timing -setup -setup_margin $::env(TBM_SETUP_MARGIN) -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_round.rpt
}
# Slew once more
# Timing repair inserts and sizes cells after the design repair above, and leaves nets over the
# limit with its margin again (101 in the first run of this step). Seven SE pins of the colour lane
# had reached 0.3203 ns at SS after extraction without it (run slice_route3).
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TBM_SLEW_MARGIN) -cap_margin $::env(TBM_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt

check_placement -verbose
estimate_parasitics -global_routing
