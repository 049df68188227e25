Top level, first detailed route
===============================

The top was built again from its floorplan in the build (``make top-final``,
4 threads through the clock tree, 8 from global routing on), because the
slice's LEF changed: the merged obstructions of the routed slice now keep a
window of 0.6 um around each signal pin, inside which the exact shapes stand
and the wire that leaves the pin on its own layer joins the pin
(``flow/tbm_slice/lef_clear_pins.py``). The slice itself is the layout of run
slice_route3; its timing views were written again, one corner a session.
The flow files are those of commit ef41f58.

Why the LEF changed
-------------------

Run top_final stopped in pin access on ``u_slice0/scan_in[2]``
(DRT-0073). That pin is an M4 stub of 0.096 um on the slice's west edge. The
writer's merged obstructions covered 0.036 um of it, and one merged
rectangle of the same net reached from its inner end down over three empty
tracks. A pin-access trial of the whole top with the obstructions written
exact (``-bloat_factor 0``) failed on ``ld_data[0]`` instead, an M5 pin on the
south edge, whose own wire sat on it as an obstruction. With the exact shapes
and each pin's own wire joined to the pin, the trial passed every pin. The
exact LEF holds 1.3 million shapes (54 MB); the windowed one 54,372
obstruction rectangles (2.3 MB), and 517 exact shapes joined to the 517
signal pin shapes.

A global-route trial on the earlier clock tree, read back from DEF, stopped
twice with GRT-0228 before its cause was found: a database built from DEF
loses the platform's routing layers and layer adjustments, which the flow
sets at the floorplan. With those set again it routed with no overflow.
That trial's detailed route was stopped at half of its first pass.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_final
     - this run
   * - clock gates
     - 32, at the centre of their registers
     - 32 and 262 copies, at most 24 registers each
   * - balance targets, SS and FF
     - 1,055.2 ps, 665.2 ps
     - 954.6 ps, 641.9 ps (324 and 133 pad buffers)
   * - mean register arrival, SS and FF
     - 1,037.5 ps, 616.0 ps
     - 939.1 ps, 589.1 ps
   * - slice ``clk`` lead less slice insertion, SS and FF
     - +22.0 to +28.2 ps, -15.4 to -23.8 ps
     - -5.1 to +0.1 ps, -6.9 to +0.1 ps (10 or 11 buffers a chain)
   * - core insertion less ring, SS and FF
     - -20.3 ps, +25.0 ps (24 buffers)
     - -32.0 ps, +19.7 ps (24 buffers)
   * - staging SRAMs ahead of their registers, SS and FF
     - 72.4 ps, 39.0 ps
     - 59.8 ps, 42.2 ps
   * - setup at SS after repair (placement parasitics)
     - -101.4 ps, TNS -7.68 ns
     - -70.8 ps, TNS -11.83 ns
   * - hold at FF after repair
     - -51.4 ps, 1 hold buffer
     - -57.4 ps, 2 hold buffers
   * - shift windows, closest gap at FF and SS (``make top-shift-windows``)
     - 279.2 ps, 675.5 ps
     - 325.9 ps, 665.8 ps, both u_slice3 to the top
   * - clock tree stage
     - 2,833 s
     - 3,266 s

The buffer beside the core clock mux took the mux's own delay at SS from
160 ps to 72 ps, and with it the spread between SS and FF that the slice
chains could not match before. Before repair the worst gate enable missed by
343.5 ps (a copy's ``ENA``), after it by 65.8 ps; the enable now fans out to
the copies. The worst setup path after repair (-70.8 ps,
``u_cmd/ctl_valid[0]``) runs through the two hold buffers that the hold pass
inserted.

Hold repair stops (RSZ-0064) with 5,279 endpoints over its margin at the
start. Resizing closes most of them; what is left are input port registers,
whose input delays count from the early arrival of a reference register (here
571.0 ps at FF) while the capture register's late arrival is 672.0 ps. Two
trials of the hold pass alone on this database: as in the flow, hold ended at
-49.8 ps; allowed to break setup, it met hold with 271 buffers and left setup
at -222.1 ps. The ports' setup and hold windows overlap on those paths, so the
answer lies in the port registers' placement or clocking, not in repair.

Global and detailed routing
---------------------------

Global routing, with pin access, took 710 s at 8 threads and left no
overflow (10.5% of the derated capacity in use, M2 and M4 near 18%).

Detailed routing ran at 8 threads. Its first pass took 1 h 40 min, peaked
at 22.6 GB and ended with 15,920 violations, 9,259 of them on M2
(eolKeepOut 4,422, shorts 1,708, rechecks 1,715, end of line 955, spacing
459); the next layers were M3 (3,357) and M4 (2,127); M1 had 48 and M7 13. The second pass was at
10% after 12.6 min, with the first pass's count still standing, when the run
was stopped: it could not have finished within the session, and the clock
tree it routed had the misnamed nets described below. So the run has no
routed database, GDS or sign-off. M2 carries the rails' followpins, and before_grt.tcl derates it by
15% only, against the platform's 25%: the global route put 17.75% of M2's
capacity to use and the detailed router could not place it. A larger M2
derating was the first thing to try, judged at global route. A trial outside
the build, on a clock tree from this run's placement with the renamed nets
and M2 derated by 45% (M4 and M6 still 15%), did not clear its overflow in
30 extra iterations; the router then took the non-default rules off clock
nets and went round again, and the trial was stopped after two rounds of
30 extra iterations with overflow left. So M2 cannot simply give up capacity at this
placement: the dense patches (see the picture) have to thin out.

.. list-table:: Detailed route, first pass, violations by layer
   :header-rows: 1

   * - kind
     - M2
     - M3
     - M4
     - M5
     - M6
     - vias (V2 to V6)
   * - eolKeepOut
     - 4,422
     - 630
     - 676
     - 47
     - 6
     - 0
   * - short
     - 1,708
     - 425
     - 387
     - 44
     - 150
     - 108
   * - recheck
     - 1,715
     - 1,185
     - 487
     - 158
     - 70
     - 0
   * - end of line
     - 955
     - 192
     - 156
     - 10
     - 2
     - 0
   * - metal spacing
     - 459
     - 925
     - 421
     - 85
     - 57
     - 0
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 379

Defect found
------------

The nets that the top's hooks create were named like the cells that drive
them (the test-control trees, the slice and ring clock chains, and the gate
copies). In SPEF an internal node ``NET:0`` of such a net reads as pin ``0``
of the cell, and OpenSTA left their wires unannotated: 43,339 "pin not found"
warnings on this tree's parasitics, and the project's flat timing check
failed with parasitics missing at 7,012 drivers or loads. The hooks now name
each new net apart from its driver. A clock tree built with them from this
run's placement, outside the build, gave the same slack to the picosecond
(-70.84 ps, -57.37 ps) and no unresolved node in OpenSTA (0 warnings against
43,339). The build's tree is the old one, so the own checks' figures above
miss those wires; the flow's own figures, which estimate parasitics in its
session, do not.

The picture is the global-routed database (``make top-stage-picture
TOP_PICTURE_STAGE=5_1_grt``), cells coloured by unit. The quad ingress
registers (blue) sit in one dense patch in the middle of the north strip,
while the quad pins run from x 33 to 422 um along that edge; that fits both the long
port-to-register paths that miss setup and the crowding of M2.

.. image:: img/top_route_grt.png
   :width: 600

Shift simulation
----------------

``make shift-sim SHIFT_SIM_STAGE=4_cts SHIFT_SIM_SLICE_STAGE=6_final`` on this
run's tree with the routed slice, delay line at FF: all 12 chains shifted
their pattern over 2,596 cycles, and ``scan_out`` changed 5.952 ns after the
launching ``test_clk`` edge, inside the 8.0 ns strobe. With the delay line at
SS (``SHIFT_SIM_CORNER=SS``) ``scan_out`` changed 9.560 ns after the edge, so
the 8.0 ns strobe read every chain one bit late: a miss, as on the earlier
tree (8.92 ns).
