Top, trial: routing again the nets with a via beside a slice's own via
======================================================================

Trials on copies of the detailed routes of run top_shortresets
(``5_2_route_drt.odb``), at 8 threads. Trials 1, 2 and 4 ran in a work
folder of their own. Trial 3 ran through ``make top-final`` with the stage
wired into the top's ECO stage, on the build's copy ``5_2_route.odb``, and
was stopped before it wrote anything; the stage's stamp was put back. None
of them changed the build's layout, and the stage is not part of ``make``.

The DRC marker of run top_sdcpin is a top V4 24 nm from a slice's own V4 on
the same slice pin. The slice's abstract carries no cut layers, so the top's
router cannot see the slice's vias. ``flow/igloo_tbm/slice_pin_cuts.py``
lists the slice's V3, V4 and V5 shapes within 0.1 um of its pins from the
slice's GDS: 12,748 V3, 8,417 V4 and 6,356 V5 shapes near 1,131 pin shapes,
27,521 in all. ``flow/igloo_tbm/eco_vias.tcl`` decodes the wires of all
31,682 routed nets of the top, finds each cut closer to one of those than
the deck's spacing, removes those nets' wires, routes them again with
``global_route -start_incremental`` and ``-end_incremental`` and then
``detailed_route``. Its header says how to run it.

Detection took 12 to 17 s and found exactly the eight pairs that the probe
``scripts/probe_slice_cuts.py`` finds on the GDS (run top_sdcpin), all V4 at
24 nm, on the nets ``ctl_data[27]``, ``scan_chain[17]``, ``[29]``, ``[41]``,
``[54]``, ``slice_quad_data[137]``, ``[374]`` and ``[477]``.

Detailed routing of those eight nets did not work out:

.. list-table::
   :header-rows: 1

   * - trial
     - obstructions while routing
     - guides of the other nets
     - first pass of detailed routing
   * - 1
     - all 27,521 cuts, on the slice's master
     - kept
     - track assignment took up all nets (145,364 vertical wires); stopped
       at the start of the first pass
   * - 2
     - all 27,521 cuts, on the slice's master
     - cleared
     - tracks for the eight nets only (14 vertical wires); 3,640 violations
       at 40% and 5,405 at 50% (33 min); stopped
   * - 3
     - the slice's 20 cuts within 0.5 um of the eight conflicts, in the
       top, where no other net's cut lies within 34 nm
     - cleared
     - 2,638 violations at 20% (15 min) and 3,640 at 30%; stopped
   * - 4
     - as trial 3
     - kept
     - track assignment took up all nets again; 2,635 violations at 20%,
       5,402 at 50%, and at the end of the pass (62 min, peak 32.2 GB)
       9,800: metal spacing 8,480 on M1 and 1,307 on M2, cut spacing 8 on
       V4, and 5 on M4 (end of line, short, end-of-line keep-out); stopped
       at the start of the second pass

   * - 5
     - none
     - kept
     - no change at all, the routed database read back and routed for one
       pass: 9,787 violations at its end (62 min, peak 31.3 GB), metal
       spacing 8,480 on M1 and 1,307 on M2, the same counts as trial 4 at
       every tenth of the pass
   * - 6
     - none
     - kept
     - as trial 5, with the non-default rules of all 547 nets cleared
       first: no violation at any tenth of the pass nor at its end (40 min,
       peak 30.9 GB)
   * - 7
     - as trial 3
     - cleared
     - the stage as committed, with the non-default rules cleared: 14
       violations at the end of the first pass (36 min), 7 V4 cut spacing
       and 7 shorts or rechecks on M3 and M4, all around the eight nets;
       the second pass had begun when this record was written, and its end
       is not known

The routing stage of run top_shortresets ended with no violation on the same
wires. Trials 2 to 4 counted nearly the same violations at the same points
of the pass whether 27,521 obstructions stood or 20, and whether the other
nets had guides or not, so the violations come from detailed routing's view
of the routed database read back, not from the eight nets or the
obstructions, and trial 5 shows it: read back with no change, the routed
top gives 9,787. Trial 4 has those and 13 more (8 V4 cut spacing and 5 on
M4), which the eight rerouted nets brought.

Trial 5's report of violations names the nets. Every one of the 9,787
names a clock net (a gated clock, a clock tree or balance net). Counted by
the unit of the nets that they name, 4,780 lie in the ingress buffers,
2,308 in the distributor, 2,211 in ``u_stage``, 438 in ``u_cmd`` and 96
touch the ``scan_en`` tree as well. The tree builder gives the
clock nets non-default rules (547 nets carry a ``CTS_NDR_*`` rule in the
database), which double the spacing. The likely reading is that detailed
routing, on a database read back, holds those nets' fixed wires to the
rule's spacing against the cells' pins and rails, which it did not do while
it routed them. Sign-off's DRC holds such nets to the LEF's spacing and
finds none of these. Trial 6 confirms it: with the rules cleared, the
same pass over the read-back database finds no violation.

``eco_vias.tcl`` now clears the rules before its detailed routing. Trial 7
ran it so: the first pass left 14 violations where the eight nets were
routed again, among them 7 V4 cut-spacing ones, which may be the very
spacing to the slice's vias that the stage exists to mend. Whether the
later passes clear them was not seen. The first pass of detailed routing also visits the whole die
for eight nets, at about the pace of the routing stage's own first pass
(10% in 7.5 to 9 min against 2.3 min there).

What stands: the detection is sound and fast, and the routing step
counted thousands of violations on this database until the clock nets'
non-default rules were cleared. The DRC marker stays open under
signoff/pending. Cut obstructions in the slice's abstract, so that the
routing stage itself keeps clear of the slice's vias, would need a new
route of the top.

Excerpts: runs/excerpts/top_ecovias_trial.txt.
