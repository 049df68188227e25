# igloo_tbm ECO on the detailed routes: the slices' vias beside their pins (a trial, not in the flow)
#
# The slice's abstract carries no cut layers, so the top's router cannot see the vias that the slice
# puts on or beside its own pins, and in run top_shortresets it placed V4s 24 nm from eight of them
# (the deck wants 33). slice_pin_cuts.py lists the slice's V3 to V5 shapes near its pins from the
# slice's GDS. This stage finds every top net with a cut closer to one of them than the deck's
# spacing, removes those nets' wires and routes them again, incrementally, with every other wire
# left in place. While they are routed, the slice's cuts near each conflict stand in the top as
# obstructions (the router holds every cut to the LEF's 34 nm, while the deck allows 27 nm on V3, so
# none is placed where another net's cut already lies within 34 nm), and they are removed again
# before the database is written.
#
# The detection finds the eight conflicts of run top_shortresets in under 20 s. Its detailed routing
# counted thousands of violations in its first pass, with or without the other nets' guides and the
# obstructions, since the clock nets' non-default rules hold their read-back wires to double
# spacing; the stage now clears those rules first, and a trial of it so left 14 violations around
# the eight nets after its first pass (run record top_ecovias_trial). So make does not run it. To
# run it on a copy of the routed top in a work folder of its own (WORK):
#
#   klayout -zz -rd gds=SLICE_GDS -rd lef=SLICE_LEF -rd out=WORK/slice_pin_cuts.txt \
#     -r flow/igloo_tbm/slice_pin_cuts.py
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/igloo_tbm/eco.mk WORK_HOME=WORK ... \
#     TOP_SLICE_PIN_CUTS=WORK/slice_pin_cuts.txt run RUN_SCRIPT=$PWD/flow/igloo_tbm/eco_vias.tcl
#
# with the other settings of the top's ECO stage (mk/flow_top.mk, TOP_ORFS_ECO).
#
# It reads and writes 5_2_route.odb: the detailed routes, or the output of eco.tcl with TOP_ECO=1.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster tbm_slice]
if {$master eq "NULL"} {
  utl::error FLW 980 "eco vias: no tbm_slice master"
}

# least distance between two cuts of a layer, in database units: the deck's V3 rule for cuts on
# parallel tracks that are not aligned (27 nm), and V4 and V5 in any direction (33 nm)
set spacing [dict create V3 [expr {round(0.027 * $dbu)}] V4 [expr {round(0.033 * $dbu)}] V5 [expr {round(0.033 * $dbu)}]]
set cell [expr {$dbu}]

# The slice's cut shapes near its pins, added to the master once
set list_file $::env(TOP_SLICE_PIN_CUTS)
if {![file readable $list_file]} {
  utl::error FLW 981 "eco vias: missing $list_file"
}
set cuts {}
set stream [open $list_file]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(V[345]) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$} $line -> layer x1 y1 x2 y2]} {
    utl::error FLW 982 "eco vias: unparsed line '$line' in $list_file"
  }
  lappend cuts [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
close $stream
if {![llength $cuts]} {
  utl::error FLW 983 "eco vias: $list_file lists no cut"
}
utl::info FLW 984 "eco vias: [llength $cuts] cuts of tbm_slice near its pins"

# The same shapes in the top's coordinates, by layer and by a grid of 1 um
set grid [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 985 "eco vias: [$inst getName] is [$inst getOrient], R0 expected"
  }
  lassign [$inst getLocation] x0 y0
  foreach cut $cuts {
    lassign $cut layer x1 y1 x2 y2
    set box [list [expr {$x1 + $x0}] [expr {$y1 + $y0}] [expr {$x2 + $x0}] [expr {$y2 + $y0}]]
    for {set gx [expr {[lindex $box 0] / $cell - 1}]} {$gx <= [lindex $box 2] / $cell + 1} {incr gx} {
      for {set gy [expr {[lindex $box 1] / $cell - 1}]} {$gy <= [lindex $box 3] / $cell + 1} {incr gy} {
        dict lappend grid "$layer,$gx,$gy" $box
      }
    }
  }
}

proc box_distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# The first of the slice's cuts near a pin (in grid, by layer and cell) that a top cut
# {layer x1 y1 x2 y2} comes closer to than the deck's spacing, as {x1 y1 x2 y2 distance}, or an
# empty list
proc slice_conflict {cut grid cell spacing} {
  set layer [lindex $cut 0]
  set box [lrange $cut 1 end]
  set key "$layer,[expr {[lindex $box 0] / $cell}],[expr {[lindex $box 1] / $cell}]"
  if {![dict exists $grid $key]} {
    return {}
  }
  foreach other [dict get $grid $key] {
    set distance [box_distance $box $other]
    if {$distance < [dict get $spacing $layer]} {
      return [list {*}$other $distance]
    }
  }
  return {}
}

# Every cut of a net's wire on V3 to V5, as {layer x1 y1 x2 y2} in the top's coordinates
proc wire_cuts {wire} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set boxes [[$decoder getTechVia] getBoxes]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set boxes [[$decoder getVia] getBoxes]
    } else {
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {V3 V4 V5}} {
        continue
      }
      lappend found [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $found
}

# Every cut of the top's routed nets, by layer and grid cell, with its net
set top_cuts [dict create]
set net_cuts [dict create]
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr checked
  set found [wire_cuts $wire]
  dict set net_cuts [$net getName] $found
  foreach cut $found {
    set box [lrange $cut 1 end]
    dict lappend top_cuts "[lindex $cut 0],[expr {[lindex $box 0] / $cell}],[expr {[lindex $box 1] / $cell}]" \
      [list [$net getName] $box]
  }
}

# Nets whose cuts come too near one of the slice's, and the top's cuts that do
set flagged [dict create]
set conflicts {}
dict for {name found} $net_cuts {
  foreach cut $found {
    set other [slice_conflict $cut $grid $cell $spacing]
    if {![llength $other]} {
      continue
    }
    dict set flagged $name [$block findNet $name]
    lappend conflicts [list [lindex $cut 0] [lrange $cut 1 end]]
    utl::report [format "eco vias: %s %s cut at (%.3f, %.3f) %.0f nm from the slice's %s at (%.3f, %.3f)" \
      $name [lindex $cut 0] [expr {[lindex $cut 1] / double($dbu)}] [expr {[lindex $cut 2] / double($dbu)}] \
      [lindex $other 4] [lindex $cut 0] [expr {[lindex $other 0] / double($dbu)}] [expr {[lindex $other 1] / double($dbu)}]]
  }
}
utl::info FLW 986 "eco vias: $checked routed nets checked, [dict size $flagged] to route again"

# Obstructions for the routing: the slice's cuts on the conflict's layer within 0.5 um of it,
# except any that a cut of another net already lies within the router's 34 nm of, since that cut
# stands and the deck accepts it.
set reach [expr {round(0.5 * $dbu)}]
set router_spacing [expr {round(0.034 * $dbu)}]
set chosen [dict create]
foreach conflict $conflicts {
  lassign $conflict layer box
  set gx [expr {[lindex $box 0] / $cell}]
  set gy [expr {[lindex $box 1] / $cell}]
  foreach key [list "$layer,$gx,$gy" "$layer,[expr {$gx - 1}],$gy" "$layer,[expr {$gx + 1}],$gy" \
      "$layer,$gx,[expr {$gy - 1}]" "$layer,$gx,[expr {$gy + 1}]"] {
    if {![dict exists $grid $key]} {
      continue
    }
    foreach other [dict get $grid $key] {
      if {[box_distance $box $other] > $reach} {
        continue
      }
      set blocked 0
      set ox [expr {[lindex $other 0] / $cell}]
      set oy [expr {[lindex $other 1] / $cell}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set near "$layer,[expr {$ox + $dx}],[expr {$oy + $dy}]"
          if {![dict exists $top_cuts $near]} {
            continue
          }
          foreach entry [dict get $top_cuts $near] {
            lassign $entry name top_box
            if {![dict exists $flagged $name] && [box_distance $top_box $other] < $router_spacing} {
              set blocked 1
            }
          }
        }
      }
      if {!$blocked} {
        dict set chosen [list $layer {*}$other] 1
      }
    }
  }
}
set obstructions {}
foreach entry [dict keys $chosen] {
  lassign $entry layer x1 y1 x2 y2
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
}
utl::info FLW 989 "eco vias: [llength $obstructions] of the slices' cuts stand as obstructions while routing"

# Route the flagged nets again. Global routing starts incrementally on the routed database: a full
# global route would give every net a new guide, and detailed routing then takes up every net again
# (eco.tcl). The layer settings are those of global routing (before_grt.tcl); its obstructions over
# the slices are in the database already.
if {[dict size $flagged]} {
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M2 0.15
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M6 0.15
  global_route -start_incremental
  foreach net [dict values $flagged] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_vias.rpt
  # The routing stage's guides are still in the database, and detailed routing takes up every net
  # that has one (a trial of this stage assigned tracks to all 31,682 nets), so only the flagged
  # nets keep theirs; the others keep their wires.
  set cleared 0
  foreach net [$block getNets] {
    if {![dict exists $flagged [$net getName]] && [llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  utl::info FLW 988 "eco vias: guides of $cleared other nets cleared"
  # The tree builder's non-default rules double the clock nets' spacing, and detailed routing holds
  # the read-back wires of those nets to them against the cells' pins and rails: the routed top read
  # back with no change gave 9,787 violations in one pass, each on a clock net, and none once the
  # rules were cleared (run record top_ecovias_trial, trials 5 and 6). Sign-off holds those nets to
  # the LEF's spacing too.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 992 "eco vias: non-default rules of $cleared nets cleared"

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_vias_drc.rpt -verbose 1 {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 987 "eco vias: the design has unrouted nets"
  }

  # The rerouted nets, checked again against every slice cut near a pin
  set left 0
  foreach net [dict values $flagged] {
    foreach cut [wire_cuts [$net getWire]] {
      set other [slice_conflict $cut $grid $cell $spacing]
      if {[llength $other]} {
        utl::warn FLW 990 "eco vias: [$net getName] still has a [lindex $cut 0] cut near the slice's at\
          ([expr {[lindex $other 0] / double($dbu)}], [expr {[lindex $other 1] / double($dbu)}])"
        incr left
      }
    }
  }
  utl::info FLW 991 "eco vias: $left cuts of the rerouted nets still too near a slice's"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
