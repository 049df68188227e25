# Grid vias whose cuts leave their own metal
#
# Where a slice grid's M7 strap ends a few nm inside an M8 strap, pdngen makes a via of one cut row
# whose metal is only as tall as the overlap: in run top_wenable the slices' M7 straps ended at
# 187.928 um, 24 nm into an M8 strap that starts at 187.904 um, and the via's 32 nm cuts reached
# 8 nm below the M8 (16 V7.AUX.1 markers, 'V7 must be inside M7 and M8'). Every supply via whose
# cuts do not lie inside its metal on both layers is removed; the strap keeps its other crossings.
proc remove_open_cut_vias {} {
  set block [ord::get_db_block]
  set bad [dict create]
  foreach via [$block getVias] {
    set metals [dict create]
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getType] eq "CUT"} {
        lappend cuts $box
      } else {
        dict lappend metals [$layer getName] $box
      }
    }
    foreach cut $cuts {
      dict for {name boxes} $metals {
        set inside 0
        foreach box $boxes {
          if {[$cut xMin] >= [$box xMin] && [$cut xMax] <= [$box xMax] &&
              [$cut yMin] >= [$box yMin] && [$cut yMax] <= [$box yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          dict set bad [$via getName] 1
        }
      }
    }
  }
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [dict exists $bad [[$wire getBlockVia] getName]]} {
          odb::dbSBox_destroy $wire
          incr removed
        }
      }
    }
  }
  utl::info FLW 967 "[dict size $bad] via definitions with cuts outside their metal, $removed supply vias of them removed"
  return $removed
}
