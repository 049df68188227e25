# igloo_tbm before global routing: the slices' own layers kept clear of the top's wiring

# The slice's abstract shows its wires as they are, so the router would thread the top's nets
# through the gaps of M1 to M5 inside a slice. We block those layers over each slice, 0.5 um inside
# its outline so that the pins on all four edges stay reachable. M6 keeps the bands that the slice
# leaves open for the top's buses, and M7 is the top's.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set inset [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tbm_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    incr count
  }
}
utl::info FLW 920 "$count routing obstructions over the slices"

# The strip between the staging SRAMs and the slices is 7.7 um tall and carries the staging logic's
# horizontal wiring from slice to slice. With the platform's 25% derating the interim route left 4
# overflows, one where that strip ran out and pushed a net into u_slice2's edge, so the horizontal
# layers are derated by 15% only.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
