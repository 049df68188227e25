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

Global route took 661 s with repair. Detailed routing started at 23:49
at 14 threads and had not finished when this record was written. The
picture shows the global-routed top.

.. image:: img/top_shifthold_grt.png
