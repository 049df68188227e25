Slice, third route and full sign-off
====================================

The build folder was lost, so the slice was built again from synthesis with
``make slice-abstract slice-routed-image`` at 8 threads. Two settings
changed against slice_route: repair on global-route parasitics keeps a slew
margin of 30% instead of 20%, and a new ECO stage sits between detailed
routing and fill. Then ``signoff run signoff/tbm_slice.toml --record -j 6``
and the shift power variant.

Synthesis, placement and the clock tree came out as before (the runs repeat
at a fixed thread count). Global routing had no overflow and left +19.7 ps
of setup at SS and +9.2 ps of hold at FF. Detailed routing took 52 minutes
with other jobs on the machine and ended with no violations.

On the extracted wires the setup miss of slice_route is gone (+6.8 ps), and
the write crossbar selects no longer break the slew limit. What is left is
just over the limits: seven ``scan_en`` pins in one color lane at 0.3203 ns,
and the same write crossbar flop as before, whose clock pin hangs at the
far end of a long leaf wire of a gated-clock subtree.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route
     - this run
   * - setup slack, func, SS
     - -6.6 ps
     - +6.8 ps
   * - hold slack, func, FF
     - +5.9 ps
     - +5.7 ps
   * - static IR drop at workload power (89.8 mW)
     - 0.504%
     - 0.505% (VSS, at bank_clock_leaf_2; limit 0.6%)
   * - data slew, worst, SS
     - 0.343 ns on 18 u_write_xbar pins
     - 0.3203 ns on 7 scan_en pins of g_lane[2] (limit 0.32)
   * - clock slew, TT
     - 122 ps on u_write_xbar/load_index[7]
     - 113.6 ps on the same pin (limit 60)
   * - cells, cell area
     - 37,499, 5,132.0 um2
     - 37,546, 5,138.0 um2
   * - SLVT share, hold-buffer share of area
     - 25.6%, 5.71%
     - 25.6%, 5.71%

Sign-off verdict: SIGNOFF FAIL, 24 passed, open clocks and electrical (on
the pending list), failed slack only because its pending row no longer had
a miss to cover. The row was removed after the run.

The ECO
-------

``flow/tbm_slice/eco.tcl`` extracts the routed slice, puts a repeater
halfway between a clock leaf buffer and any group of its pins above 48 ps
at SS, repairs slew, setup and hold on the extracted wires, and routes the
touched nets again. On this database it found the clock pin and six others
above 60 ps at SS (6 repeaters), 5 slew violations (9 buffers) and 86 hold
endpoints under the 10 ps margin. Incremental global routing cannot start
in a fresh session without a full pass, and after that full pass the
detailed router took up every net again and stood at 825,000 violations
halfway through its first iteration, so the run was stopped. The stage now
copies the routed database through unless ``SLICE_ECO=1``, and the two
misses stay open. Not tried: destroying every wire and routing the whole
slice again from the new guides.

Shift power
-----------

The shift variant now averages over exactly the 300 shift cycles that the
bench marks (``FIGURE shift_start_ns`` and ``shift_end_ns``), 77.5 to
1,582.5 ns of the run at the 5 ns test period. It passed: 18.73 mW and a
static drop of 0.103% on VSS (0.097% on VDD), limit 0.6%. Its ``--record``
overwrote the func power figure in runs/signoff.csv, so that line was put
back; the shift variant is run without ``--record`` from now on.

.. image:: img/slice_route3.png
   :width: 400
