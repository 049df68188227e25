Top level, second build on the routed slice
===========================================

The build folder was lost, so the top was built again from synthesis on
the views of slice run slice_route4, with the flow of commits 1669563 and
c5e4809 (``make top-final``, 8 threads up to global route, 14 for routing).
Against run top_ingress the flow changed in these ways:

- The M8 and M9 straps sit under their bumps. pdngen centres a layer's
  first VSS strap at the offset, and run top_ingress took the offset to the
  strap's edge, so every strap lay 4.2 um off its bumps. ``after_pdn.tcl``
  now checks all 81 bumps.
- Scan segments are ordered by clock group (``scan_reorder.tcl``), walked
  in the database. Every lockup latch hangs on the free-running core clock.
- Slew repair runs after the tree and at global route, and setup and hold
  repair run on global-route parasitics (``after_global_route.tcl``).
- Hold in shift is repaired after the tree, one corner a session, on links
  between groups only (``shift_hold.tcl``).
- Eight ``BUFx2`` trim the top's shift clock behind the last tap.
- Clock pins more than 40 um from their leaf move to a nearer leaf of the
  same root (9 at the top).

Three things went wrong on the way, each fixed in the flow before this run.
With both corners loaded, the shift hold analysis took SS delays for the
capture side of the generated shift clocks and showed misses of 5 to
6.4 ns at FF; one corner at a time it showed 122.9 ps. Repair stopped with
RSZ-3009 whenever a hold miss ended on a lockup latch held against sizing;
``lockups.tcl`` now frees the latches around each repair and sets them back
to DLLx1. And a second run of the clock tree stage reordered the order file
that the first run had written, which cut 11 of the 12 chains off
``u_slice3`` (``make check-scan-chains`` on that tree: 475 of 5,711 flops in
chains); the reorder now walks the chains in the database.

.. list-table:: After the tree and after global route
   :header-rows: 1

   * - figure
     - top_ingress
     - this run
   * - setup, func, SS, after the tree
     - -56.2 ps
     - -65.1 ps (TNS -4.84 ns)
   * - hold, func, FF, after the tree
     - -62.5 ps
     - -65.6 ps
   * - shift hold after the tree, links between groups
     - not repaired
     - FF -122.9 to +20.6 ps (150 buffers), SS -68.2 to +21.5 ps (42)
   * - setup, func, SS, global route
     - not repaired
     - -50.6 ps (TNS -2.03 ns), on clock gate enables of ingress 2
   * - hold, func, FF, global route
     - not repaired
     - -81.6 ps, on input port paths (ingress entries, u_stage, u_cmd)
   * - global route overflow
     - 0
     - 0
   * - top hold buffers, share of top cell area (tree)
     - 5,249, 10.58% (routed)
     - 3,239, 6.75%
   * - top SLVT share of cells (tree)
     - 18.9%
     - 19.8%
   * - scan chains (tree)
     - pass, 10 of 12 lockups DLLx2 or DLLx3
     - pass, 12 DLLx1, longest 2,288, spread 0.22%
   * - shift gap u_slice3 to top, FF (tree estimates)
     - 330.8 ps
     - 375.9 ps (SS 745.5 ps)

The hold misses left at global route are the input port paths that the
known limits describe: hold repair stops there because setup on the same
paths would break. Setup misses are on the clock gate enables of ingress 2.

Global route took 661 s with repair. Detailed routing took 1 h 28 min at
14 threads (27.1 GB): 13,475 violations after the first pass, 380 after the
fourth, 89 after the fifth and 24 at the end, all Lef58EolKeepOut on M4
where the top's scan chain nets meet the slices' ``scan_out`` pins. Run
top_ingress took about 5 h. The final stage took 216 s.

Sign-off
--------

``signoff run signoff/igloo_tbm.toml --record -j 10`` gave SIGNOFF FAIL with
19 passed (excerpt in runs/top_shifthold_signoff.txt). Structure and
crossings passed except for their stale pending rows, once one crossing
from a ring flop into ``scan_lockup_4`` had an entry. Record failed only
on its stale row and wrote the top's row to runs/signoff.csv.

.. list-table:: Sign-off against run top_ingress
   :header-rows: 1

   * - item
     - top_ingress
     - this run
   * - setup, func, SS
     - -110.0 ps, 654 end points
     - -71.2 ps, 247 end points (-6.44 ns)
   * - hold, func, FF
     - -63.2 ps
     - -67.4 ps, 976 end points, mostly input port paths
   * - hold, shift, SS
     - -146.1 ps
     - -58.4 ps, 83 end points
   * - slew
     - 1.783 ns on the scan_en tree, 277 pins
     - 0.378 ns on u_cmd, 8 pins
   * - routing
     - 16 markers
     - 24 markers
   * - drc, M4.W.3
     - 843 markers
     - 1,030 markers
   * - grid
     - pass
     - 16 supply pins of the trim buffers on no net
   * - ir
     - feed points on no wire
     - stopped on the trim buffers; probe 5.87% VDD, 7.05% VSS
   * - port register skew, func SS
     - 59.7 ps
     - 103.8 ps

The eight trim buffers were held against repair before ``global_connect``,
which skips held cells, so their supply pins stayed on no net. The grid
check failed on them and IR stopped. ``after_cts.tcl`` now holds them after
``global_connect``; the top has not been rebuilt with that. As a probe, a
copy of ``6_final.odb`` with those pins connected was judged with
``-D layout=build/trial/ir_probe --only power,ir,grid``. Grid passed and IR
computed for the first time: 5.87% on VDD and 7.05% on VSS at workload
power (417.1 mW; limit 1.8%), worst in the middle of ``u_slice1`` and
``u_slice2``. The slice alone drops 0.509%, so the top's M7 straps at
10 um and the vias onto the slices' M6 straps carry too little. The
feed points now lie on the straps. The shift variant of the same probe
gave 5.81% and 6.93%, hardly less, which suggests that the slices count
with their functional power there too; that was not checked.

The 12 lockup latches on ``scan_out`` are still 2.08 ns off the mean at SS
(0.70 ns at FF), now on the free-running core clock. The check takes a
latch at its opening edge, the falling one. The falling edge of the shift
clock runs through the 88 ``HB4xp67`` cells of the delay line more slowly
than the rising one (44 ps against about 37 ps a cell at FF), so at SS the
top's shift clock is low for only about 0.4 ns of the 5 ns period. That
narrow low phase is a design problem of the delay line, not only of the
check.

With the 10.4 ns strobe, the 12-chain shift simulation of this run's final
netlists passed at SS and at FF (2,596 cycles, scan_out 9.560 and 5.952 ns
after its edge). The simulation gives the delay line its corner's delay
but no delay to the trim buffers, so it shows the same 9.560 ns as before.

Own checks on the routed and extracted top with slice 6_final
(``make -k checks``): cell shares pass (top hold buffers 6.96%, SLVT
21.9%), scan chains pass. Flat timing fails: func SS setup -77.5 ps, func
FF hold -72.3 ps, shift SS hold -58.4 ps. Shift windows fail at FF: the
gap from ``u_slice3`` to the top is 271.2 ps (375.9 ps on the tree's
estimates), since the top's first register arrives 127 ps earlier after
routing; SS gives 559.0 ps. Port registers fail: the slices' boundary
registers sit +57.1 to +85.1 ps from the top's at SS.

The 1,030 M4.W.3 markers were placed against the slice's floorplan after
the run: all lie over the eight bank macros inside ``u_slice0``'s outline
(die x 29.6 to 78 um, y 86.4 to 153 um, on the windows that the deck
sampled), where the bank macros have no layout of their own. The slice's
own DRC check passes. The shapes behind the markers were not identified.

The picture shows the routed top.

.. image:: img/top_shifthold_final.png
