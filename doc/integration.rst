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
in flight, drops its AXI valid and ready outputs the moment the pin falls,
and keeps them low until the fifth ``core_clk`` edge after the pin rises. A
reset pulse of any width, even shorter than a clock cycle, resets the whole
domain.
``ring_rst_n`` must reset the whole control ring, since ``ring_out`` falls to
idle at once. The quad and command ports need no reset of their senders:
their readies fall at a ``core_clk`` edge.

Test
----

``test_mode`` is static: 0 in function and 1 for shift, with ``scan_en`` at
1 while shifting. The tester drives ``scan_in`` 2.5 ns after the ``test_clk``
edge at the pin, within 0.5 ns. Because the five groups shift on staggered
clocks and the last segment ends in a lockup latch that opens on the top's
falling edge, ``scan_out`` changes well into the next cycle, and the tester
reads the bit that edge n shifted out at a strobe a fixed time after edge n.

On the routed chip of run top_shortresets, flat timing with the 5% derates
puts each change 6.37 to 7.13 ns after its edge at FF and 10.60 to 12.19 ns
at SS. A strobe for both corners would have to come after 12.34 ns and before
11.36 ns (with 150 ps of setup and 8 ps of hold), so there is none. The
constraints and the shift simulation use 12.03 ns, which misses by 0.31 ns at
SS and 0.67 ns at FF. A tester that knows the corner of the part can strobe
inside that corner's own window, 12.34 to 15.60 ns at SS and 7.28 to
11.36 ns at FF.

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

``make signoff`` builds the hand-off views. Each level's GDS, netlist, SPEF,
SDC and chain order (``6_final.gds``, ``6_final.v``, ``6_final.spef``,
``6_final.sdc``, ``scan_chains.txt``) are left in
``build/flow/LEVEL/results/asap7/LEVEL/base``, and the slice's LEF and
Liberty views for each corner in ``build/flow/tbm_slice/abstract``.
