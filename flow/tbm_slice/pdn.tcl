# Slice power grid: M1 and M2 rails, M5 and M6 straps, M6 pins, banks on M4

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# M6 bands for the top's buses. A third of the height, in four bands, each
# centred in a quarter of the core and aligned to M6 tracks, stays free of
# slice wiring. The straps and the slice's own M6 routing use the rest.
set band_count 4
set period [expr { ($core_top - $core_bottom) / $band_count }]
set band_height [expr { 0.064 * round($period / 3 / 0.064) }]
set bands {}
for { set i 0 } { $i < $band_count } { incr i } {
  set low [expr { $core_bottom + $i * $period + ($period - $band_height) / 2 }]
  set low [expr { 0.016 + 0.064 * round(($low - 0.016) / 0.064) }]
  lappend bands [list $low [expr { $low + $band_height }]]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Rows under the M6 bands reach the nearest M6 strap only through M5, up to
# 6 um away. At 0.12 um every 5.4 um the static drop there was 2% of the
# supply, against 0.6% allowed, so the M5 straps are wide and 2.5 times as
# dense.
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.3

# M6 straps between the bands, a VSS and VDD pair every 5.4 um. A strap
# closer to a band than its spacing rule allows is dropped by pdngen, so the
# pairs keep 0.5 um off each band. The offset locates the first strap's
# centre above the core's bottom edge.
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set clearance 0.5
set pair_height [expr { 2 * $strap_width + $strap_spacing }]
set free_low $core_bottom
foreach band [concat $bands [list [list $core_top $core_top]]] {
  set free_high [lindex $band 0]
  set room [expr { $free_high - $free_low - 2 * $clearance - $pair_height }]
  if { $room >= 0 } {
    add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -number_of_straps [expr { int($room / $strap_pitch) + 1 }] \
      -offset [expr { $free_low - $core_bottom + $clearance + $strap_width / 2 }]
  }
  set free_low [lindex $band 1]
}
add_pdn_connect -grid core -layers {M1 M2}
# A full via array under a wide strap walls off about seven M3 tracks on
# every rail, which left the detailed router with shorts to the grid, so the
# stacks keep to three cuts.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6}

# Bank macros have VDD and VSS rails across them on M4. M5 straps over each
# macro tie them to the core grid's M6.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Routing blockages over the bands, edge to edge. The flow runs pdngen after
# this script.
set m6 [[ord::get_db_tech] findLayer M6]
foreach band $bands {
  lassign $band low high
  odb::dbObstruction_create $block $m6 [$die xMin] [expr { round($low * $dbu) }] \
    [$die xMax] [expr { round($high * $dbu) }]
}
utl::report "pdn: M6 bands [join [lmap band $bands { format {%.2f-%.2f} {*}$band }] {, }] um"
