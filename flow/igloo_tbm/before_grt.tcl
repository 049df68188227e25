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
# chains are therefore sized here for offsets that much above the slices' insertion delays. Chains
# resized after global routing broke the parasitics state (EST-0104) in repair.
source [file join $::env(TOP_ROOT) flow igloo_tbm clock_offsets.tcl]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ::chain_pass 10
source [file join $::env(TOP_ROOT) flow igloo_tbm slice_chains.tcl]
set ::route_allowance {slow 84.0 fast 75.0}
rename slice_insertion_ps slice_insertion_extracted_ps
proc slice_insertion_ps {corner} {
  return [expr {[slice_insertion_extracted_ps $corner] + [dict get $::route_allowance $corner]}]
}
estimate_parasitics -placement
balance_slice_clocks
rename slice_insertion_ps {}
rename slice_insertion_extracted_ps slice_insertion_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_offsets
