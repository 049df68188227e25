Slice, first routed layout and sign-off run
===========================================

``signoff run signoff/tbm_slice.toml`` on the first routed slice (two blend
lanes), with the clock tree built by the project's hooks, the banks on their
own clock leaf, detailed routing, fill and GDS. The flow files of this run
were still being changed and are not all committed yet, so this record keeps
the result and the next run repeats it from committed files.

The run passed 22 checks, among them bench, coverage, mutants, gatesim,
equiv, rtl, crossings, routing, DRC, LVS, grid, macros, sdc and constrained,
and failed six::

  FAIL  structure    fail listed: 1 [[allow]] names that match no finding: latch *u_icg
  FAIL  electrical   fail slew/func/SS: 71 pins over; worst u_read_xbar/_3857_/A2 0.3425 ns (at most 0.32)
                     fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], ...
  FAIL  slack        fail setup/func/SS: -0.00261 ns (at least 0), g_lane[0].u_color_lane/blend_destination[19]
                     to g_lane[2].u_color_lane/blend_destination[22]; 1 of 12034 endpoints miss
  FAIL  clocks       fail slew/func/TT: 87.365 ps (at most 60), u_write_xbar/load_index[8]$_DFF_P_/CLK; 7 of 5442 pins over
  FAIL  ir           fail drop/VDD: 2.0407 % (at most 0.6), 14.3 mV at bank_clock_leaf_1 (56.862, 83.43)
                     fail drop/VSS: 2.0203 % (at most 0.6), 14.1 mV at bank_clock_leaf_1 (56.862, 83.16)
  ERROR record       runs/signoff.csv has no row for tbm_slice

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func, SS
     - -2.6 ps, one endpoint (C5 loop, lane 0 into lane 2's C4 register)
   * - worst hold slack
     - +1.3 ps
   * - cell area
     - 5,101.9 um2
   * - wire length
     - 239,420 um
   * - power at the workload, TT
     - 89.6 mW (banks at 2.0 mW each)
   * - static IR drop, VDD and VSS
     - 2.04% and 2.02%, against 0.6%

The IR drop is the largest miss. At 89.6 mW in 12,353 um2 the slice draws
about 7 W/mm2 at the workload, and the grid feeds it only from its 16 pairs
of M6 straps outside the bands left to the top, so the drop at the middle of
the slice is more than three times the slice's share. The slew misses sit on
the read and write crossbars' wide selects, and the port buffer miss on the
``scan_out`` pins, which the stitch drives straight from the lockup latches.
The structure miss is an allow entry for clock-gate latches that the check
does not report. Each is being worked on in the next run.

Not run: the shift-power IR variant, and the top with this slice.
