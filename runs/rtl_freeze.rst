RTL freeze
==========

The RTL is frozen as it stands in commit b363bb6, the last commit that
changed a file under rtl/. That change set the shift delay line's step
(``STEP_CELLS`` in ``tbm_clock_ctrl``) from 16 to 22 cells, after the top's
clock tree with the routed slice's views left too little room between the
shift windows of u_slice3 and the top at FF. The testbench passed on it
(17 of 17 bench items, through ``signoff run --only lock,design,bench``).

The SHA-256 of the RTL files taken in name order (``cat rtl/*.sv |
sha256sum``) begins 55b5d4ccd21e04a1.

From here on an RTL change needs a reason from a report, a review or a
failing test. Its commit names the reason, and this page lists it.

Open at the freeze, and possibly needing an RTL change later: the tester's
strobe window for ``scan_out`` at SS (see the gate-level simulation page)
and the hold budget of the top's input port registers (runs/top_final.rst).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - checks run on it
   * - Each cell of the shift delay line (``tbm_delay_cell``) is an
       ``HB4xp67`` followed by an ``INVx1``, and ``STEP_CELLS`` is 18 (it
       must be even, so every tap keeps the polarity of ``test_clk``).
     - Sign-off of run top_grid, clocks check: the 12 lockup latches on
       ``scan_out`` open 2.17 ns from their group's mean at SS (0.76 ns at
       FF), because the ``HB4xp67`` passes a falling edge about 20% slower
       than a rising one. Timed alone with the kit's Liberty, 88 of them
       bring the falling edge 2.03 ns after the rising one at SS. 18
       inverting cells pass either edge in 872 ps at FF, against 883 ps for
       22 buffer cells.
     - ``signoff run signoff/igloo_tbm.toml --only
       lock,design,bench,coverage,mutants``: 5 passed (17 of 17 bench items);
       the mutant that inverts one delay cell survived, as the earlier
       stuck-at mutant of that cell had, until the shift test gained a
       check on the readies in test mode, which catches it.

   * - The W output and skid data registers of ``tbm_stage`` load through
       enables, and their two clock gates (``u_w_out_gate``,
       ``u_w_skid_gate``) are gone.
     - Timing of run top_chains on its global routes (placement estimates,
       in a session of its own): ``axi_wready`` to the gates' enables,
       -82.0 ps at SS, the worst setup path. The gates' clock pins arrive
       about 234 ps ahead of the registers' mean, from which the input's
       500 ps budget counts.
     - ``signoff run --only lock,design,bench,coverage,mutants`` at both
       levels, 5 passed each: top 17 of 17 bench items, 100% of lines,
       99.7% of branches, 27 of 30 and 19 of 20 mutants caught; slice 15 of
       15, 100% and 100%, 28 of 30 and 19 of 20.

   * - The AXI valid and ready outputs and ``ring_out`` are gated by the
       reset synchronizer's two outputs and the domain's registered logic
       reset together, not by ``rst_async_n`` alone. ``tbm_core_regs`` keeps
       an unreset flag for a request whose data has been loaded, so a core
       reset during a ring access neither reloads ``core_read_data`` nor
       repeats a write to ``ERROR_CLEAR``.
     - Resets shorter than about two cycles let abandoned AXI bursts and the
       answer of a dropped ring request reach the ports, and a core reset
       during a ring read could change ``core_read_data`` while the ring head
       sampled it. The new bench cases failed on commit 37a4e2a (43 of 96, 76
       of 160 and 76 of 160) and the crossing probe 72 times.
     - ``signoff run --only lock,design,bench,coverage,mutants`` at the top:
       5 passed (17 of 17 bench items), 100% of lines, 99.7% of branches,
       28 of 30 and 19 of 20 mutants caught; ``make crossing-probe`` and
       ``crossing-probe-bad`` pass; CI, 9 passed.

After these changes the SHA-256 of the RTL files in name order begins
5d0e6edca4bf3588.
