Top level placement
===================

Run of ``make top-place`` at commit 5cce6fb with the slice's placement-time
views (two blend lanes), 4 threads, the func constraints of sign-off at SS,
ideal clocks, placement parasitics and no timing repair after placement.

Against the first placement (top_place_first) two things changed. The scan
segments of the top now run east to west, from ``u_slice3``'s scan outputs
to the west ``scan_out`` pins, so no hop crosses the die. The core reset
synchronizer is no longer held in the west band, and the placer put it near
the AXI pins whose valid and ready it gates.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_first
     - this run
   * - worst setup slack, func, SS
     - -92.2 ps
     - +37.5 ps
   * - TNS
     - -374.8 ps
     - 0
   * - worst hold slack, func, SS
     - +13.0 ps
     - +13.2 ps
   * - cells of the top's own logic (taps left out)
     - not counted
     - 22,448
   * - flops, of them scan flops
     - not counted
     - 5,719, 5,711
   * - clock gates, lockup latches, macros
     - not counted
     - 32, 12, 12 (4 slices, 8 SRAMs)
   * - SLVT share of cells
     - not counted
     - 27.8%
   * - cell area
     - not counted
     - 3,741.0 um2
   * - die
     - 456 x 228 um
     - 456 x 228 um

From the timing report, the worst endpoints are now a reset-gated AXI
output, the distributor's output register of slot 3, and the load SRAMs'
address pins::

  axi_wvalid (output)                   381.70  344.20   37.50 (MET)
  u_distributor/g_out[3].output_stored[169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  851.35  806.04   45.32 (MET)
  u_stage/g_load_sram[3].u_sram/u_macro/addr_in[0] (fakeram7_256x32)  831.70  765.86   65.84 (MET)

With the slice's 5,430 scan flops, the longest chain holds 4 x 453 + 476 =
2,288 flops, under the limit of 2,400.

The slice views are from the placed slice with ideal clocks, so paths that
cross the slice boundary carry no insertion delay yet. Not run: clock tree,
routing, shift-mode timing with propagated clocks, sign-off.

.. image:: img/top_place.png
   :width: 600
