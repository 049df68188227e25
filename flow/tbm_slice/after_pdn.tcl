# Slice grid vias onto the bank macros' M4 rails, trimmed to an odd multiple of M4's width
#
# The bank macros' VDD and VSS rails are 96 nm tall on M4. pdngen fills the rail's height with the
# M4 pad of each VIA45 from the bank grid's M5 straps, so the pad is 0.312 x 0.096 um. The macros
# have no layout, so in the GDS each pad stands alone, and the kit's rule M4.W.3 (M4 vertical
# width not an even multiple of its 24 nm minimum) marked 843 of them at the top in run top_grid.
# This step gives each such via an M4 pad of the largest odd multiple of 24 nm that fits in the
# pad, centred on it: still inside the rail, and still enclosing every cut. Other vias are kept.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set min_width [$m4 getWidth]

# Trimmed copy of each via whose M4 pad has an even multiple of the minimum height
set trimmed [dict create]
foreach via [$block getVias] {
  set m4_box ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      set m4_box $box
    }
  }
  if {$m4_box eq ""} {
    continue
  }
  set height [expr {[$m4_box yMax] - [$m4_box yMin]}]
  if {$height % $min_width != 0 || ($height / $min_width) % 2 != 0} {
    continue
  }
  set new_height [expr {$height - $min_width}]
  set centre [expr {([$m4_box yMin] + [$m4_box yMax]) / 2}]
  set low [expr {$centre - $new_height / 2}]
  set high [expr {$low + $new_height}]
  # every cut must stay inside the trimmed pad
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT" && ([$box yMin] < $low || [$box yMax] > $high)} {
      utl::error FLW 951 "via [$via getName]: a cut leaves the trimmed M4 pad"
    }
  }
  set copy [odb::dbVia_create $block "[$via getName]_m4odd"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m4} {
      odb::dbBox_create $copy $layer [$box xMin] $low [$box xMax] $high
    } else {
      odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set trimmed [$via getName] $copy
}

# Special wiring vias that use them take the trimmed copy
set replaced 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set swaps {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq "" || ![dict exists $trimmed [$via getName]]} {
        continue
      }
      lappend swaps [list $box [dict get $trimmed [$via getName]] [$box getViaXY] [$box getWireShapeType]]
    }
    foreach swap $swaps {
      lassign $swap box copy point shape
      lassign $point x y
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $copy $x $y $shape
      incr replaced
    }
  }
}
utl::info FLW 952 "after_pdn: [dict size $trimmed] via kinds with an even M4 pad height trimmed,\
  $replaced grid vias replaced"
if {[dict size $trimmed] > 0 && $replaced == 0} {
  utl::error FLW 953 "after_pdn: trimmed vias defined but none replaced"
}
