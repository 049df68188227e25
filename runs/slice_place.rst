Slice placement with two blend lanes
====================================

Run of ``make slice-place`` at commit 8934c25 (``BLEND_LANES`` = 2), 4
threads. Scan flops are swapped in after the floorplan, clock gates and the
12 lockup latches are in, derates are 5% (10% on the banks) and the setup
uncertainty is 27.3 ps. Clocks are ideal.

With two blend lanes, lanes 2 and 3 of a blended quad borrow the blend lanes
of lanes 0 and 1 in the next cycle, which puts a select in front of the C4
destination register of lanes 2 and 3. The worst path is still lane 3's C5
loop, now 18.5 ps inside the period instead of 80.9 ps, which is within the
phase target of -45 ps with room left for the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes (slice_place_bl4)
     - two lanes
   * - placed cells (taps left out)
     - 35,253
     - 33,352
   * - flops
     - 5,427
     - 5,430
   * - cell area
     - 4,841.5 um2
     - 4,580.7 um2
   * - die
     - 92.8 x 138.8 um
     - 90.8 x 136.1 um
   * - SLVT share of cells
     - 28.3%
     - 28.3%
   * - func, SS: worst setup slack
     - +80.9 ps
     - +18.5 ps
   * - func, SS: worst hold slack
     - +17.3 ps
     - +16.7 ps
   * - shift, SS: worst hold slack
     - +30.2 ps
     - +30.8 ps

From the placed timing report::

  g_lane[3].u_color_lane/blend_destination[11]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)  856.9  838.4   18.5 (MET)

The chains hold 5,430 flops in 12 segments of 452 or 453. Not run here:
clock tree, routing, sign-off.

.. image:: img/slice_place.png
   :width: 300
