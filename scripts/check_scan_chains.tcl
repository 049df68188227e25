# Scan chains of the whole chip, traced through both levels' netlists and compared with the chain order files

# The specification, sections Scan and Flops and chains
set chains 12
set chain_limit 2400
set balance_limit 2.0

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

# Patterns of synchronizer first stages, from each level's flow settings
set first_stages {}
foreach {level config} [list tbm_slice $::env(CHECK_SLICE_CONFIG) igloo_tbm $::env(CHECK_TOP_CONFIG)] {
  set file [open $config]
  set found [regexp -line {^export\s+SCAN_SYNC_FIRST_STAGES\s*\??=\s*(.*?)\s*$} [read $file] -> patterns]
  close $file
  if {!$found} {
    error "$config sets no SCAN_SYNC_FIRST_STAGES"
  }
  dict set first_stages $level $patterns
}

# Scan loads of a net, past buffers, inverters and delay cells that repair
# may have added: a scan flop's SI, a lockup latch's D (DLLx1 as stitched,
# or the stronger DLLx2 or DLLx3 where repair upsized it for scan_out's
# load; all are open while the clock is low), a slice's scan_in
# or a scan_out port. Each is {kind object inversions}. The search also
# passes the inverter that rebuilds Q from QN, whose functional loads are
# none of these.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq "tbm_slice" && [string match scan_in* $pin]} {
        lappend found [list slice $iterm $inversions]
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLLx*_ASAP7_* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set inverting [string match INV* $master]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inversions + $inverting}]]
          }
        }
      }
    }
  }
  return $found
}

# One segment from a start net to its lockup latch and on to the next scan
# load after it. Returns {flops latch next inversions fault}.
proc trace_segment {net limit} {
  set flops {}
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list $flops {} {} $inversions "forks or stops after [llength $flops] flops"]
    }
    lassign [lindex $loads 0] kind object passed
    incr inversions $passed
    switch $kind {
      flop {
        lappend flops [$object getName]
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL" || [llength $flops] > $limit} {
          return [list $flops {} {} $inversions "ends at [$object getName] without a lockup latch"]
        }
      }
      latch {
        set next [scan_loads [[$object findITerm Q] getNet]]
        if {[llength $next] != 1} {
          return [list $flops [$object getName] {} $inversions "lockup latch [$object getName] has [llength $next] scan loads"]
        }
        return [list $flops [$object getName] [lindex $next 0] [expr {$inversions + [lindex $next 0 2]}] {}]
      }
      default {
        return [list $flops {} [lindex $loads 0] $inversions "reaches a $kind before any lockup latch"]
      }
    }
  }
}

proc load_name {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  if {$kind eq "slice"} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

set faults {}
set segments {}
set inverted {}

# Slice: scan_in[k] to scan_out[k] through one segment
set block [dict get $levels tbm_slice]
set total [llength [lsearch -all [lmap inst [$block getInsts] {string match SDFH* [[$inst getMaster] getName]}] 1]]
dict set totals tbm_slice $total
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  lassign [trace_segment $net $total] flops latch next inversions fault
  if {$fault eq "" && [load_name $next] ne "scan_out\[$k\]"} {
    set fault "lockup latch drives [load_name $next]"
  }
  if {$fault ne ""} {
    lappend faults "tbm_slice segment $k $fault"
  }
  dict set segments tbm_slice $k [list $flops $latch]
  dict set inverted tbm_slice $k $inversions
}

# Top: scan_in[k] into u_slice0, each slice's scan_out[k] into the next
# one's scan_in[k], and from u_slice3 through the top's segment to scan_out[k]
set block [dict get $levels igloo_tbm]
set total [llength [lsearch -all [lmap inst [$block getInsts] {string match SDFH* [[$inst getMaster] getName]}] 1]]
dict set totals igloo_tbm $total
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tbm_slice"} {
    error "the top has no tbm_slice instance $slice"
  }
}
for {set k 0} {$k < $chains} {incr k} {
  set source [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set loads [scan_loads $source]
    set names [lmap load $loads {load_name $load}]
    if {$names ne [list "$slice/scan_in\[$k\]"]} {
      lappend faults "chain $k reaches {$names} where $slice/scan_in\[$k\] was expected"
    }
    set source [[[$block findInst $slice] findITerm "scan_out\[$k\]"] getNet]
    if {$source eq "NULL"} {
      error "$slice/scan_out\[$k\] is not connected"
    }
  }
  lassign [trace_segment $source $total] flops latch next inversions fault
  if {$fault eq "" && [load_name $next] ne "scan_out\[$k\]"} {
    set fault "lockup latch drives [load_name $next]"
  }
  if {$fault ne ""} {
    lappend faults "igloo_tbm segment $k $fault"
  }
  dict set segments igloo_tbm $k [list $flops $latch]
  dict set inverted igloo_tbm $k $inversions
}

# Per level: equal segments, every scan flop stitched, no segment ending on a
# synchronizer's first stage, and the order as the stitch wrote it
foreach {level file} [list tbm_slice $::env(CHECK_SLICE_ORDER) igloo_tbm $::env(CHECK_TOP_ORDER)] {
  set lengths {}
  set stitched 0
  foreach k [dict keys [dict get $segments $level]] {
    lassign [dict get $segments $level $k] flops latch
    lappend lengths [llength $flops]
    incr stitched [llength $flops]
    foreach pattern [dict get $first_stages $level] {
      if {[llength $flops] && [string match $pattern [lindex $flops end]]} {
        lappend faults "$level segment $k ends on synchronizer stage [lindex $flops end]"
      }
    }
  }
  dict set lengths_of $level $lengths
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "$level segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
  if {$stitched != [dict get $totals $level]} {
    lappend faults "$level chains hold $stitched of [dict get $totals $level] scan flops"
  }

  if {![file readable $file]} {
    error "missing chain order file $file"
  }
  set order {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+[-0-9.]+\s+[-0-9.]+$} $line -> k position name]} {
      close $handle
      error "unparsed line in $file: $line"
    }
    dict lappend order $k $name
  }
  close $handle
  for {set k 0} {$k < $chains} {incr k} {
    lassign [dict get $segments $level $k] flops latch
    set traced [concat $flops [list $latch]]
    set written [expr {[dict exists $order $k] ? [dict get $order $k] : {}}]
    if {$traced ne $written} {
      set index 0
      while {[lindex $traced $index] eq [lindex $written $index]} {
        incr index
      }
      lappend faults "$level segment $k differs from [file tail $file] at position $index:\
        [lindex $traced $index] in the netlist, [lindex $written $index] in the file"
    }
  }
}

# Whole chains: four slice segments and the top's
set report [open $::env(CHECK_REPORT) w]
puts $report "# chain flops slice_segment top_segment inversions"
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set slice_length [lindex [dict get $lengths_of tbm_slice] $k]
  set top_length [lindex [dict get $lengths_of igloo_tbm] $k]
  set length [expr {4 * $slice_length + $top_length}]
  set inversions [expr {4 * [dict get $inverted tbm_slice $k] + [dict get $inverted igloo_tbm $k]}]
  lappend lengths $length
  puts $report [format "%5d %6d %6d %6d %6d" $k $length $slice_length $top_length $inversions]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
if {$longest > $chain_limit} {
  lappend faults "longest chain $longest flops, above $chain_limit"
}
if {$spread > $balance_limit} {
  lappend faults "chains spread [format %.2f $spread]%, above $balance_limit%"
}
puts $report [format "longest %d, shortest %d, spread %.2f%%; scan flops %d a slice, %d at the top" \
  $longest $shortest $spread [dict get $totals tbm_slice] [dict get $totals igloo_tbm]]
foreach level {tbm_slice igloo_tbm} {
  set masters {}
  foreach k [dict keys [dict get $segments $level]] {
    set latch [lindex [dict get $segments $level $k] 1]
    if {$latch ne ""} {
      set inst [[dict get $levels $level] findInst $latch]
      dict incr masters [[$inst getMaster] getName]
    }
  }
  puts $report "$level lockup latches: [join [lmap {master count} $masters {string cat "$count $master"}] {, }]"
}
foreach fault [lrange $faults 0 19] {
  puts $report "fault: $fault"
}
if {[llength $faults] > 20} {
  puts $report "fault: [expr {[llength $faults] - 20}] more"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $report "$verdict scan_chains"
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {[llength $faults] ? 1 : 0}]
