Top level, first clock tree and global route
============================================

``make top-cts`` and ``make top-grt`` from the placement of top_place, with
the slice's placement-time views, 4 threads. The staging SRAMs were taken off
the clock net before the tree and given leaves of the register tree after
it, each slice's ``clk`` got a buffer chain that brings it early by the
slice's own insertion delay, and the flow SDC was read again and timing
repaired after the tree.

The tree is not good enough yet. The tree builder added 31 delay buffers and
left the clock gates near the root with their registers below them, so the
registers' clock arrivals spread from 817 to 1,082 ps at SS (median 864) and
from 479 to 714 ps at FF. Clock-gate enables then miss setup and the port
registers miss hold, and sign-off's rule for port registers (within 30 ps of
the mean on ASAP7) would fail. The ``test_mode`` net reached every clock
gate's SE pin without a buffer (4.6 ns of slew), because case analysis keeps
repair off it.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - after the clock tree
   * - worst setup slack, SS
     - +37.5 ps
     - -96.3 ps (``u_cmd/cmd_waiting``), TNS -1.52 ns
   * - worst hold slack, FF
     - +13.2 ps
     - -98.6 ps (``g_ingress[1].write_ptr``), TNS -14.1 ns
   * - slice ``clk`` ahead of the top's registers, SS
     - 
     - 211 to 222 ps, for 200 ps wanted
   * - slice ``clk`` ahead of the top's registers, FF
     - 
     - 120 to 127 ps, for 144 ps wanted
   * - staging SRAMs ahead of their registers, SS and FF
     - 
     - 59.0 ps and 42.2 ps, for 40 ps wanted

Global route ran its 30 congestion passes and stopped on 3 overflows
(GRT-0116), two on M4 and one on M5, the last on ``ld_data[51]`` in a gcell
with no capacity just above ``u_slice2``'s south pins. Detailed routing was
not started.

The shift windows after the tree, with the delay line at 16 cells a step
(about 39 ps a cell at FF and 80 ps at SS), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - FF
   * - ``u_slice0``
     - 437 to 613
     - 272 to 389
   * - ``u_slice1``
     - 1,698 to 2,109
     - 902 to 1,126
   * - ``u_slice2``
     - 2,988 to 3,641
     - 1,540 to 1,875
   * - ``u_slice3``
     - 4,252 to 5,150
     - 2,171 to 2,616
   * - top, core flops
     - 5,701 to 6,928
     - 2,858 to 3,484
   * - top, ring flops
     - 5,225 to 6,238
     - 2,560 to 3,014

The gap from ``u_slice3`` to the top is 76 ps at SS and -57 ps at FF, against
300 ps, because the ring flops' shift clock is not balanced to the core tree
and starts about 300 ps early. With that balanced, 20 cells a step give at
least 300 ps on every gap at FF. The measurement found no propagated shift
clock at the 4,402 flops behind clock gates, so the top's window above covers
only 1,337 flops. That gap in the measurement is open.

Next: buffer ``test_mode`` before the tree, move the clock gates down to
their registers or build an own trunk, balance the ring's shift clock, raise
``STEP_CELLS`` to 20, and find the cause of the overflow above ``u_slice2``
before detailed routing.

.. image:: img/top_grt_first.png
   :width: 600
