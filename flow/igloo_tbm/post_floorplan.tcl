# igloo_tbm after the floorplan: scan flops, then the unit regions

source [file join $::env(TOP_ROOT) flow common scan_swap.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Slice row, as the floorplan placed it
set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbm_slice"} {
    set box [$inst getBBox]
    lappend slice_x [list [$inst getName] [expr {[$box xMin] / double($dbu)}]]
    set slice_width [expr {[$box getDX] / double($dbu)}]
    set slice_y0 [expr {[$box yMin] / double($dbu)}]
    set slice_top [expr {[$box yMax] / double($dbu)}]
  }
}
set slice_x [lmap item [lsort -dictionary -index 0 $slice_x] {lindex $item 1}]
set slice_x0 [lindex $slice_x 0]

# Unit regions
# The placer keeps every other cell out of a region, so the regions stay off the pin edges, where the
# port buffers go. Flattened names keep their separator escaped (u_core_reset\/...), which the
# patterns allow.
proc make_region {name box pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  return $count
}

# Each distributor output register stands over the quad pins of its slice, in a band 10 um deep.
set members {}
set output_y0 [expr {$slice_top + 1.5}]
foreach slice {0 1 2 3} {
  set x [lindex $slice_x $slice]
  lappend members output$slice [make_region output$slice \
    [list $x $output_y0 [expr {$x + $slice_width}] [expr {$output_y0 + 10.0}]] \
    [string map [list @ $slice] {^u_distributor/g_out\\\[@\\\]}]]
}

# Each quad ingress buffer holds its port registers, so it stands under its own quad pins, in a band
# 12 um deep that ends 6 um short of the north edge (the port buffers and the input ports' hold
# buffers take that strip). Without it the placer drew all four ingress buffers and the distributor's
# select logic into one patch at the middle of the strip, 95% full after the clock tree stage, which
# the detailed router could not finish. The distributor's select logic stays free between these bands
# and the output bands.
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
foreach port {0 1 2 3} {
  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {![string match "quad${port}_*" [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$bpin getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $pin_x] == 0} {
    utl::error FLW 907 "quad$port has no placed pins to stand its ingress buffer under"
  }
  set pin_x [lsort -real $pin_x]
  set band_y1 [expr {$core_y1 - 6.0}]
  lappend members ingress$port [make_region ingress$port \
    [list [lindex $pin_x 0] [expr {$band_y1 - 12.0}] [lindex $pin_x end] $band_y1] \
    [string map [list @ $port] {^g_ingress\\\[@\\\]\.u_ingress/}]]
}

# The west band, beside u_slice0 and clear of a 6 um strip along the west pins, holds the command
# port, the ring head with its core registers, the clock control with its delay line and the ring's
# reset synchronizer. The core reset synchronizer stays free: its pin-following output gates every
# AXI valid and ready at once, so the placer pulls it towards the south pins, and its other paths
# are a full cycle or bounded by the reset pin's maximum delay.
lappend members west [make_region west [list [expr {$core_x0 + 6.0}] $slice_y0 [expr {$slice_x0 - 1.5}] \
  [expr {$slice_top + 1.5}]] {^(u_cmd|u_ring_head|u_core_regs|u_clock_ctrl|u_ring_reset)\\?/}]

# The other units need no region. The SRAMs and the AXI pins hold the staging logic and
# the AXI master in the south strip.
utl::info FLW 904 "region members: $members"
