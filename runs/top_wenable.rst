Top level, fifth build to global route: W registers on enables
==============================================================

Commit 5a262fa, with ``make top-grt`` from synthesis on the views of run
slice_vias. Run top_chains was stopped in its second pass of detailed
routing (21,072 violations after the first, 30.8 GB at 10 threads), since
its RTL was about to change and it could not finish within the session.
This build differs from it only in the W output and skid registers of
``tbm_stage``, which now load through enables instead of clock gates
(runs/rtl_freeze.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - top_chains
     - this run
   * - setup after the tree, func SS (repaired)
     - -103.3 ps (TNS -12.54 ns)
     - -104.1 ps (TNS -5.85 ns)
   * - hold after the tree
     - -61.7 ps
     - -64.5 ps
   * - slice chains before global routing (buffers)
     - 10, 8, 10, 11
     - 11, 9, 11, 11
   * - setup / hold at global route (after repair)
     - -104.6 / -110.9 ps (TNS -3.95 ns)
     - -85.4 / -90.1 ps (TNS -12.96 ns), no overflow left

The worst setup paths on these global routes, timed on placement estimates
in a session of their own, are now the quad ports' valid inputs to the
enables of the ingress entry clock gates (``g_ingress[2]``, ``g_ingress[3]``),
-46.7 ps: the gate copies' clock pins arrive at 744.5 ps against a mean of
1,002.9 ps that the 410 ps input budget counts from. It is the same cause as
the W gates': the tree builder puts the gates on its macro tree, ahead of
the register tree, which carries about ten delay buffers at its root. A
flow fix that brings the gates' clock pins near the registers' mean would
serve every gate; it has not been tried.

Detailed routing, the final stage and sign-off of this build have not run.
