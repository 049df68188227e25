Top level, quad ingress buffers fenced under their pins
=======================================================

The top was built again in the build from its floorplan (``make top-route``;
4 threads through the clock tree, 8 from global routing on) after
``flow/igloo_tbm/post_floorplan.tcl`` gained one fenced region for each quad
ingress buffer. The slice is the layout of run slice_route3 with the
windowed LEF of run top_route. Flow files of commit a77f37b.

Why
---

The clock tree database of run top_route was read by a short script that
counts standard-cell area in 5 um bins and names the cells in the densest
ones. All four ingress buffers (3,595 cells) and 1,304 distributor cells
sat in one patch in the middle of the north strip: ingress 0, whose pins lie
at x 33 to 114 um, had its cells' mean at x 234 um. The placement was at
most 62% full in a bin; the clock tree stage then added 7,900 cells, among
them 4,792 hold buffers (489 um\ :sup:`2`), 2,080 of them in that patch, and
98 bins ended over 60% full, the worst at 95%. The specification puts every
port register at its edge, so each ingress buffer now has a band 12 um deep
under its own quad pins, ending 6 um short of the north edge.

.. image:: img/top_ingress_cts.png
   :alt: the top after its clock tree stage in run top_ingress, ingress buffers in bands under the quad pins

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_route
     - this run
   * - region members
     - outputs 4 x 254, west 2,006
     - and ingress 1,141 / 1,144 / 1,144 / 1,144
   * - placement, setup at SS (ideal clocks), HPWL after legalization
     - -2.07 ps, 481.1 mm
     - -23.3 ps (a staging SRAM path, whose lead only the tree gives), 487.0 mm
   * - 5 um bins over 60% full after the tree, fullest bin
     - 98, 95%
     - 33, 88% (the east end of ``u_slice0``'s output band)
   * - setup at SS after repair (placement parasitics), TNS
     - -70.8 ps, -11.83 ns
     - -56.2 ps, -5.78 ns
   * - hold at FF after repair
     - -57.4 ps
     - -62.5 ps
   * - hold buffers at the top
     - 4,792 (489 um\ :sup:`2`, 9.84%)
     - 5,249 (535.7 um\ :sup:`2`, 10.58%, over the 10% limit)
   * - clock balance targets, SS and FF
     - 954.6 ps, 641.9 ps
     - 958.4 ps, 640.8 ps (second pass 952.1, 634.4)
   * - slice ``clk`` chains, offset less insertion
     - -6.9 to +0.1 ps
     - -0.0 to +8.0 ps
   * - global route
     - no overflow, 617.5 mm, 10.48% of capacity
     - no overflow, 638.1 mm, 10.90%
   * - detailed route, first pass
     - 1 h 40 min, 15,920 violations
     - 1 h 30 min, 15,193 violations (M2 8,764)
   * - detailed route, second pass
     - stopped at 10%
     - 1 h 55 min, 3,594 violations
   * - stage times
     - place 821 s, tree 3,266 s, global route 710 s
     - floorplan 269 s, place 1,148 s, tree 4,023 s, global route 536 s

Own checks on this tree with the routed slice (``make checks
CHECK_TOP_STAGE=4_cts CHECK_SLICE_STAGE=6_final``): the renamed nets of the
hooks leave no load or driver without parasitics (only 1,455 drivers that
have no loads have none, which is reported). Flat timing fails: func SS
setup -96.2 ps (slice-to-slice scan paths from a lockup latch through two
hold buffers of the next slice into ``SI``, a half-cycle path in func that
``scan_en`` never selects), func SS hold -53.5 ps, func FF hold -76.1 ps,
shift SS hold -61.7 ps, shift FF hold -129.2 ps. Shift windows pass:
closest gap u_slice3 to top 330.8 ps at FF and 687.9 ps at SS. Port
registers fail: the slice boundary registers lie -31.4 to -34.3 ps from the
top's port registers (run top_route -43.9 to -66.4 ps), and the
``scan_in[10]`` flop +35.3 ps at FF. Scan chains pass (longest 2,288,
spread 0.22%). Cell shares fail on the top's hold buffers (10.58%).

Where the hold buffers go
-------------------------

A script followed each chain of hold buffers from its driver to its loads.
About 2,900 of the 5,249 sit on scan connections, one a chain, from a
flop's output to the next flop's ``SI`` in the same unit (1,611 in the
ingress buffers, 781 in ``u_stage``, 213 in the distributor); most of the
rest are on the input ports. The chains are stitched by placement alone,
so neighbours in a chain often hang on different clock gate copies and
leaves, and the OCV of their separate branches has to be paid in delay.
Ordering each chain by clock gate, then by place, is the next change.

Detailed routing
----------------

The fences did not shorten the router's first pass (1 h 30 min against
1 h 40 min) nor clear its M2 violations. The 10% steps of the pass came at
a similar pace to run top_route in every column of the die. The global
route guides were then counted at vertical cuts: at x = 260 um about 1,300
horizontal guides cross the 40 um north strip (629 on M2, 414 on M4, 280
on M6), the distributor's crossbar, against 410 on M2 in the south
strip at x = 300 um. A trial that derated M2 by half over the north
strip only (``set_global_routing_region_adjustment``) left 13 overflows
after 30 extra iterations (674.6 mm), so it was not kept. The second pass
took 1 h 55 min and left 3,594 violations; the third ran far faster (30% in
under 8 minutes, 3,238 counted), but the run ends with the session, before
the router, fill and layout stages finish. The run has no routed database,
GDS or sign-off.

Detailed route at 12 threads
----------------------------

The next session routed the same global route again (``make top-final``,
the flow files of this run with routing pinned at 12 threads, commit
d427108). The pass counts repeat the 8-thread run exactly, and the passes
after the second converge:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - 0
     - 1 h 11 min
     - 15,193
   * - 1
     - 1 h 36 min
     - 3,594
   * - 2
     - 34 min
     - 2,747
   * - 3
     - 20 min
     - 300
   * - 4
     - 10 min
     - 74
   * - 5 to 8 (guide tiles)
     - 6, 2, 2 and 2 min
     - 37, 34, 33, 33
   * - 9 to 15 (stubborn tiles)
     - about 20 min together
     - 16 after pass 15

The router peaked at 25.9 GB. It ended after its 64th pass with 16
violations, all ``Lef58EolKeepOut`` on M4 at the edges of the slices where
the top's scan chain nets meet the slices' pins (``u_slice0`` at x = 118.3
um, and the same spots of the other three). Antenna repair found no
violation.

Layout and sign-off
-------------------

The flow's final report then stopped on PSM-0021: the platform gives M8
and M9 no resistance, and the top's grid reaches M9. The final stage now
reads ``flow/igloo_tbm/final.mk``, which adds a hook giving them the
extraction rules' values, so that the routed database stands; the final
stage of this run ran with the flow files of commit d427108 and that hook
(commit 0017724). The flow's own drop analysis then read 0.74% on VDD.

.. image:: img/top_ingress_final.png
   :alt: the routed top of run top_ingress, cells by unit

The first sign-off run of the top (``signoff run signoff/igloo_tbm.toml``,
func and shift, at 8 threads) read the routed layout with the slice of
run slice_route3; it took 79 min and ended in SIGNOFF FAIL with 20
checks passed (runs/top_ingress_signoff.txt holds the excerpt). Passed:
lock, size, placement, design, equiv (scan_en
and test_mode at 0), parasitics, corners, grid, bench (17), coverage,
macros, power, gatesim (24), lvs (metal traced to pins; the kit has no
deck), rtl, mutants, exceptions, constrained, sdc, goals. Open: levels (the
slice's own open items). Failed:

* structure: the 12 lockup latches, 32 constant outputs (``axi_araddr``
  low bits and others) and 121 unread inputs (``axi_bresp[0]``, parts of
  ``cmd_data`` and others) are not listed under ``[[allow]]``.
* electrical: slew up to 1.783 ns at SS on the inputs of the ``scan_en``
  tree's third level (``scan_en_tree_3_7/A``; 277 pins over 0.32 ns at SS)
  and one ingress output at 23.74 fF (limit 23.04).
* slack: setup -110.0 ps at SS (ingress read pointer to the distributor's
  output register; 654 end points, -17.13 ns); hold -29.9 ps func SS,
  -63.2 ps func FF (``quad3_valid`` into ingress 3), -146.1 ps shift SS
  (``u_core_regs`` into ``u_ring_head`` SI).
* crossings: 55 crossings without a ``[[crossing]]`` entry (the reset
  inputs, the scan inputs, the ring and core register handshakes).
* routing: the 16 M4 end-of-line keep-out violations above.
* clocks: port register skew 59.7 ps at SS in func (``u_cmd`` payload
  registers, limit 45.45 ps) and 77.3 ps at FF (ingress 1); in shift the
  lockup latches that drive ``scan_out`` count as port registers and lie
  2.08 ns from their group's mean at SS; clock slew 227.0 ps at TT on two
  distributor pins.
* drc: 843 markers of M4.W.3 (an M4 width that is an even multiple of the
  minimum) from x = 29.6 um on the west side, on the 212 of 1,058 windows
  that the deck ran; not yet traced to their nets.
* record: an error; ``runs/signoff.csv`` has no row for the top, since the
  run was not made with ``--record``.
* ir: an error, not a drop: the feed points of the configuration
  (``M9`` at 25, 17 um for VDD and 50, 42 um for VSS) lie on no M9 wire
  of the top's grid.

The own checks on the routed top with the routed slice (``make -k checks
CHECK_TOP_STAGE=6_final CHECK_SLICE_STAGE=6_final``, extracted parasitics):
flat timing func SS setup -130.0 ps (TNS -71.19 ns), hold -32.4 ps; func FF
hold -47.4 ps; shift SS hold -146.1 ps, shift FF -59.8 ps; the 48 end
points behind the slices' ``scan_out`` are shown to be ``SI`` pins with
``SE`` at 0. Shift windows fail at FF: u_slice3 to the top 258.6 ps (at
least 300; 330.8 ps on the tree's estimates); SS passes (564.0 ps). Port
registers fail: the slice boundary registers lie +53.9 to +79.2 ps from
the top's port registers at SS and +34.4 ps and more at FF. Cell shares
fail on the top's hold buffers (5,249, 10.58%; the flow's repair after
global routing is skipped, so routing added none). Scan chains pass
(longest 2,288, spread 0.22%), with 10 of the top's 12 lockup latches
``DLLx2``.

The shift simulation on the final netlists of both levels (``make
shift-sim``, FF, 8.0 ns strobe) passed all 12 chains over 2,596 shift
cycles, with ``scan_out`` changing 5.952 ns after its ``test_clk`` edge.
At SS ``scan_out`` changes 9.560 ns after its edge, as on the tree of
run top_route, so the 8.0 ns strobe reads one bit late and all 12 chains
fail (latency one flop longer, about 150 wrong bits each). The shift
variant of sign-off (power and IR at shift activity) had not run when
this was written.

Setup is 74 ps worse on the extracted layout than on the tree's estimates;
the flow skips its repair after global routing to keep the run short.

Next
----

The north strip carries the crossbar on 40 um; the top is 2:1 by the
specification, so more room there means a taller die with wider side
bands, or moving the crossbar's long wires onto M6 over the slices, whose
bands for top buses carry only 10 to 20 guides at each cut. Scan order by
clock gate, to bring the top's hold buffers under 10%.
