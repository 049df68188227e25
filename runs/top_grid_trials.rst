Top power grid trials
=====================

The routed top of run top_shifthold dropped 5.87% on VDD and 7.05% on VSS
at workload power (limit 1.8%), measured by the sign-off IR check on a copy
whose eight shift trim buffers had their supply pins connected. These
trials rebuilt only the power grid on further copies of that routed
database (its VDD and VSS special wires removed, pdngen run again with a
trial script, the signal routing left as it was) and ran
``signoff run signoff/igloo_tbm.toml -D layout=TRIAL --only grid,power,ir``
on each. Power was 417.1 mW in every trial, each slice counting with the
89.72 mW of its own run (slice_route4). The trial databases were not
routed again, so the signal wires may cross the new straps; only the grid,
power and IR checks were read.

Where the drop was
------------------

The check's current file for VDD and VSS shows that it puts each slice's
whole current on the centre of each of its 32 M6 supply pins: all of
u_slice1's VSS current (128 mA) enters its 16 VSS straps at x = 176.139 um,
the slice's centre line, and leaves along the strap to the nearest top M7
strap of the net, 3.86 um away for VSS and 1.14 um for VDD. That M6 stub
(0.288 um wide) and the M7 strap above it took most of the 49.4 mV. Outside
the slices the worst was 22.9 mV on VSS at the south edge under the
staging logic and SRAMs, about 48 um from the nearest VSS bump row.

Trials
------

Each trial adds to the one before it unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD
     - VSS
     - worst outside the slices (VDD / VSS)
   * - v0
     - grid of run top_shifthold, rebuilt (reproduces the probe)
     - 5.87%
     - 7.05%
     - 1.99% / 3.35%
   * - v1
     - M7 pairs of the slices' own grid, 0.544 um wide, 0.16 um apart,
       every 5.4 um, one pair astride each slice's centre line
     - 3.43%
     - 4.77%
     - 1.93% / 3.30%
   * - v2
     - M5 0.312 um every 2.7 um, M6 0.576 um (the slice's M5 and wider M6)
     - 3.34%
     - 4.55%
     - 1.27% / 2.18%
   * - v3
     - M8 every 50/9 um instead of 10 um (bumps stay on strap crossings)
     - 2.33%
     - 3.24%
     - 0.80% / 1.36%
   * - v4
     - M9 3.2 um, top M7 1.0 um wide
     - 1.98%
     - 2.84%
     - 0.62% / 1.03%
   * - v5
     - M8 2.0 um (the layer's widest), M9 4.0 um
     - 1.72%
     - 2.40%
     - not read
   * - v6
     - the slices' M7 pairs 0.8 um wide every 2.7 um
     - 1.17%
     - 1.78%
     - not read
   * - v7
     - M8 every 50/11 um
     - pdngen refused the pitch (below the layer's minimum)
     -
     -

The worst point stayed on a slice's centre line from v1 to v6 (u_slice3
for VDD, u_slice1 for VSS); VSS is worse there because the VSS bump columns
lie 24 to 26 um from the slices' centre lines and a VDD bump column lies on
them. v6 is the committed grid (commit 86b2dd1). Its after_pdn.tcl check
passed on the trial database: all 81 bumps sit on an M8 and an M9 strap of
their net. pdngen left out 110 M4 to M5 via stacks over staging SRAM pins
with the denser M5 (warning PDN-0195), as it does where a via would break a
spacing rule.

Weaknesses
----------

- The grid was sized against the check's model, in which a slice's current
  enters at its centre line. The slice's own IR check (0.509% in run
  slice_route4) feeds the slice at its pins; the sum of the two drops was
  not measured by any one run.
- v6 leaves VSS 0.02 points under the limit on a copy of the old top. The
  top of the next run has other cell positions, so its own sign-off
  decides.
- The signal routes of the copies were not checked against the new
  straps; the next run routes with the new grid from the floorplan on.

Second round: M7 within its maximum width
-----------------------------------------

Run top_grid showed that the grid of v6 breaks M7.W.2 (M7 at most
0.64 um). The same method ran on copies of run top_grid's routed database.
Rebuilt unchanged (g0), its grid gave the sign-off figures of that run
exactly, 1.18% VDD and 1.79% VSS.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the grid of run top_grid
     - VDD
     - VSS
   * - g0
     - none
     - 1.18%
     - 1.79%
   * - g1
     - top M7 and the slices' M7 pairs 0.64 um wide
     - 1.26%
     - 1.90%
   * - g2
     - as g1, the slices' M7 pairs every 1.8 um instead of 2.7 um
     - 1.16%
     - 1.77%
   * - g3
     - as g2, top M7 every 5 um instead of 10 um
     - 1.16%
     - 1.76%

g2 is the committed grid (commit after fe39cee); no top has been built with
it yet. Its VSS margin is still 0.03 points. On all four trial databases
the bump check of after_pdn.tcl, run by hand, found no bump on an M9 strap,
although the IR check fed the grid at those points and run top_grid's own
database passes that check; the cause was not traced, so the check of the
next floorplan decides. The trials did not run DRC, so whether the M7 and
V7 markers are gone is not known.
