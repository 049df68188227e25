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

On these global routes (placement estimates at the top, the routed slice)
the new own checks already found the two misses below, which the layout
cannot close, and the strobe of the constraints was set in the middle of the
scan_out gap there, at 12.03 ns (10.82 to 12.41 ns at SS, 6.52 to 7.28 ns at
FF).

Detailed routing left no violation after 4 h 18 min at 8 threads (the
stubborn tiles passes went from 51 to 3 violations and then to 0), with a
peak of 48.8 GB resident on the machine's 47 GiB and its 16 GiB swap file.

.. image:: img/top_shortresets_final.png

Own checks and simulations on the routed chip (both levels extracted):

.. list-table::
   :header-rows: 1

   * - check
     - run top_slewchains
     - this run
   * - flat timing, func SS setup and hold
     - -72.1 ps, -67.0 ps
     - -78.5 ps, -68.6 ps
   * - flat timing, func FF hold
     - -60.0 ps
     - -44.1 ps
   * - flat timing, end points behind the slices' ``scan_out``
     - 3 of 51 repeater outputs
     - 48, every one an ``SI`` pin with ``SE`` at 0
   * - scan_out window
     - not checked
     - 10.60 to 12.19 ns at SS, 6.37 to 7.13 ns at FF; a strobe would need
       to come after 12.34 ns and before 11.36 ns (miss); 12.03 ns misses by
       0.31 ns at SS and 0.67 ns at FF
   * - shift windows, folded, smallest gap
     - not checked folded (383.9 ps at FF between neighbours)
     - FF 441 ps; SS -509 ps, ``u_slice2`` and the top (miss)
   * - port registers, slices at SS
     - -54.1, -54.7, -43.3, -50.6 ps
     - -57.9, -71.8, -97.0, -4.8 ps (miss)
   * - cell shares: SLVT, hold buffers of the top
     - 26.9%, 9.49%
     - 22.4%, 7.06% (pass)
   * - scan chains
     - pass
     - pass
   * - shift simulation, SDF delays, 12.03 ns strobe
     - (no clock delays, 10.4 ns strobe) pass
     - SS pass, ``scan_out`` 11.55 to 11.73 ns; FF every chain one bit
       early, 6.81 to 6.91 ns (miss)
   * - reset simulation, crossing probe, their bad inputs
     - reset simulation pass
     - all pass

The shift simulation's bad inputs at FF could not fail as one chain alone,
since every chain misses there at this strobe. At SS they fail as intended
(the wrong-phase lockup on chain 3, the swapped scan inputs on chain 5).

Sign-off of the top (``signoff run signoff/igloo_tbm.toml --record``):
SIGNOFF FAIL, 23 passed. DRC, LVS, IR (1.778%), power (415.1 mW),
equivalence, gate simulation, levels and clock slew (43.5 ps at TT) pass.

- crossings failed only on its pending row: no segment ends on a ring flop
  any more, and the row is removed.
- sdc: ``scan_in`` read -6.68 to -5.68 ns and ``scan_out`` 1.65 ns against
  the mean clock arrival. The cause given here at first, the locked limits,
  was wrong: the top's own sign-off configuration still held the scan ports'
  earlier budgets, which the shift constraints of this run no longer used.
  Run top_sdcpin states them as the specification gives them and finds that
  the command counts both ports from the top's group clock (a ``tool:``
  pending row).
- drc: one V4.S.1-2-3 marker at (427.04, 125.48), not traced.
- slack: setup -78.5 ps at SS (``g_ingress[1]`` read pointer into the
  distributor), hold -6.6 / -19.4 / -25.5 ps in func at SS / TT / FF
  (``axi_wready`` to ``u_stage/w_data``), shift hold -63.2 ps at SS, and
  ``scan_out`` against the strobe (-306.3 ps setup at SS, -665.7 ps hold at
  FF).
- clocks: port register skew 49.2 ps at SS (at most 45.45).
- electrical: one pin at 0.3202 ns (at most 0.32).

Not done in this run: the ECO stages (off), and a second sign-off of the top
after the removal of the crossings row.
