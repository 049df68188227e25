Top level, trial to global route: core clock root delay (not adopted)
=====================================================================

Run top_holdchains with one change (kept on a side branch, not in the
flow): five ``BUFx2`` between the core clock mux and its ``BUFx24``
driver, in ``flow/igloo_tbm/after_cts.tcl``, which delay every top
register alike. ``u_slice3``'s chain had come out empty in run
top_holdchains and its pin 75.4 ps (SS) and 67.3 ps (FF) short of its
allowance: the slice chains can only delay a slice, so the top's registers
must come later for the slices to lead them by their insertion delay.

``make top-grt`` from run top_holdchains' placement (kept). Figures from
the flow's logs and from a timing session on each run's global routes
(global-route estimates, the flow's constraints read after them).

.. list-table::
   :header-rows: 1

   * - figure
     - top_holdchains
     - this run
   * - slice chains before global routing (buffers)
     - 9, 6, 0, 0
     - 17, 15, 12, 10
   * - slice offsets less insertion before global routing, SS
       (targets: the allowances 148.5, 154.7, 169.9, 198.5 ps)
     - +131.2, +147.7, +177.4, +123.1 ps
     - +152.7, +143.7, +177.6, +191.6 ps
   * - the same at FF (targets 95.7, 99.2, 106.7, 124.4 ps)
     - (not recorded)
     - +113.1, +97.6, +115.9, +120.5 ps
   * - top register mean arrival on the global routes, SS / FF
     - 970.8 / 620.9 ps
     - 1061.5 / 670.2 ps
   * - setup / hold after the tree (repaired)
     - -14.4 / -42.0 ps
     - -24.1 / -53.1 ps
   * - setup / hold at global route (after repair and hold chains)
     - -52.7 / -50.9 ps
     - -104.4 / -79.7 ps (TNS -0.41 ns), no overflow
   * - hold chains
     - 1,465 buffers on 372 of 1,383 short end points
     - 1,385 buffers on 336 of 1,713

Every slice now came within 11 ps of its allowance at SS and 18 ps at FF
before global routing, where ``u_slice3`` had been 75 ps short. But the
worst setup and hold slack at global route were worse, so the change is
not in the flow.

The worst setup path is the same in both runs: a ``u_cmd`` control
register into ``u_slice2/ctl_data``, through an ``INVx6`` that drives
68 fF of wire alone (1,418 ps of slew and 473 ps of wire delay at SS in
run top_holdchains, 1,379 and 460 ps here). The root delay moves the
launching register 95 ps later and ``u_slice2``'s pin only 36 ps, so that
path lost 52 ps: bringing the slices into line with the top costs the
top-to-slice paths what it gives the slice-to-top paths. The long
unbuffered net is the cause to mend first. Repair left it standing because
nothing limits its slew: the slice's abstract Liberty gives its input pins
no slew limit and the top's constraints set none. With a design-wide
limit of 320 ps, a timing session on run top_holdchains' global routes
found 236 pins over it, 234 of them slice inputs (run top_slewlimit tries
that limit). The hold misses are the AXI read data inputs
(``u_stage/r_seen_data``, -70.2 ps here against -45.8 ps on the W skid
inputs in run top_holdchains); why they grew was not traced.
