Floorplan check on a bad floorplan
==================================

``make check-floorplan SLICE_CHECK_EDIT=tests/cases/floorplan_bad.tcl`` runs
the CI floorplan check on the slice's placed database after the edits in
``tests/cases/floorplan_bad.tcl``: the routing setting raised to M7, bank 0
turned upright, ``scan_in[0]`` moved to the north edge and a scan chain cut.
The check failed as it should, on every edit, and exited non-zero::

  FAIL routing_setting: MAX_ROUTING_LAYER is M7
  FAIL macro_orientation: u_bank0/u_macro is R0, MY expected
  FAIL pin_sides: not on their edge: {scan_in[0]}
  FAIL scan_pins: scan_in and scan_out apart in segments 0
  FAIL scan_chains: segment 5 forks or stops after 1 flops
  FAIL scan_balance: segments of 1 to 453 flops
  check_floorplan: 5 passed, 6 failed

On the unchanged database the same check passes 11 of 11 in CI.
