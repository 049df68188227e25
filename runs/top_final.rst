Top level, rebuilt on the routed slice's views (in progress)
============================================================

The top was built again from synthesis at 4 threads, first on interim slice
views and then on the views of the routed slice (slice_route3). The interim
views were Liberty of the placed slice timed with ideal clocks and an
assumed insertion of 200 ps at SS and 144 ps at FF, because the early views
that ``make slice-abstract-placed`` writes time the slice's unbuffered clock
net (3.2 pF on ``clk``, 3 ns clock-to-output at SS) and cannot serve the
top. They were not committed, and every interim figure that crosses a slice
edge rests on them.

What changed in the top's back end: ``test_mode`` and ``scan_en`` get buffer
trees before the clock tree (at most 12 pins and 60 um a leaf), the clock
gates move to the middle of their registers, a balance pass pads the early
branches of the core tree, the ring clock gets a chain that matches the
ring flops' insertion to the core flops', and the constraints are read again
only after every clock edit. M1 to M5 are blocked over the slices before
global routing, and M2, M4 and M6 are derated by 15%.

.. list-table::
   :header-rows: 1

   * - figure
     - interim views
     - routed slice views
   * - placement, setup at SS (ideal clocks)
     - -12.1 ps
     - -2.07 ps
   * - register clock arrivals after balancing, SS and FF
     - 871 to 934 ps, 521 to 590 ps
     - tree still building at the time of writing
   * - port registers from their mean, SS and FF
     - -29.6 to +14.9 ps, -14.0 to +41.8 ps (at most 30)
     - not measured
   * - slice ``clk`` lead less slice insertion, SS and FF
     - +22 to +28 ps, -16 to -21 ps
     - +22.0 to +24.0 ps, -16.6 to -23.8 ps (three of four slices logged)
   * - staging SRAMs ahead of their registers, SS and FF
     - 65.7 ps, 40.6 ps (40 wanted)
     - within -3.9 to +6.5 ps of the target
   * - hold repair
     - 5,520 hold buffers, hold -37.9 ps left
     - not run yet
   * - global route
     - 4 overflows (GRT-0116)
     - not run yet

The interim global route ran out of tracks in the 7.7 um strip between the
staging SRAM row and the slices' south edge, and on a ``test_mode`` leaf
group that spanned 170 um across ``u_slice1``. The 60 um leaf span and the
smaller derating answer those two causes, and have not been through a
global route yet.

Two misses have no fix yet. Every input port register misses hold at FF
by up to about 125 ps: its input delay counts from a reference register's
early clock arrival while the capture register carries the 5% OCV of its
whole clock path, with no reconvergence credit, so repair adds some 5,500
hold buffers. And the leaves next to the clock root are late at FF only,
by up to 41.8 ps against the 30 ps rule for port registers.

The shift delay line's step went from 16 to 20 and then 22 cells. On the
interim tree at 20 cells the closest shift windows were u_slice3 and the top,
371 ps apart at FF and 814 ps at SS. The routed slice's insertion (92 to
211 ps at FF) would bring that to about 304 ps, hence 22. The windows at 22
have not been measured on a tree yet.

Not done: detailed routing, GDS and the top's sign-off run. An early
sign-off run on the placed top passed lock, placement, constrained, sdc and
exceptions (SIGNOFF PARTIAL).

.. image:: img/top_place_final.png
   :width: 600
