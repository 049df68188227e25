Both levels rebuilt with the reset gates and the ring handshake kept across a core reset
=========================================================================================

Both levels were built from synthesis into an empty build folder at the
commits of the short-reset mends (RTL e19bd1c, shift constraints c51c17c),
at the flow's pinned 8 threads. Against run top_mends the top differs in its
RTL (the AXI and ring outputs gated by both reset synchronizer outputs and
the logic's registered reset, and an unreset flag in ``tbm_core_regs``), in
the shift constraints (``scan_in`` counted from the ``test_clk`` pin) and in
the slice's ``scan_in`` bound (400 ps early instead of 1000, for the built
step of 1,872 ps at SS).

The slice came out as in run slice_vias and signed off again: SIGNOFF PASS,
28 passed, setup +5.1 ps at SS, hold +7.8 ps at FF, IR 0.509%.

The top's global route, after the flow's two repair rounds and its hold
chains:

.. list-table::
   :header-rows: 1

   * - figure
     - run top_mends
     - this run
   * - setup, func SS
     - -23.2 ps (TNS -0.04 ns)
     - -0.9 ps (TNS -0.92 ps)
   * - hold, func FF
     - -22.1 ps
     - -26.3 ps
   * - hold chains
     - 1,753 buffers on 943 of 1,102 short end points
     - 289 buffers on 237 of 343 short end points
   * - overflow
     - none
     - none

The own checks were first run on these global routes (placement estimates
at the top, the routed slice), where they found two misses that the layout
cannot close:

- scan_out window: the bit changes 10.82 to 12.41 ns after its ``test_clk``
  edge at SS and 6.52 to 7.28 ns at FF, so a strobe would have to come
  after 12.56 ns and before 11.51 ns. The strobe of the constraints is set
  in the middle of that gap, at 12.03 ns.
- shift windows: at FF the smallest gap is 443 ps, at SS the folded
  windows of ``u_slice2`` and the top overlap by 685 ps.

The shift simulation with the SDF delays of flat timing, at the earlier
11.4 ns strobe, passed at FF (``scan_out`` 6.96 to 7.05 ns after its edge)
and read every bit one edge late at SS (11.78 to 11.94 ns).
