Verification
============

The block is verified at its ports by one self-checking testbench,
``igloo_tbm_tb``, against the reference model ``tbm_ref_pkg``. The model was
written from the interface specification before the RTL, and neither the
model nor the bench looks inside the design (the crossing probe below
aside). The slice is verified where it stands, as ``dut.u_slice0`` to
``dut.u_slice3`` of the same bench. Results are seen through raw stores and
resolves into an AXI4 memory model, through ring answers, and through the
protocol of every port.

Runs
----

Each run is one entry of the bench's plusargs. Together they take about 4 s of
simulation.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - fill
     - four ports stream unblended, depth-tested quads to four slices;
       prints ``samples_per_kcycle``
   * - workload
     - the same with blended quads, the activity for power; prints
       ``blended_samples_per_kcycle`` and ``blend_lanes``
   * - resolve
     - one slice resolves while AXI takes every beat; prints
       ``resolve_pixels_per_kcycle``; blend rounding sweep
   * - same_sample
     - one sample hit at distances 1 to 9 with blend, masks, partial
       coverage, depth write and stencil ops; the pipeline model's cases P1
       to P4
   * - stencil
     - stencil state and clear color changed between quads of one slot
   * - core_reset
     - core reset between edges with every valid high, readies checked to
       fall at an edge, AXI outputs at once; first-cycle access after the
       reset; reset in mid-burst with the memory reset alongside; 96 short
       resets of 0.3 to 20 cycles at four offsets from an edge, with a raw
       store writing at half the W rate or a load reading; 160 ring reads of
       ``QUAD_COUNT`` and writes of ``ERROR_CLEAR`` across resets of 0.3 to
       6.5 cycles that fall 1.5 to 9 ns after the ring head raises its request
   * - ring_reset
     - ring reset in mid-traffic, ``SCRATCH`` cleared, core traffic on; 160
       short resets of 0.05 to 4 ring cycles that fall 2 to 6 ring cycles
       after the header of a ``QUAD_COUNT`` or ``SCRATCH`` read
   * - backpressure
     - random back-pressure on every AXI channel, resolve and load; several
       slices storing at once; store hand-over at every offset
   * - ordering
     - a memory that applies writes at delayed responses; the ordering
       model's cases O1 to O6; overlapping stores; quad and command in one
       cycle; error responses and ``ERROR_LOG``
   * - shift
     - 300 shift cycles at 5 ns with test mode on, then reset and a short
       functional check
   * - random, two seeds
     - mixed commands and quads on all slots with ring reads of the
       counters and ``STATUS``

Every run also checks the reset rules at the ports, for pulses of any width.
The readies must have fallen by the third ``core_clk`` edge after
``core_rst_n`` falls and stay low until the fourth edge after it rises. The
AXI valid and ready outputs must be 0 from the fall until the fifth edge
after the rise, and no AXI valid may rise again until a store or load has
been taken after the reset. The memory model checks that AW, W and AR keep
their valid and payload while stalled. ``ring_out`` must be 0x00 while no
request is outstanding, and an answer must not start before the third
``ring_clk`` edge after the edge that takes the request's last byte. A
short-reset case that fails prints its width, offset and traffic.

Figures at commit 5cce6fb: 16,000 samples a kcycle unblended, 8,000 blended
with two blend lanes (4,000 a lane), and 2,000 resolved pixels a kcycle.

Crossing probe
--------------

The ring head takes ``core_read_data`` of ``u_core_regs`` once its
synchronized acknowledge is high, so the core side must hold that data from
the acknowledge until the ring head drops its request. A zero-delay
simulation shows the ring head one whole value whenever the data changes, and
an answer that mixes the bits of two values cannot be seen at the ports. The
bench therefore holds a probe that reads ``u_core_regs`` and ``u_ring_head``
and fails when ``core_read_data`` changes in that window or when one ring
write clears ``ERROR_LOG`` twice. The sign-off bench must not look inside the
design, so the probe is built only with ``TBM_CROSSING_PROBE`` defined and is
not part of any sign-off run. ``make crossing-probe`` builds it with
Verilator and runs the ``core_reset`` cases, in CI and in ``make signoff``.
``make crossing-probe-bad`` forces the flag that marks an answered request to
0 (``tests/cases/crossing_probe_reload.sv``), and passes only if the probe
then fails on ``core_read_data``.

The run prints how many core resets fell between an acknowledge and the ring
head's sample of it (84 of the 160 ring accesses), and fails if none did. On
the RTL of commit 37a4e2a, where the core reset let ``u_core_regs`` load the
same request's data again, the probe failed 72 times on ``core_read_data``
and 53 times on a second clear. That run needs ``+error_limit=100000``,
because the short resets ahead of it fail on that RTL as well and the bench
stops at 20 errors by default. The probe passes from commit e19bd1c.

Mutants and coverage
--------------------

``signoff run --only bench,coverage,mutants`` draws 30 mutants over all
modules and 20 more in control logic at each level.

.. list-table::
   :header-rows: 1

   * - level
     - general draw
     - control draw
     - lines
     - branches
   * - top
     - 28 of 30
     - 19 of 20
     - 100%
     - 99.7%
   * - slice
     - 28 of 30
     - 19 of 20
     - 100%
     - 100%

The top's figures are those of the draw on the RTL with the short-reset
tests, whose survivors are the bank read enable, the load buffer address bit
and the write crossbar select below. These survivors were examined, and none
can be seen at the ports in function:

* a reset synchronizer stage stuck at 1, so the readies rise at the fourth
  edge after the reset instead of the fifth, which the interface allows;
* address bit 6 of a load buffer SRAM, which matters only while two slots
  hold load beats in the buffer at once, a window of one or two cycles that
  a directed test hit once without the other condition;
* an extra bank read enable, whose data is never used;
* a write crossbar select during loads, whose wrong write the pixel's next
  load beat always overwrites;
* two C5 write enables of the slice stuck on, which rewrite a value that is
  already stored;
* a raw-store read enable of bank 3, which reads the same row again with no
  write in between.

Gate-level and reset simulations
--------------------------------

The sign-off runs simulate each level's synthesized and final netlists
(gatesim). The four-state reset simulation runs on the RTL, and the shift
simulation runs all twelve chains on both levels' netlists with the delays
of flat timing at FF and SS. The gate-level simulation page gives the method,
its limits and the results.
