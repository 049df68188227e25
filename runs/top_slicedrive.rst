Top level, trial to global route: slice clock mux drivers (reverted)
====================================================================

Run top_holdchains with one change in ``flow/igloo_tbm/after_cts.tcl``: a
``BUFx24`` beside each of the four slice clock muxes drives the mux's wire,
as the core and ring muxes have. ``u_mux_slice3`` had taken 136.8 ps at
151.7 ps of slew at SS in run top_shallow's sign-off, and ``u_slice3``'s
chain had come out empty and 75.4 ps short of its allowance in run
top_holdchains.

``make top-grt`` from that run's placement:

.. list-table::
   :header-rows: 1

   * - figure
     - top_holdchains
     - this run
   * - setup / hold after the tree (repaired)
     - -14.4 / -42.0 ps
     - -14.4 / -42.0 ps
   * - slice chains before global routing (buffers)
     - 9, 6, 0, 0
     - 8, 5, 3, 1
   * - ``u_slice3`` offset less its allowance before global routing, SS / FF
     - -75.4 / -67.3 ps
     - -58.5 / -45.9 ps
   * - setup / hold at global route
     - -52.7 ps (TNS -0.44 ns) / -50.9 ps
     - -122.2 ps (TNS -0.36 ns) / -71.0 ps, no overflow
   * - hold chains
     - 1,465 buffers on 372 of 1,383 short end points
     - 1,424 buffers on 421 of 1,403

``u_slice3``'s pin came 17 ps (SS) and 21 ps (FF) nearer its allowance, but
the worst setup and hold slack at global route were worse, and the change
was reverted. The paths behind the worse slack were not read. The build
folder then ran ``make top-grt`` again on the reverted flow.
