# Hold repair with SLVT buffers where the resizer's own repair stops
#
# On run top_shallow's global routes repair_timing -hold inserted no buffer on 914 short end points
# (RSZ-0064), mostly input port paths such as axi_rdata to u_stage/r_seen_data, which have about
# 100 ps of setup slack at SS and miss hold by about 30 ps at FF. The kit's delay cells take 2.9
# times as long at SS as at FF; a BUFx2 in SLVT takes about twice as long (two of them on
# r_seen_data[91]: +17 ps of hold at FF for 34 ps of setup at SS, on the tree's estimates). Each end
# point still short of hold_margin at the fast corner gets a chain of such buffers at its pin, as
# many as its hold shortfall needs and its setup slack, less setup_margin, allows, by the step
# estimates below. The buffers are named holdN, as the resizer names its own, so that the cell
# share check counts them as hold buffers. Returns the number of buffers.
# The specification keeps hold buffers under 10% of each level's cell area, and those on run
# top_shallow's global routes would have taken the top from 7.3% to about 10.8%, so the chains stop
# where hold buffers would reach `share` percent of the cell area; the worst end points come first.
proc fix_hold_with_buffers {hold_margin setup_margin {share 9.5} {limit 5000}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master BUFx2_ASAP7_75t_SL
  set square [expr {double($dbu) ** 2}]
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      continue
    }
    set area [expr {[$cell getWidth] * [$cell getHeight] / $square}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set db_master [[ord::get_db] findMaster $master]
  set buffer_area [expr {[$db_master getWidth] * [$db_master getHeight] / $square}]
  set budget [expr {int(floor(($share / 100.0 * $cell_area - $hold_area) / ((1.0 - $share / 100.0) * $buffer_area)))}]
  set gain_fast 8.0
  # 18 ps by the tree's estimates; three chain buffers on a quad input took 38.7, 27.1 and 23.7 ps at
  # SS on the global routes of run top_slewlimit
  set cost_slow 30.0
  set inserted 0
  set mended 0
  set short 0
  # The paths' objects do not outlive the next timing query, so the end points are read out first,
  # and their setup slack after.
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.5}]] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set ends {}
  foreach end $found {
    lassign $end pin_name hold
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      lappend ends [list $pin_name $hold [get_property $pin slack_max]]
    }
  }
  foreach end $ends {
    lassign $end pin_name hold setup
    set pin [get_pins $pin_name]
    set need [expr {int(ceil(($hold_margin - $hold) / $gain_fast))}]
    set room [expr {int(floor(($setup - $setup_margin) / $cost_slow))}]
    set count [expr {min($need, $room)}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    # A slice pin takes no buffer, and neither does a held cell: insert_buffer stops the flow at a
    # lockup latch's D pin (RSZ-3017), since the latches are held as DLLx1 (lockups.tcl).
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set count [expr {min($count, $budget - $inserted)}]
    if {$count < $need} {
      incr short
    }
    if {$count <= 0} {
      continue
    }
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins $pin -buffer_cell $master -location $location \
        -buffer_name hold -net_name hold_chain_net
    }
    incr inserted $count
    incr mended
  }
  utl::info FLW 968 [format "hold chains: %d buffers (budget %d, hold buffers to %.1f%% of cell area) on %d of %d end points short of %.0f ps; %d lacked the setup slack or budget for all they needed" \
    $inserted $budget $share $mended [llength $ends] $hold_margin $short]
  return $inserted
}
