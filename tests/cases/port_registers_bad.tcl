# Wrong chip for scripts/check_port_registers.tcl (make checks-bad): the flop
# that captures scan_in[4] gets its clock 60 ps late, off the group's mean.

set flop [get_fanout -from [get_ports {scan_in[4]}] -flat -endpoints_only -only_cells]
set clock_pin [get_pins -of_objects $flop -filter {lib_pin_name == CLK}]
set edges [[lindex [$clock_pin vertices] 0] in_edge_iterator]
while {[$edges has_next]} {
  set edge [$edges next]
  if {[$edge role] eq "wire"} {
    set_assigned_delay -net -from [$edge from_pin] -to $clock_pin 60
  }
}
$edges finish
