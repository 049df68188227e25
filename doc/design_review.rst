Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. Each row gives a case that
failed in the plan as it then stood, its severity, the fix that is now in the
specification (Igloo-TBM specification) or the interface specification
(Igloo-TBM interface), and the run or check that covers it. Rows DR1 to DR13
come from the review of the plan and rows SR1 to SR3 from a second review of
it. A cover marked "planned" is not built yet. The run records give the
results of the others.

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
       ``scan_in`` is timed against the clock of ``u_slice0`` and
       ``scan_out`` against the top's.
     - shift-mode timing, its clock and constraint checks
   * - DR3
     - Quads A, C and B enter in cycles 0, 1 and 2, with A and B on one
       sample. B merged at C3 before A's color was blended, and at B's C5 the
       loop register held C's color, so A's write was lost.
     - high
     - The forwarding table serves k = 2 from the C5 loop register into the
       C4 destination register.
     - same_sample run at every distance from 1 to 8 cycles, pipeline model
       (planned)
   * - DR4
     - A's write lands at edge 7 and B reads at edge k + 2, so B reads a
       stale word for k up to 5. A's entry left ``tbm_hazard`` after k = 3,
       so for k = 4 and 5 both the bank and the table were stale.
     - high
     - An entry stays until every quad that read the bank before its write
       landed has merged. The bank model returns the old word when a read
       and a write share an edge.
     - same_sample run, pipeline model (planned)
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
     - placed timing of the slice at SS with the loop's worst path in the run
       record (planned), exhaustive check of the blend arithmetic against the
       reference model (planned)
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
     - hold-buffer share script on the routed slice and top (planned)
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
     - The step is derived at FF from both groups' windows and insertion
       delays, about 470 ps, and the ring flops' shift clock is balanced to
       the top's core tree.
     - shift-window script on flat timing at SS and FF (planned)
   * - DR13
     - Two columns of four banks are 134.4 um tall, but the slice that 48%
       utilization gives is about 124 um tall. Stretched to 135 um at 1:1.5,
       it would need 0.176 um\ :sup:`2` a cell to stay at 48%.
     - medium
     - The banks stand in four columns of two, an even half and an odd half,
       each pair facing a channel.
     - floorplan check in CI (planned), utilization of the placed slice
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
       ``test_clk`` pin, inside the window common to FF and SS, about 8 ns
       after the edge.
     - scan_out window check on flat timing at FF and SS (planned)
