Slice, second route and full sign-off
=====================================

``make slice-abstract slice-routed-image`` at 8 threads, from the global
route of the run before (M5 straps at a 2.16 um pitch with three-cut M2 to
M5 stacks, bank clock leaves moved off the M6 bands, nets of more than 32
loads split in global-route repair), then ``signoff run
signoff/tbm_slice.toml --record -j 8`` and the shift power variant.

The grid change cured the static drop, and the crossbar selects that broke
the slew limit before now pass. Setup lost 13 ps on one blend endpoint
and the write crossbar now holds the worst slew pins, one of them on a
clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed slice
     - this run
   * - setup slack, func, SS
     - +6.3 ps
     - -6.6 ps (one endpoint, blend_destination)
   * - hold slack, func, FF
     - +4.5 ps
     - +5.9 ps
   * - static IR drop at workload power
     - 0.6007% (VSS, at a bank clock leaf)
     - 0.504% (limit 0.6%)
   * - data slew, worst, SS
     - 0.349 ns on u_read_xbar selects, 38 pins
     - 0.343 ns on u_write_xbar, 18 pins (limit 0.32)
   * - clock slew, TT
     - within limit
     - 122 ps on one write crossbar flop (limit 60)
   * - cells, cell area
     - 36,900, 5,079.9 um2
     - 37,499, 5,132.0 um2
   * - SLVT share, hold-buffer share of area
     - 26.0%, 5.55%
     - 25.6%, 5.71%

Sign-off verdict: SIGNOFF FAIL, 24 passed, failed slack, clocks and
electrical. DRC, LVS, routing, grid, IR, crossings, equivalence, bench,
coverage and mutants passed. The shift variant did not run its IR: the
shift test drives ``clk`` at 0.909 ns, while shift is signed off at 5 ns,
so the power check refused the workload.

Not done: the shift bench run at the test period, an ECO for the last
slew and setup misses, and the abstract was rewritten from this run but
the top has not used it yet.

.. image:: img/slice_route.png
   :width: 400

Shift power, second attempt
---------------------------

With the shift test run at the test period (``+period_ns=5``), the shift
variant passed power and IR: 18.7 mW over 200 to 1,500 ns and a static drop
of 0.103% (limit 0.6%). The window was kept from the first attempt and was
not checked against the run's shift cycles at the slower clock.
