Top level, seventh build to global route: slice allowances, hold chains
=======================================================================

``make top-grt`` from run top_shallow's synthesis (kept), with the flow
changes that run called for:

- the slice clock chains sized before global routing with an allowance per
  slice, measured on run top_shallow's extraction (148.5, 154.7, 169.9 and
  198.5 ps at SS; 95.7, 99.2, 106.7 and 124.4 ps at FF);
- the clock gate copies as ``ICGx4`` (26 register clock pins of run
  top_shallow were over the clock slew limit behind ``ICGx3``);
- the grid's sliver V7 vias removed after the power grid
  (``flow/igloo_tbm/pdn_vias.tcl``: one via definition, 56 vias);
- hold chains of SLVT ``BUFx2`` after the global-route repair
  (``flow/igloo_tbm/hold_fix.tcl``), within 9.5% of hold buffers;
- detailed routing at 8 threads (not reached here).

.. image:: img/top_holdchains_grt.png

.. list-table::
   :header-rows: 1

   * - figure
     - top_shallow
     - this run
   * - balance target, SS / FF (second pass)
     - 847.6 / 563.9 ps
     - 844.0 / 563.1 ps
   * - setup / hold after the tree (repaired)
     - -14.3 / -36.3 ps
     - -14.4 / -42.0 ps
   * - slice chains before global routing (buffers)
     - 11, 9, 6, 4
     - 9, 6, 0, 0
   * - slice offsets less insertion before global routing, SS
       (targets: the allowances)
     - +90.4, +80.4, +93.8, +84.0 ps (target 84)
     - +131.2, +147.7, +177.4, +123.1 ps (targets 148.5, 154.7, 169.9,
       198.5)
   * - setup / hold at global route (after repair and hold chains)
     - -69.2 ps (TNS -4.00 ns) / -53.7 ps
     - -52.7 ps (TNS -0.44 ns) / -50.9 ps, no overflow
   * - hold chains
     - (none)
     - 1,465 buffers on 372 of 1,383 short end points; the budget ran out
       (hold buffers at 9.5% of cell area), and 1,319 end points lacked setup
       slack or budget for all they needed

``u_slice3``'s chain is empty and its clock pin still arrives 75.4 ps (SS)
and 67.3 ps (FF) later than its allowance asks: its clock mux (an
``AO22x2``) drives the long wire to the slice itself, 136.8 ps at SS in
run top_shallow's sign-off. A ``BUFx24`` beside each slice mux, as the
core mux has, is the likely cure; it has not been tried.

The hold chains did not move the worst hold slack much (-53.7 to -50.9 ps
against run top_shallow's global routes): the budget went to the worst end
points first, and the worst of them lack the setup slack for a full chain.
The hold-buffer budget of the specification (under 10% of cell area) does
not leave room for a chain on every short input path at the present clock
spread.

Detailed routing, the final stage and sign-off of this build have not run;
its global routes and every stage before them are in the build folder, and
``make top-final`` goes on from there.
