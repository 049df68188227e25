# Wrong chip for scripts/check_scan_chains.tcl (make checks-bad). Each edit
# must fail the check.

# slice segment 5 broken before its eleventh flop
set block [dict get $levels tbm_slice]
set order [open $::env(CHECK_SLICE_ORDER)]
foreach line [split [read $order] \n] {
  if {[regexp {^5 10 (\S+)} $line -> name]} {
    [[$block findInst $name] findITerm SI] disconnect
  }
}
close $order

# the top's segment 3 without its lockup latch: scan_out[3] moves onto the
# latch's input
set block [dict get $levels igloo_tbm]
set latch [$block findInst scan_lockup_3]
[$block findBTerm {scan_out[3]}] connect [[$latch findITerm D] getNet]
