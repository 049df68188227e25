# Wrong constraints for scripts/check_scan_out.tcl (make checks-bad): the
# tester strobes scan_out 2,000 ps after its test_clk edge, before the top's
# shift clock has fallen, so the strobe lies outside the window at SS and at FF.

set strobe 2000
set_output_delay -clock test_clk -max [expr {5000 - $strobe}] [get_ports {scan_out[*]}]
set_output_delay -clock test_clk -min [expr {5000 - $strobe}] [get_ports {scan_out[*]}]
