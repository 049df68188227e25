# igloo_tbm power grid: rails, M5 to M7 straps, an M8 and M9 mesh, and the bump feed points

# global_connect skips cells marked do-not-touch (the delay line), so lift the mark while
# connecting their supplies.
set untouchable {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bumps
# VDD bumps lie on a 50 um grid from (25, 25) and VSS bumps on the same grid offset by 25 um in x
# and y. The M7 and M9 straps of each net repeat every 10 um and the M8 straps every 50/9 um, with
# the two nets half a pitch apart, so every bump sits on a strap crossing of its own net.
set bump_pitch 50.0
set mesh_pitch 10.0
set m8_pitch [expr {$bump_pitch / 9}]
set bumps {}
foreach {net first} {VDD 25.0 VSS 50.0} {
  for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend bumps [list $net $x $y]
    }
  }
}

# pdngen puts the centre of each layer's first VSS strap at the offset from the core origin and the
# VDD strap half a pitch later, so this gives the offset that centres a VDD strap on a bump column or
# row. The straps sat 4.2 um off the bumps with an offset taken to the strap's edge, and
# after_pdn.tcl now stops the flow if a bump misses a strap of its net.
proc strap_offset {centre origin pitch} {
  set offset [expr {fmod($centre + $pitch / 2 - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

# Standard cell grid
# The first grid (0.12 um M5 every 5.4 um, 0.288 um M6, 0.544 um M7, 1.6 um M8 and M9 every 10 um)
# dropped 22.9 mV on VSS at the south edge under the staging logic, 48 um from the nearest VSS
# bump row (run top_shifthold, on a copy with the trim buffers connected). Trial grids on copies of
# that routed top, judged by the sign-off IR check, led to these widths and pitches: the M5 and M6
# straps as wide and dense as the slice's, and the upper mesh as wide as the layers allow (M8 at
# most 2 um, M7 at most 0.64 um: the 1.0 um M7 of run top_grid broke M7.W.2). Routing used 3.9% of M5, 12.2% of M6 and 0.05% of M7 at global route there, and M8
# and M9 carry no signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.64 -spacing [expr {$mesh_pitch / 2 - 0.64}] -pitch $mesh_pitch \
  -offset [strap_offset 25.0 $core_x0 $mesh_pitch]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing [expr {$m8_pitch / 2 - 2.0}] -pitch $m8_pitch \
  -offset [strap_offset 25.0 $core_y0 $m8_pitch]
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing [expr {$mesh_pitch / 2 - 4.0}] -pitch $mesh_pitch \
  -offset [strap_offset 25.0 $core_x0 $mesh_pitch]

# Vias above M6 need a wider cut pitch than pdngen's default to meet the via spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# A slice's supply pins are its M6 straps, and M7 straps of the slices' own grid cross them and drop
# vias onto them; pdngen leaves the top grid's M7 off the slices. The sign-off IR check puts a
# slice's whole current on the centre of each of its supply pins (its current file for run
# top_shifthold shows every slice's current entering its 16 VDD and 16 VSS straps at the slice's
# centre line), and with the top's M7 straps 1 to 4 um away from that line the M6 between them took
# most of a 49.4 mV drop. So the M7 straps over a slice come in VSS and VDD pairs every 1.8 um, with
# one pair astride the slice's centre line, 0.4 um from it each, and these straps also drop vias
# onto the M8 mesh.
define_pdn_grid -name slices -macro -cells tbm_slice -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
set slice_master [[ord::get_db] findMaster tbm_slice]
set slice_centre [expr {[$slice_master getWidth] / 2.0 / $dbu}]
set slice_m7_width 0.64
set slice_m7_spacing 0.16
set slice_m7_pitch 1.8
add_pdn_stripe -grid slices -layer M7 -width $slice_m7_width -spacing $slice_m7_spacing -pitch $slice_m7_pitch \
  -offset [expr {fmod($slice_centre - ($slice_m7_width + $slice_m7_spacing) / 2.0, $slice_m7_pitch)}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

# Staging SRAMs
# Their supply pins are M4 rows, which the M5 straps cross.
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid srams -layers {M4 M5}

# Feed points
# Each bump feeds its straps through a 16 um pad, so its feed points are the M9 strap of its net
# under the pad, every 2 um along 16 um.
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Bump feed points of the top's supply nets, written by the power grid step"
puts $sources {[power.sources]}
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    for {set step -4} {$step <= 4} {incr step} {
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + 2 * $step}]]
    }
  }
  puts $sources "$net = \[[join $points {, }]\]"
}
close $sources
utl::info FLW 903 "[llength $bumps] bumps, feed points in $::env(RESULTS_DIR)/power_sources.toml"
