# Lockup latches around repair

# The specification's lockup latch is DLLx1, so the latches are held against sizing. Repair stopped
# with RSZ-3009 whenever a hold miss ended on a held latch, so each repair step frees them and they
# are set back to DLLx1 and held again afterwards.
proc lockups_free {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

proc lockups_hold {} {
  set count 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set flavor [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]] 0]
    set wanted [[ord::get_db] findMaster "DLLx1$flavor"]
    if {[[$inst getMaster] getName] ne [$wanted getName]} {
      $inst swapMaster $wanted
      incr resized
    }
    $inst setDoNotTouch 1
    incr count
  }
  utl::info FLW 947 "$count lockup latches held, $resized set back to DLLx1"
}
