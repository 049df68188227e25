Slice, leaf buffers centred on their registers
==============================================

A third trial of the change that run slice_route4 describes, made in a copy
of that run's build folder from the clock tree on (``make slice-final
SLICE_WORK=build/flow/tbm_slice_next``). After the tree, a leaf buffer whose
farthest register lies over 20 um away moves to the centre of its
registers' box when that brings the farthest one 3 um nearer (22 leaves).
Repair keeps 15 ps of hold margin instead of 10 and 25 ps of setup margin
instead of 20, since the second trial missed by -0.5 ps of setup and
-3.2 ps of hold. The committed flow is this trial's, with comments added
afterwards; the folder of slice_route4, whose views the top used in run
top_shifthold, was left as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route4
     - this trial
   * - setup, SS, global route / extracted
     - +15.8 / +6.4 ps
     - +24.2 / +6.9 ps
   * - hold, FF, global route / extracted
     - +8.9 / +5.3 ps
     - +13.4 / +7.8 ps
   * - worst register clock pin slew, TT
     - 63.5 ps (two pins over 60)
     - 52.6 ps
   * - detailed route violations
     - 1
     - 0
   * - cells, cell area
     - 37,556, 5,170.2 um2
     - 38,692, 5,286.8 um2
   * - hold buffers, share of cell area
     - 2,765, 5.46%
     - 3,871, 7.47%
   * - SLVT share of cells
     - 25.6%
     - 25.0%

Timing is the flow's own on the extracted SPEF at SS and FF, and the
clock slew an own session at TT on the same files (the session gave
63.491 ps on slice_route4's database, as sign-off did). Sign-off has not
run on this trial, because the slice's sign-off configuration reads the
build folder only. The clock gates of two hazard tables reach 80.5 ps at
TT here (70.5 ps in slice_route4), which sign-off's clock slew item did not
count in slice_route4. The hold buffers grew by 1,106.
