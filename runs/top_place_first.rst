Top level, first placement with the real slice views
====================================================

Run of ``make top-place`` at commit 8c75729 with the slice's placement-time
views (two blend lanes, 90.8 x 136.1 um) and the die derived from them,
456 x 228 um. 4 threads, func constraints of sign-off at SS, ideal clocks,
placement parasitics, no timing repair after placement.

The first synthesis of the top's own logic, at commit 0a102d8, gave 28,148
cells and 7,135 flops, against the plan's 15,000 and 5,300. With four slices
of 5,430 flops that is about 28,860 flops, over the 28,800 that twelve chains
of 2,400 hold, so the distributor's skid registers and three of the stage's
four load registers were taken out at commit 8c75729, leaving 5,719 flops.

The placed top missed the phase target: worst setup slack -92.2 ps, TNS
-374.8 ps. Every path under -50 ps was a scan hop, not logic. The top's
segments were snaked west to east, so each one began in the west band,
about 350 um from ``u_slice3``'s scan outputs on the far east side, and the
hop leaves a slice's lockup latch at the falling edge, so it has half a
period. From the timing report::

  u_cmd/store_start[1]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  850.77  942.97  -92.20 (VIOLATED)
  u_cmd/command_op[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  860.97  938.80  -77.84 (VIOLATED)
  u_distributor/g_out[0].output_stored[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  857.35  917.48  -60.13 (VIOLATED)
  axi_wvalid (output)                   381.70  393.03  -11.33 (VIOLATED)

  Startpoint: u_slice3 (falling edge-triggered flip-flop clocked by core_clk)
       1    3.6   63.6  518.1 v u_slice3/scan_out[4] (tbm_slice)
       ... nine buffers across the die ...
       1   15.6   61.8  923.7 v wire8137/Y (BUFx6f_ASAP7_75t_L)

The worst functional path was ``axi_wvalid`` at -11.3 ps: the core reset
synchronizer sat in the west band's region, about 200 um from the AXI pins,
and its output gates every AXI valid and ready without a register.

Two fixes went into the next run. The scan stitch takes a direction, and the
top's segments now run east to west, from ``u_slice3``'s outputs to the west
``scan_out`` pins. The core reset synchronizer left the west band's region
so that the placer can pull it towards the AXI pins.

Not run: clock tree, routing, shift-mode timing with propagated clocks.

.. image:: img/top_place_first.png
   :width: 600
