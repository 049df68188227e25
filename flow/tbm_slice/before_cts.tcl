# Before the tree: bank clock pins parked, scan outputs buffered

# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers. They are parked on a driverless net here and
# hung on their own leaf of the register tree once it is built.
set block [ord::get_db_block]
set parked [odb::dbNet_create $block bank_clk_parked]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $parked
    incr count
  }
}
utl::report "bank clock: $count clock pins parked for the tree builder"

# Scan outputs
# Stitching leaves each scan_out port driven straight by its segment's
# lockup latch. A buffer beside the pin takes over, since every port that
# switches needs one; the placed database that CI checks still has the latch
# on the port.
set db [ord::get_db]
set core [$block getCoreArea]
set buffered 0
foreach port [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$port getName] -> k] } {
    continue
  }
  set latched [$port getNet]
  set latch [[$latched getFirstOutput] getInst]
  set flavor [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$latch getMaster] getName]] 0]
  set buffer [odb::dbInst_create $block [$db findMaster "BUFx2$flavor"] "scan_out_buffer_$k"]
  set net [odb::dbNet_create $block "scan_out_buffered_$k"]
  $port connect $net
  [$buffer findITerm A] connect $latched
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
utl::report "scan: $buffered scan outputs buffered at their pins"
