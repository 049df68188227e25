# igloo_tbm floorplan of slices, staging SRAMs and pins, found by query

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Shift clock delay line
# Its cells are kit buffers and inverters placed by hand in the RTL, which repair would otherwise
# remove or resize.
foreach inst [$block getInsts] {
  if {[regexp {/u_(delay|invert)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Slices
# The four slices stand in a row, u_slice0 to the west, with 12 um channels between them. The row
# is centred across the die and sits on a south strip of about 50 um, which puts it a little north of
# centre. Origins sit on a 0.576 um grid in x, so that the slices' M3 to M7 tracks line up with the
# top's, and on an 8.64 um grid in y, which also keeps the rows beside them whole.
set slice_names [insts_of tbm_slice]
set slice_master [[$block findInst [lindex $slice_names 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel 12.0
set south_strip 50.0
set row_width [expr {4 * $slice_width + 3 * $channel}]
set slice_x0 [snap [expr {($die_width - $row_width) / 2}] 0.576]
set slice_y0 [snap $south_strip 8.64]
set slice_top [expr {$slice_y0 + $slice_height}]
set slice_x {}
foreach name $slice_names {
  set x [snap [expr {$slice_x0 + [llength $slice_x] * ($slice_width + $channel)}] 0.576]
  lappend slice_x $x
  place_inst -name $name -location [list $x $slice_y0] -orientation R0 -status FIRM
}
utl::info FLW 901 [format "slices at x %s, y %.3f to %.3f" [join [lmap x $slice_x {format %.3f $x}] {, }] $slice_y0 $slice_top]

# Staging SRAMs
# Four SRAMs hold the load buffer and four the store buffer. They stand upright, because their pins
# on the west edge are reached along M4. They go in pairs that face each other across a 12 um
# channel, which holds their hold buffers, and the pairs stand back to back. The row is centred at
# the south edge, the load buffer to the west beside the AXI read pins and the store buffer to the
# east beside the write pins. The load and store logic sits above and between them, under the
# slices' south pins.
set sram_names [insts_of fakeram7_256x32]
set load_srams [lsearch -all -inline -regexp $sram_names {load}]
set store_srams [lsearch -all -inline -regexp $sram_names {store}]
if {[llength $load_srams] != 4 || [llength $store_srams] != 4} {
  utl::error FLW 906 "expected four load and four store SRAMs in: $sram_names"
}
set sram_master [[$block findInst [lindex $sram_names 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pin_channel 12.0
set sram_row_width [expr {4 * (2 * $sram_width + $pin_channel)}]
set sram_x0 [snap [expr {($die_width - $sram_row_width) / 2}] 0.576]
set sram_y0 [snap [expr {$core_y0 + 1.5}] 2.16]
set x $sram_x0
foreach {west east} [concat $load_srams $store_srams] {
  place_inst -name $west -location [list $x $sram_y0] -orientation MY -status FIRM
  set x [snap [expr {$x + $sram_width + $pin_channel}] 0.576]
  place_inst -name $east -location [list $x $sram_y0] -orientation R0 -status FIRM
  set x [expr {0.576 * ceil(($x + $sram_width) / 0.576)}]
}
set sram_x1 [expr {[[[$block findInst $east] getBBox] xMax] / double($dbu)}]
utl::info FLW 902 [format "staging SRAMs at x %.3f to %.3f, y %.3f to %.3f" $sram_x0 $sram_x1 $sram_y0 [expr {$sram_y0 + $sram_height}]]

# Pins
# Pins sit on M5 tracks (0.012 + 0.048 k) on the north and south edges and on M4 tracks on the west
# edge. Each group is spread evenly over its span in bit order.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc place_edge_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_height [expr {[$die dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set count [llength $names]
  set pitch [expr {0.048 * max(1, int(($to - $from) / max(1, $count) / 0.048))}]
  set start [expr {($from + $to) / 2 - $pitch * ($count - 1) / 2}]
  set index 0
  foreach name $names {
    set along [expr {0.012 + 0.048 * round(($start + $index * $pitch - 0.012) / 0.048)}]
    switch $edge {
      north {place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary}
      west {place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary}
    }
    incr index
  }
}

# Quad ports over their slices
foreach slice {0 1 2 3} {
  set x [lindex $slice_x $slice]
  place_edge_pins [port_names [list quad${slice}_valid quad${slice}_ready quad${slice}_data*]] north \
    [expr {$x + 0.5}] [expr {$x + $slice_width - 0.5}]
}

# AXI pins west of the SRAM row, beside the load buffer and the AXI master, but for the write data
# channel, which goes east beside the store buffer
place_edge_pins [port_names {axi_ar* axi_r* axi_aw* axi_b*}] south [expr {$sram_x0 - 100}] [expr {$sram_x0 - 2}]
place_edge_pins [port_names {axi_w*}] south [expr {$sram_x1 + 2}] [expr {$sram_x1 + 60}]

# West edge, from north to south, with the command port, the ring, the clocks and resets, and the
# test pins level with u_slice0's scan inputs
set slice_middle [expr {$slice_y0 + $slice_height / 2}]
place_edge_pins [port_names {cmd_valid cmd_ready cmd_data*}] west [expr {$slice_top - 28}] [expr {$slice_top + 6}]
place_edge_pins [port_names {ring_in* ring_out*}] west [expr {$slice_middle + 28}] [expr {$slice_middle + 40}]
place_edge_pins [port_names {core_clk ring_clk test_clk core_rst_n ring_rst_n}] west \
  [expr {$slice_middle + 12}] [expr {$slice_middle + 22}]
place_edge_pins [port_names {scan_in*}] west [expr {$slice_middle - 6}] [expr {$slice_middle + 6}]
place_edge_pins [port_names {scan_out* test_mode scan_en}] west [expr {$slice_middle - 26}] [expr {$slice_middle - 12}]

# Every port must have a place, which the pin placer of the flow must not change
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
if {[llength $unplaced]} {
  utl::error FLW 905 "ports without a place: [lrange $unplaced 0 9]"
}
