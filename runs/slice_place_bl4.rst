Slice, first synthesis and placement with four blend lanes
==========================================================

Run of ``make slice-place`` at commit ff71cd4 (RTL with ``BLEND_LANES`` = 4),
4 threads, ASAP7, synthesis at SS with LVT, RVT and SLVT.

This was the first full-size synthesis of the slice, and it set the sizing
parameter. The flow's synthesis gave 36,994 cells with four blend lanes. A
synthesis of the same RTL with ``BLEND_LANES`` = 2 (same settings, own build
folder) gave 35,009. The plan takes the value whose count comes nearest the
estimate of 27,000, so ``BLEND_LANES`` is 2 from commit 8934c25 on. Both counts
are about 30% over the estimate. The extra cells are mostly the scan flops'
muxed inputs and the forwarding and hazard logic of four lanes, not padding.

The outline is computed from the synthesized area at 48% utilization and a
1:1.5 aspect, so the larger count made the slice 92.8 x 138.8 um instead of
the planned 82 x 124 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 36,994
   * - placed cells (taps left out)
     - 35,253
   * - flops (all scan flops after the swap)
     - 5,427
   * - lockup latches, clock gates, banks
     - 12, 10, 8
   * - cell area
     - 4,841.5 um2
   * - utilization, placed
     - 46.6%
   * - SLVT share of cells
     - 28.3%
   * - func, SS, ideal clocks: worst setup slack, TNS
     - +80.9 ps, 0
   * - func, SS: worst hold slack
     - +17.3 ps
   * - shift, SS: worst setup slack, worst hold slack
     - 0 violations, +30.2 ps

The 30 worst endpoints are all in lane 3's C5 blend loop (the C4
destination register and the C5 color register), which confirms that the
one-tree form of the loop fits the period. From the placed timing report::

  g_lane[3].u_color_lane/blend_destination[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  857.6  776.7   80.9 (MET)
  g_lane[3].u_color_lane/c5_color[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  844.7  740.0  104.7 (MET)

Not run here: clock tree, routing, hold repair, IR and sign-off. Clocks are
ideal, so the slack has no skew in it.

.. image:: img/slice_place_bl4.png
   :width: 300
