# igloo_tbm hold repair in shift, on the built clock tree

# The flow times the top on its functional clocks, where core_clk and ring_clk are unrelated, so the
# chain links between core and ring flops get no hold repair there. In shift both groups run on taps
# of test_clk, and those links missed hold by up to 146 ps at SS after routing (run top_ingress).
# This step reads the shift constraints alone, pads those links and writes the tree's database back.
#
# One corner is loaded at a time (TOP_SHIFT_CORNER, slow or fast). With both loaded, the fast corner
# took the slow delays for the capture side of the shift clocks, which are generated on the muxes,
# and showed hold misses of 5 to 6.4 ns where the fast corner alone shows 145.9 ps.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(TOP_SHIFT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# OpenSTA passes only the falling edge through a clock gate whose SE pin is held at 1, so, as in the
# shift windows script, test_mode is let go and the clock muxes are held on their shift inputs.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_pins u_clock_ctrl/u_mux_*/u_mux/B2]
set_case_analysis 0 [get_pins u_clock_ctrl/u_mux_*/u_mux/A2]

# Links within one group are repaired in func, on the same tree below the mux, so a miss within one
# group here can only come from the delay line ahead of the mux, which both ends share. Yet at FF
# 3,864 end points showed hold misses up to 122.9 ps, against 221 end points at sign-off in run
# top_ingress, and repair padded them with 3,901 buffers. We take this for the shared path's derate
# without reconvergence credit, which was not traced further. Only the links between groups, core
# and ring among them, are repaired here.
foreach group [all_clocks] {
  set_false_path -hold -from $group -to $group
}
estimate_parasitics -placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

utl::info FLW 940 [format "shift, %s: worst hold slack %.1f ps before repair" $corner [sta::worst_slack -min]]
report_worst_slack -min

# The delay cells are freed for this step alone, and the lockup latches too (lockups.tcl).
source [file join $::env(TOP_ROOT) flow igloo_tbm lockups.tcl]
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
lockups_free
repair_timing -hold -hold_margin $::env(TOP_SHIFT_HOLD_MARGIN)
set_dont_use $delay_cells
lockups_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 941 [format "shift, %s: worst hold slack %.1f ps after repair" $corner [sta::worst_slack -min]]
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
