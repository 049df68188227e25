# Bank macros: four columns of two across the middle of the slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# banks by number, taken from the last number in the instance name
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  if { ![regexp {(\d+)\D*$} [$inst getName] -> bank] || [dict exists $banks $bank] } {
    utl::error FLW 902 "cannot tell the bank number of [$inst getName]"
  }
  dict set banks $bank $inst
}
if { [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} } {
  utl::error FLW 903 "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set macro_width [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]

# The even half (banks 0, 2, 4, 6) lies west and the odd half east. In each
# half two columns face a channel for the half's lanes, and since the macro
# pins are on its west edge, the western column of each half is mirrored.
# The outer columns sit flush with the core edge and the two inner ones back
# to back, because a row narrower than 14 um beside a macro gets no tap.
set channel [expr { ($core_right - $core_left - 4 * $macro_width) / 2 }]
set columns [list \
  [list $core_left MY {0 2}] \
  [list [expr { $core_left + $macro_width + $channel }] R0 {4 6}] \
  [list [expr { $core_left + 2 * $macro_width + $channel }] MY {1 3}] \
  [list [expr { $core_right - $macro_width }] R0 {5 7}]]

# The two banks of a column are stacked at mid height. The bottom edge lies
# on a multiple of 2.16 um, which is both a row boundary and an M4 track
# offset, so the macro pins land on M4 tracks.
set bottom [expr { 2.16 * round(($core_bottom + $core_top - 2 * $macro_height) / 2 / 2.16) }]

foreach column $columns {
  lassign $column x orientation column_banks
  set y $bottom
  foreach bank $column_banks {
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set y [expr { $y + $macro_height }]
  }
}

utl::report "macros: channels [format %.2f $channel] um wide, banks from y [format %.2f $bottom]\
  to [format %.2f [expr { $bottom + 2 * $macro_height }]] um"
