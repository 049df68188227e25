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

# Slice clock chains, once more before routing
# Placement estimates time the top's clock nets slow. In run top_chains the slices' offsets from
# their port registers fell by about 28 ps at SS and 29 ps at FF from the tree's estimates to the
# global routes, and in run top_grid by 56 and 46 ps more from the global routes to extraction. The
# chains were therefore sized here for offsets 84 ps (SS) and 75 ps (FF) above the slices' insertion
# delays, and run top_wenable's slices still came out 47 to 76 ps late at SS. On run top_shallow's
# tree the offsets fell from these estimates to extraction by 148.5, 154.7, 169.9 and 198.5 ps at SS
# and 95.7, 99.2, 106.7 and 124.4 ps at FF for u_slice0 to u_slice3 (own check port registers:
# the slices 58 to 115 ps late at SS, 17 to 65 ps at FF), the more the further east, so each slice
# now has its own allowance, from that run. Chains resized after global routing broke the parasitics
# state (EST-0104) in repair.
source [file join $::env(TOP_ROOT) flow igloo_tbm clock_offsets.tcl]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ::chain_pass 10
source [file join $::env(TOP_ROOT) flow igloo_tbm slice_chains.tcl]
set ::route_allowance {
  0 {slow 148.5 fast 95.7}
  1 {slow 154.7 fast 99.2}
  2 {slow 169.9 fast 106.7}
  3 {slow 198.5 fast 124.4}
}
rename slice_insertion_ps slice_insertion_extracted_ps
proc slice_insertion_ps {corner} {
  return [expr {[slice_insertion_extracted_ps $corner] + [dict get $::route_allowance $::chain_slice $corner]}]
}
estimate_parasitics -placement
balance_slice_clocks
rename slice_insertion_ps {}
rename slice_insertion_extracted_ps slice_insertion_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_offsets
