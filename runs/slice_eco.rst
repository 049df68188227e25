Slice, first ECO that routes the whole slice again
==================================================

The ECO stage (``flow/tbm_slice/eco.tcl``) ran on the detailed-routed
database of slice_route3 in a separate work folder at 4 threads, then fill,
the final report and the GDS, and ``signoff run`` on that layout with the
slice's own configuration, its database and GDS pointed at the work folder.
The build's slice, its abstract and the top were left as they were.

Routing only the touched nets again had failed: after the full global route
that incremental routing needs in a fresh session, the detailed router took
up every net and stood at 825,000 violations halfway through its first pass.
This run destroys every signal wire after the incremental global route and
routes the whole slice again on the new guides. It took 2 hours 5 minutes at
4 threads and ended with no violations.

Before the routing, the ECO put six repeaters (BUFx12f) halfway between a
clock leaf buffer and its pins above 48 ps at SS, repaired 5 slew
violations with 9 buffers and 86 hold endpoints with 86 hold buffers on the
extracted wires. Setup needed no repair.

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - slice_route3
     - after the ECO
   * - setup slack, SS (flow's own timing)
     - +6.8 ps
     - +10.2 ps
   * - hold slack, FF (flow's own timing)
     - +5.7 ps
     - +5.5 ps
   * - worst clock slew, SS
     - 116.7 ps
     - 47.2 ps
   * - slew violations, flow's limits
     - 7
     - 0
   * - sign-off slack, electrical, clock slew
     - pass, open, open
     - pass, pass, pass
   * - port-register skew, func, SS
     - pass
     - 52.0 ps on u_write_xbar/load_word[1] (at most 45.45), 4 of 840 port registers
   * - database wires in the GDS
     - all present
     - 12 wires, vias or pins on M2 missing
   * - DRC beyond a stock block
     - none
     - V1.M2.EN.2 (9,431), M3.S.6 (966), M2.S.6 (157), V1.S.3 (10), M2.S.2 (2)

Sign-off verdict: SIGNOFF FAIL, with lvs, drc and clocks failed; slack,
electrical, IR, power, equivalence, bench, gate simulation and mutants
passed.

The routing of this ECO is not clean. Every new DRC class sits on M2, M3
and V1, which points at the ECO's own detailed-routing session: unlike the
flow's routing stage it runs no pin access step with the platform's
via-in-pin layers before global routing, and that is the first thing to
check. The repeaters cured the clock slew but delay the far write-crossbar pins,
which are port registers, by about 50 ps, so the port-skew check fails on
four of them. The missing M2 shapes in the GDS have not been looked at; the
GDS was merged in the separate work folder, and whether that or the ECO's
routing is the cause is not known. The ECO stays off by default
(``SLICE_ECO=0``). The next step is to keep repeaters off port registers or
to balance them to the mean, and to run the ECO inside the build at the
slice's 8 threads, which may route differently from this 4-thread run.
