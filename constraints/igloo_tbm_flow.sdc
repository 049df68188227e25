# igloo_tbm constraints for placement and repair (ps, fF)

# The flow copies this file into its results, so the functional file is found through the flow's settings
source $::env(TOP_FUNC_SDC)

# Scan enable
# Placement and repair time the SI pins as well as the D pins, so that the shift paths inside the
# top get hold repair. With test_mode low they are timed on core_clk, which reaches every top flop
# through the same tree as the shift clock. Sign-off times shift on its own clocks.
unset_case_analysis [get_ports scan_en]
# The slices' scan_out connections reach only SI pins, half a core_clk cycle after the lockup latch
# opens. No mode uses that relation: in func no SI pin is read, and in shift the groups run on their
# own staggered clocks, which sign-off's shift mode and the shift windows check time. Repair chased
# it to -115.8 ps with chains ordered by clock group (trial tree of run top_scanorder), so the flow
# takes the func scan bound too; hold on those connections is still repaired.
source [file join [file dirname $::env(TOP_FUNC_SDC)] igloo_tbm_func_scan.sdc]
# scan_en changes with the clocks stopped between shift and capture, so its tree gets two core
# cycles and no hold check, which keeps repair from padding every SE pin.
set_multicycle_path 2 -setup -from [get_ports scan_en]
# See the scan_en multicycle above.
set_false_path -hold -from [get_ports scan_en]

# The tester's clock is stopped in functional use.
set_case_analysis 0 [get_ports test_clk]

# The flow's checks want a delay on every input, though the bounds of the functional file still
# govern these ports.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_output_delay -clock core_clk 0 [get_ports {scan_out[*]}]
