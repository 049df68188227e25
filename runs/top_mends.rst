Top level, the flow at commit d0c8f07 to global route
=====================================================

``make top-grt`` in the main build folder from the top's floorplan (the
slice of run slice_vias kept), with everything adopted since run
top_slewchains: the core clock's root buffer at its pin (run
top_clockroot), balance chains for registers beside other tree branches
(run top_directbalance), and the scan reorder's two mends (no segment ends
on a flop off the lockup latches' clock, and each segment starts from the
net that fed its first flop, with buffers left without loads removed: six
here). The hold chains are SLVT ``BUFx2``. Not routed yet: the top's
detailed route needs the machine to itself for about 2 h 40 min.

.. image:: img/top_mends_grt.png

.. list-table::
   :header-rows: 1

   * - figure
     - top_slewchains (release run)
     - top_directbalance (trial)
     - this run
   * - balance target, SS / FF (second pass)
     - 878.4 / 582.7 ps
     - 715.1 / 489.3 ps
     - 715.1 / 489.3 ps
   * - setup / hold after the tree (repaired)
     - -73.6 / -52.4 ps
     - -41.2 / -31.7 ps
     - -41.2 / -31.7 ps
   * - global route: worst setup before the first and second repair round
     - -55.0 / +5.2 ps
     - -61.6 / +8.1 ps
     - -71.7 / +15.0 ps
   * - hold chains
     - 1,705 buffers on 754 of 1,720 short end points (budget spent)
     - 1,733 on 874 of 1,142 (budget spent)
     - 1,753 on 943 of 1,102 (budget 1,780); 640 lacked setup slack or
       budget for all they needed
   * - setup / hold at global route
     - -39.2 ps (TNS -1.39 ns) / -49.8 ps
     - -30.6 ps (TNS -0.34 ns) / -29.0 ps
     - -23.2 ps (TNS -0.04 ns) / -22.1 ps, no overflow

Its paths were not read. Its database is kept in the build folder for the
next detailed route.
