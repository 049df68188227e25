Slice, fourth route and full sign-off
=====================================

The build folder was lost again, so the slice was built from synthesis with
``make slice-abstract`` at 8 threads. Two changes against slice_route3 came
in with commit 8d230c5. After the tree, every clock pin more than 40 um
from its leaf buffer moves to the nearest leaf of the same root when that
leaf is at most half as far (``flow/common/clock_outliers.tcl``). Seven
registers moved, among them ``u_write_xbar/load_index[7]`` from a leaf
103.2 um away to one 4.5 um away. At global route, a last slew repair runs
after timing repair. In this run it found 101 nets over the limit with its
30% margin and inserted 174 buffers. Then
``signoff run signoff/tbm_slice.toml --record -j 6`` and the shift power
variant (``-D power=shift --only power,ir``).

Detailed routing took about 25 minutes and ended with one violation, an M4
spacing marker between ``u_bank0``'s macro and the wire of
``write_data[47]`` at (8.835, 50.172) um. Antenna repair found none.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route3
     - this run
   * - setup slack, func, SS
     - +6.8 ps
     - +6.4 ps
   * - hold slack, func, FF
     - +5.7 ps
     - +5.3 ps
   * - static IR drop at workload power
     - 0.505% (89.8 mW)
     - 0.509% (VSS, at bank_clock_leaf_2; 89.7 mW; limit 0.6%)
   * - static IR drop at shift power
     - 0.103% (18.7 mW)
     - 0.104% (18.7 mW)
   * - data slew, worst
     - 0.3203 ns on 7 scan_en pins (limit 0.32)
     - within the limit on every pin
   * - clock slew, TT
     - 113.6 ps on u_write_xbar/load_index[7]
     - 63.5 ps on u_write_xbar/write_data[84], 2 of 5,442 pins over 60
   * - routing
     - no violation
     - 1 M4 spacing marker
   * - cells, cell area
     - 37,546, 5,138.0 um2
     - 37,556, 5,170.2 um2
   * - SLVT share, hold-buffer share of area
     - 25.6%, 5.71%
     - 25.6%, 5.46%

Sign-off verdict: SIGNOFF FAIL, 24 passed. Routing failed on the one
marker. Electrical failed only because its pending row no longer had a miss
to cover, and the row was removed after the run. Clocks stayed open on the
two clock pins. ``write_data[84]`` sits 22.9 um from its leaf buffer,
under the 40 um bound, and its estimated slew after the tree was 21 ps at
SS, so the routed wire must detour, probably round a bank column. That has
not been traced. The record row in runs/signoff.csv was written by this run.

Trial: leaf buffers at the centre of their registers' box
---------------------------------------------------------

In a copy of the build folder, the step after the tree that moves a leaf
buffer back to its registers was changed: a leaf whose farthest register
lay over 15 um away went to the centre of its registers' box when that
brought the farthest one 3 um nearer (32 leaves moved, against 4 with the
mean and a 20 um bound). Routed and extracted, with the flow's own timing
and an own TT timing session on the same files, every register clock pin
was under 60 ps at TT (the two write crossbar flops came down from 63.5 ps),
and detailed routing ended with no violation. Setup at SS fell to -7.4 ps
(TNS -13.1 ps), from -0.2 ps at global route, so the change was not taken.
The clock gates of the hazard tables reached 89 ps at TT in the trial and
70 ps in this run; sign-off's clock slew item counts two pins in this run,
which matches the two flops, so it does not seem to count those gates.

A second trial moved only leaves whose farthest register lay over 20 um
away (22 leaves). Every register clock pin came out under 50 ps at TT and
detailed routing ended with no violation, but the flow's extracted timing
gave setup -0.5 ps at SS and hold -3.2 ps at FF (TNS -7.4 ps). Not taken
either; a small ECO on timing might make it usable.
