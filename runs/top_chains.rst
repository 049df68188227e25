Top level, fourth build: slice clock chains, inverting delay line
=================================================================

Commits 0d6a578 to 73046d1. The top is being rebuilt from synthesis with
``make top-final`` on the views of run slice_vias, with three changes:

- The shift delay line's cells invert (an ``HB4xp67`` and an ``INVx1``),
  with 18 cells a step (runs/rtl_freeze.rst).
- Each slice's clock chain is sized against the top's registers next to
  that slice and the mean arrival at the slice's own port registers, which
  the slice's abstract now writes (226.0 ps at SS, 149.7 ps at FF), instead
  of the top's mean over all its registers and the middle of the Liberty's
  clock tree path arcs.
- The new top grid of commit 9542ca0 (M7 at most 0.64 um), and detailed
  routing at 10 threads.

Why the chains moved
--------------------

The flat port register check of run top_grid found the slices' port
registers 36 to 64 ps after the top's at SS. Timed again with the routed
database and SPEF of run top_grid, the slices' offsets from the top's
registers next to them were 167 to 194 ps at SS against 226.0 ps needed.
The same chains gave 225 to 242 ps on global routes, and 254 to 263 ps on
placement estimates after the tree (this run). Every estimate before
extraction times the top's clock nets slow: the mean arrival at the top's
registers was 1,049 ps at SS on global routes and 885 ps after extraction
in run top_grid. The chains are therefore sized after the tree, again
after repair, and once more before global routing for offsets 84 ps (SS)
and 75 ps (FF) above the slices' insertion delays. Those allowances are the
drift from the tree's estimates to global routes in this run (about 28 ps
and 29 ps) plus the drift from global routes to extraction in run top_grid
(56 ps and 46 ps on average over the four slices, 47 to 64 ps at SS). The
chains went from 12, 11, 12 and 13 buffers to 10, 8, 10 and 11.

Resizing the chains after global routing, with incremental routing, made
the next repair fail with ``EST-0104 inconsistent parasitics state``, twice
(once with placement estimates for the trial chains and once with a fixed
delay per buffer), so that step was taken out.

Progress
--------

.. list-table::
   :header-rows: 1

   * - figure
     - top_grid
     - this run
   * - setup after the tree, func SS (repaired)
     - -90.7 ps (TNS -7.81 ns)
     - -103.3 ps (TNS -12.54 ns)
   * - hold after the tree
     - see its record
     - -61.7 ps
   * - ring clock chain
     - 21 buffers
     - 28 buffers (core less ring -30.0 ps SS, +25.4 ps FF)
   * - setup / hold at global route (after repair)
     - -53.9 / -92.2 ps
     - -104.6 / -110.9 ps (TNS -3.95 ns), no overflow left
   * - shift simulation on the netlist after the tree, 10.4 ns strobe
     - not run on that stage
     - all 12 chains pass at SS and FF; ``scan_out`` changes 10.01 ns (SS)
       and 5.98 ns (FF) after its ``test_clk`` edge

Detailed routing (10 threads), the final stage and sign-off had not
finished when this record was written.

The worst paths on the globally routed database, timed on placement
estimates in a session of their own:

- Setup, SS: ``axi_wready`` to the enables of the W skid buffer's clock
  gates (``u_stage/u_w_skid_gate``), -82.0 ps. The input's 500 ps budget
  counts from the registers' mean arrival (1,118.7 ps), while the clock
  gates' own clock pins arrive at 884.9 ps, so the gate's setup check
  leaves the input about 80 ps of logic. Registering ``axi_wready`` before
  it gates a clock, or a later gate, would cure it; the RTL is frozen and
  neither has been tried.
  Traced on the same database, the gate copy's own registers clock at
  about 966 ps, 82 ps after the gate, while the registers on the separate
  port register tree (``top_clk_regs``, behind ten delay buffers that add
  about 230 ps at its root) clock at about 1,120 ps and pull the mean up.
  The two trees stand about 150 ps apart, so the gate's enable pays for
  that difference.
- Hold, FF: the quad ports' input registers in ``g_ingress[0]`` and
  ``g_ingress[1]``, -114.0 ps, whose clock arrives late against the mean
  that their input delays count from.
- Run top_grid's port register outlier ``u_cmd/cmd_ready`` hangs on a leaf
  buffer that CTS placed at x = 5.5 um, 17 to 20 um west of its sinks,
  next to a dummy load, behind a 115 um wire from the tree's centre.

Compared with run top_grid, the earlier slice clocks help the paths out of
the slices and cost the paths into them; which of those now limits the
slices' boundary was not looked at.
