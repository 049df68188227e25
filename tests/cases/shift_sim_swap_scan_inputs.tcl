# Bad input for shift-sim: flops 10 and 20 of slice chain 5 swap their scan
# inputs, which cuts flops 10 to 19 out of the chain into a loop.

set block [ord::get_db_block]
set order [file join [file dirname $::env(SIM_DB)] scan_chains.txt]
set file [open $order]
set flops {}
while {[gets $file line] >= 0} {
  if {[regexp {^5 (10|20) (\S+) } $line -> position name]} {
    dict set flops $position $name
  }
}
close $file

set first [$block findInst [dict get $flops 10]]
set second [$block findInst [dict get $flops 20]]
if {$first eq "NULL" || $second eq "NULL"} {
  error "chain 5 flops 10 and 20 not found"
}
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "bad input: [$first getName] and [$second getName] swapped scan inputs"
