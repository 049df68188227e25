Top level, fifth build: W registers on enables
==============================================

Commit 5a262fa, with ``make top-grt`` from synthesis on the views of run
slice_vias. Run top_chains was stopped in its second pass of detailed
routing (21,072 violations after the first, 30.8 GB at 10 threads), since
its RTL was about to change and it could not finish within the session.
This build differs from it only in the W output and skid registers of
``tbm_stage``, which now load through enables instead of clock gates
(runs/rtl_freeze.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - top_chains
     - this run
   * - setup after the tree, func SS (repaired)
     - -103.3 ps (TNS -12.54 ns)
     - -104.1 ps (TNS -5.85 ns)
   * - hold after the tree
     - -61.7 ps
     - -64.5 ps
   * - slice chains before global routing (buffers)
     - 10, 8, 10, 11
     - 11, 9, 11, 11
   * - setup / hold at global route (after repair)
     - -104.6 / -110.9 ps (TNS -3.95 ns)
     - -85.4 / -90.1 ps (TNS -12.96 ns), no overflow left

The worst setup paths on these global routes, timed on placement estimates
in a session of their own, are now the quad ports' valid inputs to the
enables of the ingress entry clock gates (``g_ingress[2]``, ``g_ingress[3]``),
-46.7 ps: the gate copies' clock pins arrive at 744.5 ps against a mean of
1,002.9 ps that the 410 ps input budget counts from. It is the same cause as
the W gates': the tree builder puts the gates on its macro tree, ahead of
the register tree, which carries about ten delay buffers at its root. A
flow fix that brings the gates' clock pins near the registers' mean would
serve every gate; it has not been tried.

Routed and signed off
---------------------

``make top-final`` then continued from these global routes. Detailed routing
took 1 h 45 min at 10 threads (peak 35.7 GB) and ended after its 60th
iteration with 14 ``Lef58EolKeepOut`` markers on M4, all where the top's
scan nets meet the slices' ``scan_out`` pins.

.. image:: img/top_wenable_final.png

``signoff run signoff/igloo_tbm.toml -j 8 --record``: **SIGNOFF FAIL**, 22
passed; failed: crossings, levels; open: routing, drc, slack, clocks,
electrical.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func SS
     - -134.6 ps, 546 end points, -13.59 ns in all; worst ``u_slice3/ld_ready``
       to the enable of a ``u_stage/u_ld_gate`` copy
   * - hold, func SS / TT / FF
     - -65.5 / -58.8 / -69.0 ps (842 end points at FF), ``axi_rdata`` to
       ``u_stage/r_seen_data``
   * - hold, shift SS / TT / FF
     - -77.1 / -34.1 / -45.6 ps; at SS ``u_core_regs/core_read_data`` to
       ``u_ring_head/answer``
   * - port register skew, func SS / TT / FF
     - 60.4 / 50.1 / 53.9 ps (at most 45.45; 66 of 2,583 over at SS)
   * - clock slew, TT
     - 84.0 ps at ``scan_lockup_7/CLK`` (at most 60)
   * - data slew, SS
     - 8 pins over, worst ``u_cmd/_477_/Y`` 0.371 ns (at most 0.32)
   * - routing
     - 14 ``Lef58EolKeepOut`` on M4 at the slices' ``scan_out`` pins
   * - drc (212 of 1,058 windows)
     - 16 V7.AUX.1; no M4.W.3 and no M7.W.2 markers are left, so the slice's
       trimmed pads (run slice_vias) and the narrowed M7 straps cleared them
   * - IR, func
     - VDD 1.165%, VSS 1.773% (12.4 mV, at most 1.8%), passes; in the shift
       variant (``-D power=shift --only power,ir``, 377.1 mW) 1.164% and
       1.745%
   * - power, func
     - 419.4 mW, passes
   * - crossings
     - the entry for ``u_ring_head.write_data[5]`` to ``scan_lockup_4``
       matches nothing: in this build segment 4 does not end on that ring
       flop
   * - levels
     - the slice's report predates the change of ``rtl/tbm_stage.sv`` (a
       top module), so the slice is signed off again

bench, coverage, mutants, gatesim, lvs, equiv, power and IR pass.

Own checks on the routed top (``make -k checks``, with the slice's 6_final)
---------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS / FF
     - FAIL: setup -155.0 ps at SS (TNS -37.74 ns); hold -16.1 ps at SS,
       -47.8 ps at FF (TNS -2.83 ns); setup at FF +93.6 ps
   * - flat timing, shift SS / FF
     - FAIL: hold -77.1 ps at SS, -38.2 ps at FF; setup met
   * - port registers, func
     - FAIL at SS: the slices' port registers +47.4 to +75.7 ps after the
       top's next to them (at most 30); at FF +6.0 to +28.1 ps (pass). The
       chains were sized before global routing for an offset 84 ps above the
       insertion delay at SS, and the offset fell by about 133 ps at SS and
       80 to 100 ps at FF from those estimates to extraction.
   * - port registers, shift
     - FAIL: ``scan_in[10]``'s first flop in ``u_slice0`` +33.5 ps at SS,
       +36.2 ps at FF from its group's mean
   * - shift windows
     - PASS: gaps at FF 688.3, 580.4, 406.1 and 445.2 ps (u_slice3 to the
       top), at SS at least 952.6 ps
   * - cell shares
     - PASS: top 30,596 cells, 10.1% utilization, SLVT 22.8%, hold buffers
       6.65% of cell area; chip SLVT 24.7%, hold buffers 7.31%
   * - scan chains
     - PASS

Shift simulation of all 12 chains on the final netlists (``make shift-sim``,
10.4 ns strobe): all 12 pass at SS and at FF. ``scan_out`` changes 10.008 ns
after its ``test_clk`` edge at SS and 5.976 ns at FF, so the strobe sits
0.39 ns after the latest change. The simulation gives the clock trees no
delay (doc/gate_simulation.rst).
