Top level, third build: new power grid, routed slice_final views
=================================================================

Commits 86b2dd1 to d1e8d3a. The top was rebuilt from the floorplan with
``make top-final`` on the views of run slice_final, with the grid of the
grid trials (runs/top_grid_trials.rst), 24 shift trim buffers and the
lockups freed for the clock outlier move. Its first sign-off found the
merged GDS wrong (a via cell name shared by the top's and the slice's
grid), so the final stage ran again with the slice's GDS copied under
renamed via cells, and sign-off ran again:
``signoff run signoff/igloo_tbm.toml --out build/signoff/igloo_tbm -j 8 --record``
and ``-D power=shift --only power,ir``. ``make -k checks`` ran on the same
files.

.. image:: img/top_grid_final.png
   :width: 80%

.. list-table::
   :header-rows: 1

   * - figure
     - top_shifthold
     - this run
   * - setup, func, SS, after the tree (repaired)
     - -65.1 ps
     - -90.7 ps (TNS -7.81 ns)
   * - setup / hold at global route
     - -50.6 / -81.6 ps
     - -53.9 / -92.2 ps, no overflow
   * - detailed route
     - 1 h 28 min, 27 GB, 24 violations
     - 1 h 59 min, peak 46.4 GiB, 18 violations (M4 end of line at the slices' scan_out pins)
   * - sign-off setup, func SS
     - -71.2 ps
     - -92.5 ps (769 end points)
   * - sign-off hold, func FF / shift FF
     - -67.4 / -30.7 ps
     - -87.4 / -59.1 ps
   * - static IR, func (VDD / VSS)
     - not computed (probe 5.87% / 7.05%)
     - 1.18% / 1.79% (limit 1.8%), 418.6 mW
   * - static IR, shift variant
     - not computed
     - 1.18% / 1.77%
   * - port register skew, func SS
     - 103.8 ps
     - 64.5 ps (2 of 2,455 over 45.45)
   * - shift gap u_slice3 to top, FF (own check, extracted)
     - 271.2 ps (miss)
     - 384.9 ps (pass; SS 786.6 ps)
   * - top hold buffers, SLVT share
     - 6.96%, 21.9%
     - 6.73%, 21.7%
   * - top cells, cell area
     - see its record
     - 30,127, 5,000.3 um2

Sign-off verdict: **SIGNOFF OPEN igloo_tbm: 24 passed**; open routing,
drc, slack, clocks, electrical, each under its pending row; LVS,
crossings, grid, IR and levels pass. An excerpt is in
runs/top_grid_signoff.txt.

Own checks: cell shares, scan chains and shift windows pass; flat timing
(func SS setup -109.3 ps, FF hold -54.1 ps) and port registers (+36.0 to
+63.6 ps at SS) fail. Shift simulation on these netlists (before the
final stage was run again, which only rewrote the GDS from the same
routed database): all 12 chains pass at FF and SS with the 10.4 ns strobe;
the bad inputs of every own check failed as they should.

Found in this run:

- The new grid breaks M7.W.2 (at most 0.64 um of M7): the top's M7 straps
  are 1.0 um and the slices' M7 pairs 0.8 um (351 markers on sampled
  windows, with 23 V7.AUX.1). pdngen accepted the widths. The next grid
  has to stay at 0.64 um on M7 and find the lost IR margin elsewhere.
- VSS IR is 1.79% against 1.8%, with no margin.
- Detailed routing peaked at 46.4 GiB at 14 threads on a 47 GiB machine;
  the next run needs fewer routing threads or less memory.
- Setup and hold at the input ports are worse than in run top_shifthold.
