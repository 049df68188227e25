# igloo_tbm slice clock chains and repair on global-route parasitics

# Slice clock chains again, on the global routes (slice_chains.tcl for the chains themselves)
source [file join $::env(TOP_ROOT) flow igloo_tbm clock_offsets.tcl]
source /opt/signoff/sdc.tcl
set ::chain_pass 10
source [file join $::env(TOP_ROOT) flow igloo_tbm slice_chains.tcl]
estimate_parasitics -global_routing
report_clock_offsets

# Global-route parasitics still time the top's clock nets slow. In run top_grid the top's registers'
# mean arrival fell from 1,049 ps at SS and 656 ps at FF on global routes to 885 ps and 541 ps after
# extraction, and the slices' offsets from their port registers fell by 56 ps at SS and 46 ps at FF
# on average (47 to 64 and 38 to 53). The chains are therefore sized for offsets that much above the
# slices' insertion delays here.
set route_allowance {slow 56.0 fast 46.0}

# New buffers have no routes yet, and placement estimates in this session broke the parasitics
# state (EST-0104), so a chain's length is changed by its present delay per buffer instead.
set block [ord::get_db_block]
set resized {}
foreach slice {0 1 2 3} {
  set sink [[$block findInst u_slice$slice] findITerm clk]
  set registers [mean_arrival_ps [slice_port_register_pins u_slice$slice]]
  set arrival [mean_arrival_ps [list [get_pins u_slice$slice/clk]]]
  set original [$sink getNet]
  set old {}
  while {[string match u_slice${slice}_clock_chain_net_* [$original getName]]} {
    set buffer [[$original getFirstOutput] getInst]
    set old [linsert $old 0 $buffer $original]
    set original [[$buffer findITerm A] getNet]
  }
  set count [expr {[llength $old] / 2}]
  if {$count == 0} {
    utl::warn FLW 966 "u_slice$slice has no clock chain to resize"
    continue
  }
  set root [mean_arrival_ps [get_pins [[lindex $old 0] getName]/A]]
  set misses {}
  set steps {}
  foreach corner {slow fast} {
    lappend misses [expr {[dict get $registers $corner] - [dict get $arrival $corner] \
      - [slice_insertion_ps $corner] - [dict get $route_allowance $corner]}]
    lappend steps [expr {([dict get $arrival $corner] - [dict get $root $corner]) / $count}]
  }
  set best {}
  for {set change -$count} {$change <= 12} {incr change} {
    set worst 0.0
    foreach miss $misses step $steps {
      set worst [expr {max($worst, abs($miss - $change * $step))}]
    }
    if {![llength $best] || $worst < [lindex $best 1]} {
      set best [list $change $worst]
    }
  }
  set change [lindex $best 0]
  utl::info FLW 967 [format "u_slice%d clock chain %d to %d buffers: offset less insertion and allowance %+.1f ps at SS, %+.1f ps at FF, about %.1f and %.1f ps a buffer" \
    $slice $count [expr {$count + $change}] {*}$misses {*}$steps]
  if {$change != 0} {
    dict set resized $slice [list $sink $original $old [expr {$count + $change}]]
  }
}
if {[dict size $resized]} {
  global_route -start_incremental
  incr ::chain_pass
  dict for {slice item} $resized {
    lassign $item sink original old count
    remove_chain $sink $original $old
    lay_chain $sink $count
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slice_chains.rpt
}

# Setup lost 54 ps from the tree's placement estimates to extraction when this repair was skipped
# (run top_ingress), and the scan_en tree and one ingress output broke the slew and load limits.
# Repair keeps a margin, as the slice's does, since extraction after detailed routing reads slews
# above the global route's estimate on long nets.
estimate_parasitics -global_routing
report_clock_offsets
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
check_placement -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
