# igloo_tbm scan shift mode: the tester's strobe of scan_out (ps), read after igloo_tbm_shift.sdc by
# sign-off and the project's checks; the flow does not read it

# The tester strobes scan_out at one time after each test_clk edge at the pin, the same at every
# corner. The top's last lockup latch passes the bit that edge n shifted into the top when the top's
# shift clock falls after edge n, so the bit changes on scan_out at edge n + 2500 ps plus the delay
# line, the top's tree and the latch, and the tester reads it at edge n + strobe.
#
# The strobe must come after the latest change at SS and before the earliest change of edge n + 1 at
# FF. On the top's global routes of run top_shortresets the bit changes 10.82 to 12.41 ns after its
# edge at SS and 6.52 to 7.28 ns at FF, so with the tester's margins the window would open at
# 12.56 ns and close at 11.51 ns: no strobe serves both corners. It sits in the middle of that gap,
# and on the routed chip, where the window would open at 12.34 ns and close at 11.36 ns, it misses
# by 0.31 ns at SS and 0.67 ns at FF (scripts/check_scan_out.tcl).
set strobe 12030

# OpenSTA pairs the latch's opening on the top's falling shift edge (2500 ps) with the test_clk rise
# at 5000 ps for setup and at 0 for hold. An output delay of 5000 - strobe then puts the setup
# requirement at the strobe of edge n, and the hold requirement at the strobe of edge n - 1 (strobe
# - 5000), which the bit of edge n must not reach.
set_output_delay -clock test_clk -max [expr {5000 - $strobe}] [get_ports {scan_out[*]}]
set_output_delay -clock test_clk -min [expr {5000 - $strobe}] [get_ports {scan_out[*]}]
