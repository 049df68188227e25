Top level, rebuilt on the routed slice's views
==============================================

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
     - targets 1,055 ps and 665 ps (229 and 173 pad buffers), mean 1,037.5 ps and 616.0 ps
   * - port registers from their mean, SS and FF
     - -29.6 to +14.9 ps, -14.0 to +41.8 ps (at most 30)
     - not measured
   * - slice ``clk`` lead less slice insertion, SS and FF
     - +22 to +28 ps, -16 to -21 ps
     - +22.0 to +28.2 ps, -15.4 to -23.8 ps
   * - staging SRAMs ahead of their registers, SS and FF
     - 65.7 ps, 40.6 ps (40 wanted)
     - 72.4 ps, 39.0 ps
   * - timing after repair, setup SS and hold FF
     - setup -533.7 ps, hold -37.9 ps (5,520 hold buffers)
     - setup -101.4 ps (TNS -7.68 ns, clock gate enables in g_ingress), hold -51.4 ps (1 hold buffer; repair stopped, RSZ-0064)
   * - shift windows, closest gap at FF and SS
     - 371 ps and 814 ps (20 cells a step)
     - 279.2 ps and 675.5 ps, u_slice3 to top (22 cells a step), miss at FF
   * - global route
     - 4 overflows (GRT-0116)
     - stopped in pin access: DRT-0073, no access point for u_slice0/scan_in[2]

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
371 ps apart at FF and 814 ps at SS, and the routed slice's insertion (92 to
211 ps at FF) was expected to bring that to about 304 ps, hence 22. On the
real tree at 22 cells the gap is 279.2 ps at FF (``make top-shift-windows``
on 4_cts): each later group's window widens with the OCV of its longer
clock path (u_slice0 153.5 ps wide, the top 759.3 ps at FF), and the top's
balanced tree is deep (1,037.5 ps mean at SS), so a longer step buys less
than it did. Another cell or two, or a shallower top tree, is needed.

The hold repair after the tree inserted only one buffer and stopped with
-51.4 ps left, because setup already misses by 101.4 ps on the clock-gate
enables of g_ingress, whose gates were moved next to their registers and
now open earlier than the flops that drive their enables.

Global routing stopped in pin access on ``u_slice0/scan_in[2]``, an M4 pin
of the routed slice's LEF at the slice's west edge (DRT-0073). The pin lies
on the top's M4 track, and the obstructions of before_grt.tcl stop 0.5 um
inside the slice, so the cause is not found yet. The interim run, with the
placed slice's LEF, got through pin access.

Not done: global and detailed routing, GDS and the top's sign-off run. An
early sign-off run on the placed top passed lock, placement, constrained,
sdc and exceptions (SIGNOFF PARTIAL). One clock tree run on these views was
killed partway and was started again from placement's database.

.. image:: img/top_place_final.png
   :width: 600
