Slice, fifth route: SIGNOFF PASS
================================

The committed flow of commit 14725fd (the trial of run slice_centre, with
comments added) rebuilt in the build folder from the clock tree on, with
``make slice-abstract slice-routed-image`` at 8 threads: synthesis,
floorplan and placement were those of run slice_route4, whose stamps still
matched. The clock tree, global route, detailed route, fill, GDS and the
abstract took 40 minutes. Then
``signoff run signoff/tbm_slice.toml --out build/signoff/tbm_slice -j 6 --record``
and the shift power variant
(``-D power=shift --only power,ir --out build/signoff/tbm_slice-shift``).
The two pending rows of the slice (clocks and routing) were removed before
the run, since run slice_centre had cured both.

Detailed routing ended with no violation, and antenna repair found none.
The figures match run slice_centre, which ran the same flow in a copy of
the build folder.

.. image:: img/slice_final.png
   :width: 60%

Sign-off verdict: **SIGNOFF PASS tbm_slice: 27 passed**; not applicable:
frozen, antenna, rebuilt, levels, goals, faults, record (checks that the
command makes only at the top or at a release). The shift variant passed
power and IR. The record row in runs/signoff.csv was written by this run.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route4
     - this run
   * - setup slack, func, SS
     - +6.4 ps
     - +6.9 ps
   * - hold slack, func, FF
     - +5.3 ps
     - +7.8 ps
   * - clock slew, worst register pin, TT
     - 63.5 ps (2 pins over 60)
     - 52.6 ps
   * - clock skew, port registers
     - see its record
     - 36.2 ps (port_skew_ns 0.0362)
   * - routing
     - 1 M4 spacing marker
     - no violation
   * - DRC
     - passed
     - passed, 0 violations
   * - static IR drop at workload power
     - 0.509% (89.7 mW)
     - 0.509% (89.9 mW; limit 0.6%)
   * - static IR drop at shift power
     - 0.104% (18.7 mW)
     - 0.104% (18.8 mW)
   * - cells, cell area
     - 37,556, 5,170.2 um2
     - 38,692, 5,286.8 um2
   * - utilisation
     - see its record
     - 62.7%
   * - mutants caught (general, control)
     - as in CI
     - 93.3%, 95.0%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Known weaknesses of this result:

- The clock gates of two hazard tables have 80.5 ps of clock slew at TT
  (run slice_centre, own session), over the 60 ps that sign-off applies to
  register clock pins; sign-off's clock slew item does not count them.
- Hold buffers are 7.47% of the cell area (5.46% in slice_route4), under
  the 10% bar.
- Setup at SS keeps 6.9 ps and hold at FF 7.8 ps, so any change to the
  slice's flow is likely to need repair again.
