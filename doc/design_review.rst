Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. Each row gives a case that
failed in the plan as it then stood, its severity, the fix as it is built and
stated in the specification (Igloo-TBM specification) or the interface
specification (Igloo-TBM interface), or the miss and the reason that there is
no fix, and the run or check that covers it. Rows DR1 to DR13 come from the
review of the plan and rows SR1 to SR3 from a second review of it. Every
cover named here exists; where one that a row needs was not built, the row
says so. The run records give the results.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With ``scan_en`` free in ``shift``, every D pin was timed on the
       staggered clocks. A slice output captured by a top flop is launched up
       to four stagger steps before the top's edge. Its hold check fails by
       nearly that much, and padding it breaks the same path's 909 ps setup
       in ``func``.
     - high
     - ``test_mode`` and ``scan_en`` are held by case analysis, 1 in
       ``shift`` and 0 in ``func``, so only scan paths are timed in
       ``shift``. Capture with staggered clocks is not a timed mode.
     - shift-mode timing of both levels and flat
   * - DR2
     - ``scan_in`` is captured in ``u_slice0`` and ``scan_out`` launched by
       the top, both on ``test_clk`` with arrivals four steps apart. Port
       registers of one clock are held near its mean arrival, and one of the
       two ports always failed.
     - high
     - Each clock mux output carries a generated clock in ``shift``.
       ``scan_in`` and ``scan_out`` are timed from the ``test_clk`` pin,
       where the tester drives and strobes them (see SR3).
     - shift-mode timing, its clock and constraint checks
   * - DR3
     - Quads A, C and B enter in cycles 0, 1 and 2, with A and B on one
       sample. B merged at C3 before A's color was blended, and at B's C5 the
       loop register held C's color, so A's write was lost.
     - high
     - The forwarding table serves k = 2 from the C5 loop register into the
       C4 destination register.
     - same_sample run at every distance from 1 to 9 cycles; pipeline model
       (``make model``, outside CI), whose counterexample P2 in the model
       checking document is this case with the k = 2 path removed
   * - DR4
     - A's write lands at edge 7 and B reads at edge k + 2, so B reads a
       stale word for k up to 5. A's entry left ``tbm_hazard`` after k = 3,
       so for k = 4 and 5 both the bank and the table were stale.
     - high
     - An entry stays until every quad that read the bank before its write
       landed has merged. The bank model returns the old word when a read
       and a write share an edge.
     - same_sample run; pipeline model (``make model``, outside CI), whose
       counterexample P1 is this case with one key fewer kept after C5
   * - DR5
     - The quad's fields filled all 280 bits without the stencil function,
       operations and masks that D24S8 needs. With them a quad needed at least
       283 bits.
     - high
     - Stencil function, operations and masks are per-slot state, set by a
       tile command that is ordered against quads. The quad carries only the
       reference.
     - stencil run
   * - DR6
     - Because lane i always serves pixel i, a blended quad takes two cycles
       with two or three blend lanes, and fill drops to 8,000 samples a
       kcycle against a bar of 15,900.
     - high
     - ``BLEND_LANES`` is 4 or 2, and the two-lane stall is in the pipeline
       and its model. The bars are 15,900 a kcycle for unblended fill and
       3,975 a kcycle per blend lane for blended fill.
     - fill and workload runs
   * - DR7
     - The C5 chain of clock-to-Q, forwarding mux, 8x8 multiply, two adds for
       the divide by 255, source add and saturation came to about 1,050 ps at
       SS, 1,100 ps with OCV, against 882 ps.
     - high
     - C4 forms 255 minus the source alpha and the source term. C5 sums the
       partial products, the rounding constant and the source term in one
       tree with one carry-propagate add.
     - placed timing of the slice at SS with the C5 loop's worst path in
       run record slice_place; the resolve run's blend rounding sweep, which
       checks against the reference model every pair of destination and
       inverse source alpha whose rounded divide lies within 128 of a carry,
       in every lane and channel. No exhaustive check of the blend
       arithmetic is built.
   * - DR8
     - ``core_rst_n`` falls between edges E0 and E1, and ``quad0_ready``,
       a flop with a synchronous reset, stays 1 until E1, so a quad is taken
       at the edge where the logic behind the port enters reset.
     - high
     - The readies fall no later than the edge at which the logic behind
       them enters reset, and a transfer accepted before is discarded with
       the core state. The first fix gated every ready at once. SR2 replaced
       it for the quad and command readies, and it stands for AXI.
     - core_reset and ring_reset runs, with a reset between edges while every
       port is valid and an access in the first cycle after it ends
   * - DR9
     - A store's AW was accepted for 16 beats and 5 were sent when
       ``core_rst_n`` asserted. The master forgot the burst while the L2 still
       expected 11 beats, so the next store's data went to the old address.
     - high
     - ``core_rst_n`` is the reset of the AXI link, and the L2's port must be
       reset with it. A drain of open bursts was not taken, because the block
       shares no reset with the L2.
     - core_reset run, resetting the AXI model with the core in mid-burst,
       then storing and loading again
   * - DR10
     - Each of a slice's 1,152 bank inputs has a 50 ps hold requirement.
       About five buffers each take about 420 um\ :sup:`2`, and with the
       flops' own hold repair the slice passes 10% of its cell area.
     - high
     - The banks are clocked about 40 ps ahead of the registers that feed
       them, from their own leaf, and hold repair may use the kit's delay
       cells.
     - own check cell shares on the routed slice, top and chip (hold buffers
       7.47%, 7.06% and 7.40% of cell area in run top_shortresets)
   * - DR11
     - A 256x128 buffer of single-port SRAMs moves 128 bits a cycle, but a
       load at two samples a cycle needs a 128-bit write and a 128-bit read
       every cycle, so loads ran at half rate and one slice's resolve was held
       near 1,670 pixels a kcycle.
     - medium
     - Data passes straight through staging while the far side is ready, and
       the buffers take it only under back-pressure. Resolve data is packed
       to 128-bit beats.
     - resolve run, backpressure run with and without AXI back-pressure
   * - DR12
     - At FF a slice's latest flop arrives about 205 ps after its tap and the
       ring flops about 40 ps after theirs, and a 350 ps step left 185 ps
       between ``u_slice3`` and the top, short of 300 ps.
     - medium
     - The step is 18 inverting delay cells, 872 ps at FF and 1,872 ps at
       SS, and the ring flops' shift clock is balanced to the top's core
       tree. FF passes with 441 ps. SS is a listed miss: there ``u_slice2``
       and the top overlap by 509 ps (run top_shortresets), and the five
       windows are 4.09 ns wide together, which leaves too little of the
       5 ns period for five 300 ps gaps at any step of this delay line.
     - own check shift windows on flat timing of the routed chip at SS and
       FF
   * - DR13
     - Two columns of four banks are 134.4 um tall, but the slice that 48%
       utilization gives is about 124 um tall. Stretched to 135 um at 1:1.5,
       it would need 0.176 um\ :sup:`2` a cell to stay at 48%.
     - medium
     - The banks stand in four columns of two, an even half and an odd half,
       each pair facing a channel.
     - floorplan check in CI (four columns of two banks, utilization of the
       placed slice within 3 points of 48%)
   * - SR1
     - A store of slot 0 to address X is accepted, then a load of slot 1
       from X. The master sends the load's AR while the store's data is
       still going out, and the L2 returns the old data to the tile.
     - high
     - A load's first read request waits for the write responses of every
       store accepted before it.
     - ordering run, ordering model
   * - SR2
     - ``core_rst_n`` falls shortly before a ``core_clk`` edge, and the
       asynchronous gate pulls ``quad0_ready`` low inside the shader core's
       setup window. Part of the core's queue logic sees the transfer and
       part does not, and the core, which was not reset, is left with a
       corrupt queue.
     - high
     - ``quadN_ready`` and ``cmd_ready`` fall at a ``core_clk`` edge from
       flops. The AXI valid and ready outputs are still gated at once,
       because the L2's port is reset with the block.
     - core_reset run
   * - SR3
     - ``scan_out`` was timed against the top's delayed shift clock. A tester
       that strobes 5 ns after a ``test_clk`` edge reads the new bit on a
       fast part, where ``scan_out`` changes about 4.4 ns after the edge, and
       the previous bit on a slow part, where it changes about 6.3 ns after.
     - high
     - The tester strobes ``scan_out`` at a time measured from the
       ``test_clk`` pin, and the constraints place the strobe 12.03 ns after
       the edge. No strobe serves both corners, a listed miss: on the routed
       chip of run top_shortresets it would have to come after 12.34 ns at SS
       and before 11.36 ns at FF. The spread is mostly the delay line, about
       twice as slow at SS as at FF, and only a design change that launches
       ``scan_out`` from a clock near the pin, or a strobe for each corner,
       would close it; neither is built.
     - own check scan_out window on flat timing of the routed chip at SS and
       FF; the shift simulation with flat timing's delays
