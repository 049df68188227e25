# Wrong slice for scripts/check_cell_shares.tcl (make checks-bad): every LVT
# and RVT cell of the slice becomes its SLVT twin, and 2,000 BUFx24 cells named
# like hold repair are added. Each edit must fail the check once the
# databases have a clock tree, and the first one fails it before.

set block [dict get $levels tbm_slice]
set db [[$block getChip] getDb]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

set buffer [$db findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
