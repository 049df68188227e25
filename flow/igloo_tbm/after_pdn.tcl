# igloo_tbm bumps on their straps

# Every bump must sit on an M9 and an M8 strap of its own net, since sign-off feeds each net at the
# M9 points under its bumps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set missed 0
foreach bump $::bumps {
  lassign $bump net_name x y
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach layer {M8 M9} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        if {$point_x >= [$wire xMin] && $point_x <= [$wire xMax] && $point_y >= [$wire yMin] && $point_y <= [$wire yMax]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      utl::warn FLW 943 "$net_name bump at ($x, $y) um lies on no $layer strap of $net_name"
      incr missed
    }
  }
}
if {$missed} {
  utl::error FLW 944 "$missed bump and layer pairs without a strap of their net"
}
utl::info FLW 945 "[llength $::bumps] bumps, each on an M8 and an M9 strap of its net"

source [file join $::env(TOP_ROOT) flow igloo_tbm pdn_vias.tcl]
remove_open_cut_vias
