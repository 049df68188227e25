# Bad input for shift-sim: the lockup latch of slice chain 3 opens while its
# clock is high, so the next group takes the bit of the same edge.

set block [ord::get_db_block]
set latch [$block findInst scan_lockup_3]
if {$latch eq "NULL"} {
  error "no instance scan_lockup_3"
}
set name [[$latch getMaster] getName]
if {![regsub {^DLLx1_} $name DHLx1_ open_high]} {
  error "scan_lockup_3 is a $name, not a DLLx1"
}
$latch swapMaster [[ord::get_db] findMaster $open_high]
puts "bad input: scan_lockup_3 changed from $name to $open_high"
