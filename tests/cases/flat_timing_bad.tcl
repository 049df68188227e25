# Wrong chip for scripts/check_flat_timing.tcl (make checks-bad): the top's
# tree delivers clk to u_slice1 300 ps late, so paths across that slice's
# boundary must fail.

foreach pin [get_pins -of_objects [get_nets u_slice1/clk]] {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set_assigned_delay -net -from [$edge from_pin] -to $pin 300
    }
  }
  $edges finish
}
