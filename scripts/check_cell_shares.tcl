# Utilization, SLVT share and hold-buffer share of each level and of the chip

# The specification, section Sizes and margins
set slvt_limit 32.0
set hold_limit 10.0

set levels {}
foreach {level file} [list tbm_slice $::env(CHECK_SLICE_DB) igloo_tbm $::env(CHECK_TOP_DB)] {
  if {![file readable $file]} {
    error "missing database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$file holds [$block getName], not $level"
  }
  dict set levels $level $block
}

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "applying [file tail $::env(CHECK_EDIT)]"
  source $::env(CHECK_EDIT)
}

# Hold buffers are the instances that repair_timing -hold adds, which it
# names holdN. Each must be a buffer or a delay cell, or the name means
# something else and the share is not decided.
set figures {}
set undecided {}
foreach level [dict keys $levels] {
  set block [dict get $levels $level]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0
  set slvt 0
  set holds 0
  set clock_buffers 0
  set cell_area 0.0
  set hold_area 0.0
  set macro_area 0.0
  set slices 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      if {$name eq "tbm_slice"} {
        incr slices
      }
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      if {![regexp {^(BUF|HB)} $name]} {
        lappend undecided "[$inst getName] is $name"
      }
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf_* [$inst getName]]} {
      incr clock_buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $square}]
  dict set figures $level [dict create cells $cells slvt $slvt holds $holds cell_area $cell_area \
    hold_area $hold_area free_area [expr {$core_area - $macro_area}] clock_buffers $clock_buffers \
    slices $slices]
}

# The chip counts the slice four times
set top [dict get $figures igloo_tbm]
set slice [dict get $figures tbm_slice]
if {[dict get $top slices] != 4} {
  error "the top holds [dict get $top slices] slices, 4 expected"
}
set chip {}
foreach key {cells slvt holds cell_area hold_area free_area} {
  dict set chip $key [expr {[dict get $top $key] + 4 * [dict get $slice $key]}]
}
dict set chip clock_buffers [expr {min([dict get $top clock_buffers], [dict get $slice clock_buffers])}]
dict set figures chip $chip

set report [open $::env(CHECK_REPORT) w]
set failed 0
set unmeasured {}
puts $report "# level cells cell_area_um2 utilization_pct slvt_cells slvt_pct hold_buffers hold_area_um2 hold_pct"
foreach level {tbm_slice igloo_tbm chip} {
  set figure [dict get $figures $level]
  dict with figure {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    set notes {}
    if {$slvt_share > $slvt_limit} {
      lappend notes "SLVT above $slvt_limit%"
    }
    # Before the clock tree no hold repair has run, and the share is not measured
    if {$clock_buffers == 0} {
      set hold_text [format "%6s %9s %6s" - - -]
      lappend notes "hold not measured, no clock tree"
      lappend unmeasured $level
    } else {
      set hold_text [format "%6d %9.1f %6.2f" $holds $hold_area $hold_share]
      if {$hold_share >= $hold_limit} {
        lappend notes "hold buffers not under $hold_limit%"
      }
    }
  }
  foreach note $notes {
    if {![string match "hold not measured*" $note]} {
      incr failed
    }
  }
  puts $report [format "%-9s %6d %9.1f %6.1f %6d %6.1f %s  %s" $level [dict get $figure cells] \
    [dict get $figure cell_area] $utilization [dict get $figure slvt] $slvt_share $hold_text [join $notes {, }]]
}
if {[llength $undecided]} {
  puts $report "[llength $undecided] holdN instances are not buffers: [lrange $undecided 0 4]"
  incr failed
}
set verdict "[expr {$failed ? "FAIL" : "PASS"}] cell_shares"
if {[llength $unmeasured]} {
  append verdict ", hold share not measured for [join $unmeasured {, }]"
}
puts $report $verdict
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {$failed ? 1 : 0}]
