# igloo_tbm before the clock tree: staging SRAM clocks parked, scan outputs buffered

# The tree builder would put the SRAMs on the slices' macro tree. Their clock pins wait on a
# driverless net and get their own leaves of the register tree once it is built.
set block [ord::get_db_block]
set parked [odb::dbNet_create $block sram_clk_parked]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $parked
  incr count
}
utl::info FLW 911 "$count SRAM clock pins parked for the tree builder"

# Scan outputs
# Stitching leaves a scan_out port on its last lockup latch, and every port that switches needs a
# buffer of its own.
set db [ord::get_db]
set core [$block getCoreArea]
set buffered 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set latched [$port getNet]
  set driver [[$latched getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  set net [odb::dbNet_create $block scan_out_buffered_$chain]
  $port connect $net
  [$buffer findITerm A] connect $latched
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
utl::info FLW 912 "$buffered scan outputs buffered at their pins"
