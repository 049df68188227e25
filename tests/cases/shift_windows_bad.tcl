# Wrong chip for scripts/check_shift_windows.tcl (make checks-bad): u_slice2's
# shift clock arrives a whole step (500 ps) late, so its window runs into
# u_slice3's.

foreach pin [get_pins -of_objects [get_nets u_slice2/clk]] {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set_assigned_delay -net -from [$edge from_pin] -to $pin 500
    }
  }
  $edges finish
}
