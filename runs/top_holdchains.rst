Top level, seventh build: slice allowances, hold chains
=======================================================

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
- detailed routing at 8 threads (in the release run below).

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

Release run: detailed routing and sign-off
------------------------------------------

This build was then made again by ``make signoff SIGNOFF_RECORD=--record``
from a clean checkout of commit 0e04060 into an empty build folder, both
levels from synthesis. Its slice and its top through global routing came
out as above (top setup -52.75 ps and hold -50.91 ps at global route), and
the slice signed off again (SIGNOFF PASS, 27 passed). The first detailed
route of the top was stopped by the kernel at 46.0 GB, with 3 GB taken by
a trial in another build folder; ``make signoff`` was started again in the
same folder, kept every stage up to global routing by its stamps, and
finished. Detailed routing: no violation, 2 h 02 min at 8 threads, peak
47.5 GB.

.. image:: img/top_holdchains_final.png

.. list-table::
   :header-rows: 1

   * - check
     - top_shallow
     - this run
   * - sign-off
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF FAIL, 25 passed; drc failed only on its stale pending row
       (the deck found no marker: the 16 V7.AUX.1 markers are gone);
       slack, clocks and electrical open under their pending rows
   * - setup, func SS
     - -124.3 ps
     - -53.3 ps, ``quad0_data[151]`` into an ingress entry register;
       129 end points, -2.06 ns
   * - hold, func SS / TT / FF
     - -53.5 / - / -45.8 ps
     - -45.4 / -42.9 / -46.5 ps (``axi_rid[0]`` to ``u_stage/r_beat_slot[0]``
       at SS, ``axi_wready`` to ``u_stage/w_skid_data[85]`` at FF; 561
       end points at FF)
   * - hold, shift SS / FF
     - -69.4 / -26.2 ps
     - -25.0 / -24.9 ps
   * - port register skew, core_clk, SS / TT / FF
     - 86.3 / 66.5 / 55.2 ps
     - 63.0 / 52.9 / 48.5 ps (at most 45.45), ``g_ingress[3]`` entry
       registers early
   * - clock slew at TT
     - 66.7 ps, 26 pins
     - 74.1 ps at ``u_stage/g_res[3].low_stored[45]``, 9 pins over 60
   * - data slew at SS
     - 8 pins, worst 0.392 ns
     - 6 pins, worst ``u_cmd/_470_/Y`` 0.387 ns (at most 0.32)
   * - IR drop, func / shift
     - 1.771% / 1.744%
     - 1.777% (VSS, at most 1.8) / 1.749%
   * - power, func
     - 416.0 mW
     - 416.1 mW
   * - top cell area
     - 4,704.5 um2
     - 4,804.6 um2
   * - own check flat timing
     - FAIL: func SS setup -109.7 ps, FF hold -52.0 ps
     - FAIL: func SS setup -177.0 ps (into ``u_slice2/u_ctrl/command_data``,
       behind the unbuffered ``ctl_data`` wires), hold -56.3 ps; FF hold
       -44.5 ps; shift hold -25.0 ps SS, -22.7 ps FF
   * - own check port registers, func
     - FAIL: slices +58.1 to +114.5 ps at SS
     - FAIL: ``u_slice0`` to ``u_slice3`` -48.6, -53.3, -31.2, +41.6 ps at SS;
       -40.9, -31.7, +7.3, +59.8 ps at FF (at most 30)
   * - own check port registers, shift
     - FAIL: ``scan_in[10]`` +33.5 ps SS
     - FAIL: ``scan_in[10]``'s first flop +33.5 ps SS, +36.2 ps FF
   * - own checks shift windows, cell shares, scan chains
     - PASS
     - PASS (smallest gap at FF 429.4 ps; top hold buffers 9.50%, SLVT
       26.0%; chip hold buffers 7.85%)

Shift simulation of all 12 chains on the final netlists: all pass at SS and
FF, ``scan_out`` 10.008 ns (SS) and 5.976 ns (FF) after its edge.

The per-slice allowances overshot for ``u_slice0`` and ``u_slice1``, which
now lead the top's registers next to them by about 50 ps at SS, and
``u_slice3``, whose chain was empty, stays late. The allowance is a
difference between two runs' trees and does not carry: the chains have to
be sized on the routed top, which the ECO stage is meant to do. The flat
setup miss is the slice input slew that nothing limits (run
top_slewlimit); sign-off, which reads the slice's abstract, does not see
it.
