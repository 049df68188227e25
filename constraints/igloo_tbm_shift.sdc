# igloo_tbm scan shift mode (ps, fF)

# Test clock
create_clock -name test_clk -period 5000 [get_ports test_clk]

# Shift mode
# Shift holds test_mode and scan_en high. Every clock mux then passes its delay-line tap of test_clk,
# every clock gate is open and the scan flops take SI. Functional paths between the staggered groups
# are not timed, because capture with staggered clocks is not a timed mode.
set_case_analysis 1 [get_ports test_mode]
# See test_mode above.
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive while shifting, so the synchronizers and the gated outputs stay static.
set_case_analysis 1 [get_ports core_rst_n]
# See core_rst_n above.
set_case_analysis 1 [get_ports ring_rst_n]

# Shift clock groups
# Each clock mux output carries the clock of one group, so the registers at each test port lie in
# one group. scan_in is captured by u_slice0 and scan_out is launched by the top.
foreach slice {0 1 2 3} {
  # The clock of one slice's group, as described above.
  create_generated_clock -name shift_slice$slice -source [get_ports test_clk] -combinational \
    [get_pins u_clock_ctrl/u_mux_slice$slice/u_mux/Y]
}
# The top's core flops shift on their own mux output, as described above.
create_generated_clock -name shift_core -source [get_ports test_clk] -combinational \
  [get_pins u_clock_ctrl/u_mux_core/u_mux/Y]
# The ring flops shift on their own mux output, balanced to the top's core tree.
create_generated_clock -name shift_ring -source [get_ports test_clk] -combinational \
  [get_pins u_clock_ctrl/u_mux_ring/u_mux/Y]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Between groups only the chains are timed. With scan_en high every scan flop takes SI, but OpenSTA
# still checks the D pins, and a slice output captured on the top's later clock would fail hold by
# the stagger. The functional pins of the slices are therefore cut in both directions.
set_false_path -from [get_clocks shift_slice*] -through [get_pins {u_slice*/quad_ready u_slice*/ctl_ready
  u_slice*/sts_busy u_slice*/res_valid u_slice*/res_data[*] u_slice*/ld_ready}]
# See the slice outputs above.
set_false_path -to [get_clocks shift_slice*] -through [get_pins {u_slice*/rst_n u_slice*/quad_valid
  u_slice*/quad_data[*] u_slice*/ctl_valid u_slice*/ctl_op[*] u_slice*/ctl_data[*] u_slice*/res_ready
  u_slice*/ld_valid u_slice*/ld_data[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# See the func constraints: the library's slew limit for every pin, the slices' inputs included
set_max_transition 320 [current_design]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival shift_core]
set ring_outside [at_mean_arrival shift_ring]

# Functional ports
# While shifting, the tester holds the functional inputs and ignores the functional outputs, so they
# get half a test period on each side.
set core_inputs [get_ports -filter {direction == input} {quad* cmd_* axi_*}]
set core_outputs [get_ports -filter {direction == output} {quad* cmd_* axi_*}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# Scan ports
# The tester drives scan_in 2.5 ns after the test_clk edge at the pin, give or take 0.5 ns, so its
# budget counts from test_clk itself, not from a tree; u_slice0 captures it on the first tap, which
# is test_clk. The tester's strobe of scan_out, also counted from the pin, is in
# igloo_tbm_shift_strobe.sdc, which sign-off and the checks read after this file. The flow reads this
# file alone and does not time scan_out.
set_input_delay -clock test_clk -max 3000 [get_ports {scan_in[*]}]
set_input_delay -clock test_clk -min 2000 [get_ports {scan_in[*]}]
