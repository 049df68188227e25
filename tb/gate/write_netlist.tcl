# Netlist of a database for the shift simulation, after an optional edit

read_db $::env(SIM_DB)

if {$::env(SIM_EDIT) ne ""} {
  source $::env(SIM_EDIT)
}

# Verilog forbids a net and an instance of one name in one module, which the
# clock tree's buffers and nets can share. Such nets get a suffix in this
# copy only, and the count is reported.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

write_verilog $::env(SIM_NETLIST)
