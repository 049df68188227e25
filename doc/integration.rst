Integration notes
=================

This page says what the chip around Igloo-TBM must provide and what it gets.
Ports and their behaviour are in the interface specification.

Clocks and resets
-----------------

``core_clk`` (909 ps), ``ring_clk`` (4.0 ns) and ``test_clk`` (5.0 ns) are
mutually asynchronous. ``core_clk`` must reach the block with the driving
strength of a ``BUFx2_ASAP7_75t_R`` or more, and the block's own tree takes it
from the west edge.

``core_rst_n`` is also the reset of the AXI link in the AXI sense. The L2's
port must be reset together with it, because the block abandons every burst
in flight and drops its AXI valid and ready outputs the moment the pin falls.
``ring_rst_n`` must reset the whole control ring, since ``ring_out`` falls to
idle at once. The quad and command ports need no reset of their senders:
their readies fall at a ``core_clk`` edge.

Test
----

``test_mode`` is static: 0 in function and 1 for shift, with ``scan_en`` at
1 while shifting. The tester drives ``scan_in`` 2.5 ns after its
``test_clk`` edge, within 0.5 ns. Because the five groups shift on staggered
clocks and the last segment ends in a lockup latch that opens on the top's
falling edge, ``scan_out`` changes well into the next cycle: 5.98 ns after
the launching ``test_clk`` edge at FF and 10.01 ns at SS in the shift
simulation of run top_chains (the netlist after its clock tree, with the
inverting delay line of 18 cells a step). A bit therefore stays valid from
10.01 to 10.98 ns after its edge across the two corners. The simulation
gives no delay to the clock trees or to the trim chain behind the top's tap
(about 90 ps at FF and 180 ps at SS), which move that window later. The
tester strobes ``scan_out`` 10.4 ns after the launching ``test_clk`` edge,
0.4 ns into the second cycle after it. The earlier strobe of 8.0 ns, taken
from estimates, read each bit one cycle late at SS.

Chain k runs from ``scan_in[k]`` through a segment of each of ``u_slice0`` to
``u_slice3`` and then the top to ``scan_out[k]``. Every flop inverts, since
the scan flops have only an inverted output, so a chain inverts the shifted
data once for every flop.

Floorplan and power
-------------------

The block is 456 x 228 um. Quad ports are on the north edge, the AXI port on
the south edge, and the command port, the ring, clocks, resets and test pins
on the west edge. Signals use M1 to M7. M8 and M9 carry only the power mesh,
which takes VDD and VSS from bumps on 50 um grids over the outline, the VSS
grid offset by 25 um in x and y.

Views
-----

The hand-off views (GDS, LEF, Liberty, netlists with chain order, SPEF and
SDC) are built by the flow once both levels are routed. They do not exist
yet: both levels are placed, and the clock trees, routing and sign-off are
the next work.
