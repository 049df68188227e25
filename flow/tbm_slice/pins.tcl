# Slice pins: quads, command and test north, resolve and load south, scan west and east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

proc bus { name high low } {
  set bits {}
  for { set i $low } { $i <= $high } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly between two points of one edge, each on a track of its
# layer (M5 across the north and south edges, M4 along the west and east).
proc place_on_edge { pins edge from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]
  set die_height [expr { [[$block getDieArea] yMax] / double($dbu) }]
  set count [llength $pins]
  set step [expr { ($to - $from) / $count }]
  set index 0
  foreach pin $pins {
    set along [expr { $from + ($index + 0.5) * $step }]
    set track [expr { 0.012 + 0.048 * round(($along - 0.012) / 0.048) }]
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list $track $die_height] -pin_size {0.024 0.096} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list $track 0] -pin_size {0.024 0.096} -force_to_die_boundary }
      west { place_pin -pin_name $pin -layer M4 -location [list 0 $track] -pin_size {0.096 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $pin -layer M4 -location [list $die_width $track] -pin_size {0.096 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# North edge. Pixels 0 and 2 of a quad go to the even banks in the west
# half and pixels 1 and 3 to the odd banks in the east half, so their color
# and depth fields sit over their half. The shared fields, the command port,
# clock, reset and test inputs take the middle.
set north [concat \
  [bus quad_data 31 0] [bus quad_data 151 128] [bus quad_data 95 64] [bus quad_data 199 176] \
  quad_valid quad_ready [bus quad_data 252 224] \
  clk rst_n test_mode scan_en \
  ctl_valid ctl_ready [bus ctl_op 2 0] [bus ctl_data 31 0] sts_busy \
  [bus quad_data 63 32] [bus quad_data 175 152] [bus quad_data 127 96] [bus quad_data 223 200]]
place_on_edge $north north $core_left $core_right

# South edge. The left pixel of a resolve pair comes from the even banks.
set south [concat \
  [bus res_data 31 0] res_valid res_ready \
  ld_valid ld_ready [bus ld_data 127 0] \
  [bus res_data 63 32]]
place_on_edge $south south $core_left $core_right

# Scan segment k enters on the west edge and leaves on the east edge at the
# same height, across the channel from the neighbouring slices.
place_on_edge [bus scan_in 11 0] west $core_bottom $core_top
place_on_edge [bus scan_out 11 0] east $core_bottom $core_top

# every port placed once
set placed 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 901 "port [$bterm getName] has no place on the slice edge"
  }
  incr placed
}
utl::report "pins: $placed ports placed"
