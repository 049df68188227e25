# tbm_slice shift mode (ps, fF)

# clock
create_clock -name test_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# mode
# Shift holds test_mode, scan_en and the reset high, so every clock gate is
# open and only scan paths are timed. Functional paths between the staggered
# groups never capture in this mode.
set_case_analysis 1 [get_ports {test_mode scan_en rst_n}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank macro has a typical view only, so it carries 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Functional ports keep their functional budgets (see the functional mode).
# No flop captures D while scan_en is high, so they only need to be bounded.
source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival test_clk]
set input_late 150
set input_early 25
set output_late 100
set output_early 0

# quad in
set quad_in [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$boundary -max $input_late $quad_in
set_input_delay {*}$boundary -min $input_early $quad_in
set_output_delay {*}$boundary -max $output_late [get_ports quad_ready]
set_output_delay {*}$boundary -min $output_early [get_ports quad_ready]

# command and status
set command_in [get_ports {ctl_valid ctl_op[*] ctl_data[*]}]
set command_out [get_ports {ctl_ready sts_busy}]
set_input_delay {*}$boundary -max $input_late $command_in
set_input_delay {*}$boundary -min $input_early $command_in
set_output_delay {*}$boundary -max $output_late $command_out
set_output_delay {*}$boundary -min $output_early $command_out

# resolve out
set resolve_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$boundary -max $input_late [get_ports res_ready]
set_input_delay {*}$boundary -min $input_early [get_ports res_ready]
set_output_delay {*}$boundary -max $output_late $resolve_out
set_output_delay {*}$boundary -min $output_early $resolve_out

# load in
set load_in [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$boundary -max $input_late $load_in
set_input_delay {*}$boundary -min $input_early $load_in
set_output_delay {*}$boundary -max $output_late [get_ports ld_ready]
set_output_delay {*}$boundary -min $output_early [get_ports ld_ready]

# reset and test
set control_in [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$boundary -max $input_late $control_in
set_input_delay {*}$boundary -min $input_early $control_in

# Scan. Segment k enters from the lockup latch of the group before this one,
# which opens at that group's falling edge, half a period after its rising
# edge and one shift step before ours. A step is 18 inverting delay cells,
# 872 ps at FF and 1,872 ps at SS timed alone (tbm_clock_ctrl), so scan_in
# changes from about 0.6 ns (SS) to 1.6 ns (FF) after our edge, plus the
# latch and the wires: 2500 ps late and 400 ps early cover any step up to
# 2.1 ns. Our own latch drives scan_out from our falling edge, and the next
# group captures it a step after our next rising edge, so 500 ps of outside
# delay is pessimistic.
set_input_delay {*}$boundary -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$boundary -min 400 [get_ports {scan_in[*]}]
set_output_delay {*}$boundary -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$boundary -min 0 [get_ports {scan_out[*]}]
