# Wrong chip for scripts/check_shift_windows.tcl (make checks-bad): at FF the
# top's shift clocks leave their muxes 1,400 ps late, so the top's window lies
# a whole test period after u_slice0's, where only folding shows the overlap.

foreach mux {u_mux_core u_mux_ring} {
  set output [get_pins u_clock_ctrl/$mux/u_mux/Y]
  set edges [[lindex [$output vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set_assigned_delay -net -from $output -to [$edge to_pin] 1400
    }
  }
  $edges finish
}
