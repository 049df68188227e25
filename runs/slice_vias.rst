Slice, sixth route: bank vias trimmed
=====================================

Run top_grid's DRC found 843 M4.W.3 markers (M4 height an even multiple
of its 24 nm minimum) over the bank macros inside ``u_slice0``. They are the
M4 pads of the bank grid's VIA45 arrays, 0.312 x 0.096 um, which pdngen
sizes to the height of the macros' 96 nm M4 rails. The banks have no
layout, so in the merged GDS each pad stands alone. The slice's own DRC
passes there, since sign-off judges shapes over a macro without layout only
at the level above.

The new floorplan hook flow/tbm_slice/after_pdn.tcl gives those vias a copy
whose M4 pad is 72 nm tall, centred, still inside the rail and around every
cut. It replaced 2,064 vias of one kind (``VIA45_1_5_58_58``). The slice was
rebuilt from the floorplan with ``make slice-abstract`` at 8 threads (about
50 minutes, detailed route 27 minutes, 14.9 GB), then
``signoff run signoff/tbm_slice.toml --out build/signoff/tbm_slice -j 5 --record``
and the shift power variant.

The abstract step now also writes the mean clock arrival at the slice's
818 port registers for each corner (``tbm_slice_CORNER.insertion``), which
the top uses to offset each slice's clock: 226.0 ps at SS, 177.4 ps at TT
and 149.7 ps at FF, against a mean over all registers of 234.5 ps and
158.7 ps at SS and FF.

.. image:: img/slice_vias_routed.png
   :width: 60%

Sign-off verdict: **SIGNOFF PASS tbm_slice: 27 passed**. The shift variant
passed power and IR.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_final
     - this run
   * - setup slack, func, SS
     - +6.9 ps
     - +5.1 ps
   * - hold slack, func, FF
     - +7.8 ps
     - +7.8 ps
   * - clock slew, worst register pin, TT
     - 52.6 ps
     - 52.6 ps
   * - clock skew, port registers
     - 36.2 ps
     - 36.2 ps
   * - DRC, routing
     - passed
     - passed, 0 violations, no routing violation
   * - static IR drop, workload / shift power
     - 0.509% / 0.104%
     - 0.509% (89.9 mW) / 0.104% (18.8 mW)
   * - cells, cell area
     - 38,692, 5,286.8 um2
     - 38,692, 5,286.8 um2

As a probe, the kit's DRC deck as sign-off wrote it for run top_grid ran
on a 12 x 12 um window over ``u_bank0`` (x 0 to 12 um, y 34 to 46 um),
clipped from the slice's GDS and flattened: run slice_final's GDS gave 180
M4.W.3 markers there and this run's none, with every other rule's count
the same (1,034 markers of rules that stock blocks also break). Whether the
markers are gone at the top is for the top's next sign-off. The two hazard-table clock gates whose clock pins reach 80.5 ps of
slew at TT (run slice_final) were not looked at again.
