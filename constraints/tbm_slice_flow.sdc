# tbm_slice constraints for the implementation flow (ps, fF)

# This is the functional mode with test_mode and scan_en left free, so that
# repair sees the scan paths on core_clk and fixes their hold along with the
# functional paths. Sign-off holds both inputs in each mode.

# clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank macro has a typical view only, so it carries 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, as in the functional mode
source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival core_clk]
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

# scan
set_input_delay {*}$boundary -max $input_late [get_ports {scan_in[*]}]
set_input_delay {*}$boundary -min $input_early [get_ports {scan_in[*]}]
set_output_delay {*}$boundary -max $output_late [get_ports {scan_out[*]}]
set_output_delay {*}$boundary -min $output_early [get_ports {scan_out[*]}]
