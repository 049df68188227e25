Verification
============

The block is verified at its ports by one self-checking testbench,
``igloo_tbm_tb``, against the reference model ``tbm_ref_pkg``. The model was
written from the interface specification before the RTL, and neither the
model nor the bench looks inside the design. The slice is verified where it
stands, as ``dut.u_slice0`` to ``dut.u_slice3`` of the same bench. Results are
seen through raw stores and resolves into an AXI4 memory model, through ring
answers, and through the protocol of every port.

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
       reset; reset in mid-burst with the memory reset alongside
   * - ring_reset
     - ring reset in mid-traffic, ``SCRATCH`` cleared, core traffic on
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

Figures at commit 5cce6fb: 16,000 samples a kcycle unblended, 8,000 blended
with two blend lanes (4,000 a lane), and 2,000 resolved pixels a kcycle.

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
     - 27 of 30
     - 19 of 20
     - 100%
     - 99.7%
   * - slice
     - 28 of 30
     - 19 of 20
     - 100%
     - 100%

These survivors were examined, and none can be seen at the ports in
function:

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

The sign-off runs simulate the slice's synthesized and final netlists
(gatesim, 24 of 24 items in run slice_route3). The four-state reset
simulation passes on the RTL, and the shift simulation passes through all
twelve chains on the top's netlist after its clock tree with the routed
slice's netlist, at FF with the 8.0 ns strobe and at SS only with a 10.0 ns
strobe. The gate-level simulation page gives the method, its limits and
the runs. Not run yet: the shift simulation on the top's final netlist,
which does not exist yet.
