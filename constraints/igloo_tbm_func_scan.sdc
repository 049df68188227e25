# igloo_tbm functional mode, scan connections between the slices (ps)
#
# Sign-off and the flat timing check read this file after the func constraints, and so does the flow
# (see the flow constraints for its own reason, since it leaves scan_en free).
#
# A slice's scan_out follows the lockup latch at the end of its segments, which opens while the clock
# is low, and reaches only the SI pin of the first flop of the next segment, in the next slice or at
# the top: a half-cycle relation within core_clk. With scan_en low every scan flop takes D, so no SI
# pin is read in this mode. Like scan_in and scan_out, these connections get only a bound. The flat
# timing check shows in this mode that every endpoint behind a slice's scan_out is an SI pin whose
# flop has SE at a constant 0, and fails otherwise.
set_max_delay 900 -ignore_clock_latency -through [get_pins {u_slice*/scan_out[*]}]
