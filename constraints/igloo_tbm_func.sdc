# igloo_tbm functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Functional mode
# Test mode and scan enable are tied low in functional use. The clock muxes then pass core_clk and
# ring_clk, every clock gate follows its enable and the scan flops capture their D pins.
set_case_analysis 0 [get_ports test_mode]
# See test_mode above.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The slices' abstract gives their input pins no slew limit, so repair left long buses into them
# unbuffered (234 slice input pins over 320 ps at SS on the global routes of run top_holdchains, up
# to 1.43 ns at u_slice2/ctl_data[0]), and sign-off did not judge them. The library's own limit
# holds for every pin of the top, those of the slices included.
set_max_transition 320 [current_design]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Quad ports (north)
set quad_inputs [get_ports -filter {direction == input} quad*]
set quad_outputs [get_ports -filter {direction == output} quad*]
set_input_delay {*}$core_outside -max 410 $quad_inputs
set_input_delay {*}$core_outside -min 0 $quad_inputs
set_output_delay {*}$core_outside -max 410 $quad_outputs
set_output_delay {*}$core_outside -min 0 $quad_outputs

# Tile command port (west)
set cmd_inputs [get_ports -filter {direction == input} cmd_*]
set cmd_outputs [get_ports -filter {direction == output} cmd_*]
set_input_delay {*}$core_outside -max 365 $cmd_inputs
set_input_delay {*}$core_outside -min 0 $cmd_inputs
set_output_delay {*}$core_outside -max 365 $cmd_outputs
set_output_delay {*}$core_outside -min 0 $cmd_outputs

# AXI4 master (south)
set axi_inputs [get_ports -filter {direction == input} axi_*]
set axi_outputs [get_ports -filter {direction == output} axi_*]
set_input_delay {*}$core_outside -max 500 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 500 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Control ring (west)
set_input_delay {*}$ring_outside -max 1600 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# Ring and core crossings
# The ring head crosses to the core by request and acknowledge through two-flop synchronizers, and
# its data stays stable until the acknowledge returns, so the bound only keeps the wires short.
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# See the ring to core bound above.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning, since the synchronizers take any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# See the ring to core hold exception above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets
# Each reset pin clears its domain's synchronizer without a clock, which gates the domain's ready and
# valid outputs at once. Release passes through the synchronizer, so the pins need only a bounded delay.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The pins change without a clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan ports
# With scan_en low the chains do not shift. scan_in reaches only SI pins, which the scan muxes ignore,
# and scan_out only follows the last lockup latch, so neither is used in function and both get only
# a bound.
set_max_delay 900 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# See the scan_in bound above.
set_max_delay 900 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# See the scan_in bound above. The levels of idle chains have no hold relation.
set_false_path -hold -from [get_ports {scan_in[*]}]
# See the scan_in bound above.
set_false_path -hold -to [get_ports {scan_out[*]}]
