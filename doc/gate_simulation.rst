Shift and reset simulation
==========================

Two simulations of our own sit beside sign-off. The shift simulation pushes
a known pattern through all twelve scan chains of the netlists, with the four
slices in place, and checks what comes out at ``scan_out``. The reset
simulation runs the RTL of the top in four states from power-up and checks
that no control output is unknown once the resets have acted. Both run in
Icarus Verilog 13.

Shift simulation
----------------

What is simulated
~~~~~~~~~~~~~~~~~

The design is the top's netlist at one stage of the flow with the slice's
netlist under ``u_slice0`` to ``u_slice3``. Where the flow has not written a
netlist for a stage (``3_place``, for example), one is written from that
stage's database into the build folder. Cells are the kit's Verilog models.
The kit ships RVT models only, so the LVT and SLVT cells take the RVT model of
the same function under their own names. The SRAMs are our own models of the
two macros.

The testbench drives the pins as a tester does in shift. ``test_mode`` and
``scan_en`` are 1, both resets are held inactive, ``core_clk`` and
``ring_clk`` are held low and every functional input is 0. ``test_clk`` runs
at 5.0 ns, ``scan_in`` is driven 2.5 ns after each rising edge, and
``scan_out`` is strobed 8.0 ns after the edge that launched the bit, as the
integration notes (section Test) give it.

Each chain gets its own pattern, so that two crossed chains cannot hide each
other:

#. a header of eight bits, ``1 1 0``, the chain number in four bits and ``0``;
#. a walking one, a 1 followed by 1, 2 and up to 8 zeros (44 bits);
#. ``0011`` repeated for 256 bits, starting at phase k on chain k.

Shifting then goes on until the whole pattern has left the longest chain,
about 2,600 edges in all.

What is checked
~~~~~~~~~~~~~~~

The length of chain k is taken from the chain order files that the stitching
script writes at each level. It is four times the flops of slice segment k
plus the flops of top segment k. The lockup latches add no cycle. The bit
strobed after edge e must be the bit captured at edge e - N + 1, inverted
when N is odd, because every ``SDFH`` flop inverts (the specification, section
Scan). The testbench also measures the latency on its own: it is the smallest
shift, with either inversion, at which the whole strobed stream matches the
stream that went in. A chain passes when the measured latency equals N, its
inversion equals the parity of N, and every bit from strobe N - 1 on is the
expected one. An unknown bit on ``scan_out`` after strobe N - 1 is a miss.

The testbench also times the scan outputs. It records when ``scan_out``
changes after the edge that launched the bit, and the strobe must fall after
the latest such change and before the earliest change of the next edge.

Delays
~~~~~~

A zero-delay gate simulation does not work here. The five groups would see
one clock edge at one time, so the lockup latches would have nothing to do
and a latch of the wrong phase would pass. Inside a group, a flop behind a
clock gate or a clock buffer sees its edge a delta cycle later than a flop on
the root, and it can then take the new value of the flop before it, which is
a race that no silicon has. We therefore use a delayed clock model:

.. list-table::
   :header-rows: 1

   * - element
     - delay in the simulation
   * - flop and latch outputs (``SDFH``, ``DFFHQN``, ``DLLx1``, ``DHLx1``)
     - 20 ps after the clock or the open latch's input
   * - delay cells of the shift delay line (an ``HB4xp67`` and an
       ``INVx1`` each, the delay on the ``HB4xp67``)
     - 48 ps each with ``SHIFT_SIM_CORNER=FF``, 104 ps with ``SS``
   * - every other cell, clock buffers and clock gates included, and wires
     - 0

The delay cell figures come from 18 cells timed alone with the kit's
Liberty at FF and SS (872 ps and 1,872 ps, see ``tbm_clock_ctrl``). With
``STEP_CELLS`` = 18 a step is 0.87 ns at FF and 1.87 ns at SS, and the top's
clock rises 3.48 ns or 7.49 ns after ``test_clk``. The testbench reports the
modeled arrival of each group's clock at its lockup latch of chain 0.

The simulation shows that the chains are connected in order through all five
groups, that every flop shifts with ``scan_en`` and ``test_mode`` at 1 and
every clock gate open, that the lockup latches hand each bit over between
staggered groups, and whether the tester's strobe reads the right bit for the
modeled stagger. It does not show clock tree insertion delay or skew inside a
group, hold inside a group or across the boundary, or the real arrival
windows. Those belong to shift-mode timing and to the shift window script on
flat timing. A hold violation on a scan path would pass this simulation.

Results
~~~~~~~

Chains 0 to 5 hold 2,288 flops, chains 6 to 10 hold 2,284 and chain 11
holds 2,283 (453 or 452 in each slice segment, 476 or 475 in the top's). In
every passing run each chain's measured latency equalled its length, only
chain 11 came out inverted, and each run took 2,596 edges.

.. list-table::
   :header-rows: 1

   * - top netlist
     - slice netlist
     - delay line
     - strobe
     - ``scan_out`` change after its edge
     - result
   * - ``3_place``
     - ``3_place``
     - FF
     - 8.0 ns
     - 5.64 ns
     - pass, 12 of 12 chains
   * - ``3_place``
     - ``3_place``
     - SS
     - 8.0 ns
     - 8.92 ns
     - fail, every chain one bit late
   * - ``3_place``
     - ``3_place``
     - SS
     - 10.0 ns
     - 8.92 ns
     - pass, 12 of 12 chains
   * - ``4_cts``
     - ``4_cts``
     - FF
     - 8.0 ns
     - 5.64 ns
     - pass, 12 of 12 chains
   * - ``4_cts``
     - ``4_cts``
     - SS
     - 10.0 ns
     - 8.92 ns
     - pass, 12 of 12 chains
   * - ``4_cts``
     - ``6_final``
     - FF
     - 8.0 ns
     - 5.64 ns
     - pass, 12 of 12 chains
   * - ``4_cts``
     - ``6_final``
     - SS
     - 8.0 ns
     - 8.92 ns
     - fail, every chain one bit late
   * - ``4_cts``
     - ``6_final``
     - SS
     - 10.0 ns
     - 8.92 ns
     - pass, 12 of 12 chains

The top has not been routed yet, so the shift simulation on the final
netlists of both levels, which the hand-off needs, has not run. The latest
runs use the top's clock tree stage (``4_cts``) with the routed slice.

The SS runs at 8.0 ns fail because the strobe comes before ``scan_out``
changes. Each group's clock then rises a whole step (1.6 ns) after the one
before it, so the top's clock rises 6.4 ns after ``test_clk`` and its lockup
latches open 2.5 ns later, even before any tree delay. The integration
notes take a step of about 940 ps at SS for their strobe, and the netlist's
step of 20 cells is 1.6 ns at the modeled cell delay. This is a listed miss. A strobe of 10.0 ns lies
inside both modeled windows (5.64 to 10.64 ns at FF, 8.92 to 13.92 ns at SS),
but the insertion delay of the top's tree moves both windows later, so the
strobe must be set from flat timing at FF and SS.

Note that the clock tree builder names a buffer and its output net alike, and
Verilog does not accept a net and an instance of one name in one module. The
netlist written from the database for this simulation therefore renames each
such net (990 at the top's ``4_cts``). A netlist that the flow writes itself
keeps the clash, and ``SHIFT_SIM_FROM_DB=1`` makes the simulation write its
own.

Bad inputs
~~~~~~~~~~

``make shift-sim-bad`` runs the simulation twice on a netlist that a script
has edited in the build folder, each time with 64 bits of ``0011``. It passes
only when the simulation fails on the edited chain and on no other.

.. list-table::
   :header-rows: 1

   * - bad input
     - edit of the slice's database
     - expected failure
   * - ``shift_sim_lockup_open_high.tcl``
     - lockup latch of chain 3 made a ``DHLx1``, open while its clock is high
     - chain 3 four flops short, one for each slice
   * - ``shift_sim_swap_scan_inputs.tcl``
     - flops 10 and 20 of chain 5 swap their scan inputs
     - chain 5 forty flops short, flops 10 to 19 of each slice being cut out
       into a loop

On the ``3_place`` and ``4_cts`` netlists of both levels, and on the top's
``4_cts`` with the slice's ``6_final``, with the delay line at FF, chain 3 of
the first came out with a latency of 2,284 for 2,288 flops and chain 5 of the
second with 2,248, every other chain passed, and both targets passed. With a
zero-delay delay line the first bad input would pass, because every group's
edge would then come at one time, 20 ps before the earlier group's last flop
changes.

Reset simulation
----------------

What is simulated
~~~~~~~~~~~~~~~~~

The RTL of the top, with the slices, our SRAM models and the kit models of the
cells that the RTL instantiates (clock muxes, clock gates, delay cells). Icarus
cannot parse two constructs of the RTL: a double variable index into a packed
array in ``tbm_distributor`` and an enumeration assigned from a condition in
``tbm_ring_head``. Yosys therefore elaborates the RTL with ``read_slang`` and
writes it out after ``proc`` alone, without optimization or mapping, and
Icarus simulates that. Each register keeps its RTL name. Note that a
condition becomes a multiplexer, so an unknown select gives an unknown result
where an ``if`` in the RTL would have taken its ``else`` branch. The
simulation is therefore slightly more pessimistic than the RTL.

Sequence
~~~~~~~~

Every input starts unknown, except ``test_mode`` and ``scan_en``, which are 0
throughout as in function. ``test_clk`` and ``scan_in`` are never driven.

.. list-table::
   :header-rows: 1

   * - time (ns)
     - event
   * - 0
     - ``core_clk`` (909 ps) and ``ring_clk`` (4.0 ns) start
   * - 10.1
     - both resets fall between clock edges; the quad and command valids,
       ``axi_bvalid`` and ``axi_rvalid`` go to 0 and ``ring_in`` to idle,
       because the senders, the L2's port and the ring are reset with the
       block; every data input stays unknown
   * - 10.1 plus 3 core edges
     - quad and command readies must be 0
   * - 10.1 plus 8 core and 2 ring edges
     - checking starts
   * - about 62
     - ``core_rst_n`` rises, AXI readies go to 1, and 2.3 ns later
       ``ring_rst_n`` rises
   * - 64 core edges later
     - values reported below are taken
   * - then
     - the core reset alone for 20 core edges, then the ring reset alone for
       6 ring edges, each followed by idle cycles

At each reset pin's fall the AXI valid and ready outputs and ``ring_out`` must
be 0 at once (the interface specification, section Resets). From the start of
checking to the end, every control output is sampled between the edges of
both clocks and must be 0 or 1.

Control outputs
~~~~~~~~~~~~~~~

Control outputs are those that the receiver reads in every cycle: the
handshake valids and readies, the ring byte, whose 0x00 is idle, and the AXI
burst lengths. The AXI addresses, IDs, write data and ``axi_wlast`` are
payload that a valid qualifies, and ``scan_out`` is a test output. They are
reported but not checked.

.. list-table::
   :header-rows: 1

   * - output
     - class
     - after reset
   * - ``quad0_ready`` to ``quad3_ready``, ``cmd_ready``
     - control
     - 1
   * - ``ring_out``
     - control
     - 0x00
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``
     - control
     - 0
   * - ``axi_bready``, ``axi_rready``
     - control
     - 1
   * - ``axi_awlen``, ``axi_arlen``
     - control
     - 15
   * - ``axi_wlast``
     - payload
     - 0
   * - ``axi_awaddr``, ``axi_wdata``, ``axi_araddr``, ``axi_arid``
     - payload
     - unknown
   * - ``scan_out``
     - test
     - 0

``make reset-sim`` passed with no unknown sample. Every control output was
known from the 3rd ``core_clk`` edge after the first reset pin fell, and the
AXI outputs and ``ring_out`` from the pin itself.

The bad input ``reset_sim_ingress_unreset.sv`` holds the entry valid flags
of quad port 2 unknown through the reset, as they would be without one.
``make reset-sim-bad`` passes only when the simulation then fails on
``quad2_ready`` and on no other output.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - result file in ``build/sim``
   * - ``make reset-sim``
     - ``reset_sim.txt``
   * - ``make reset-sim-bad``
     - ``reset_sim_bad.txt``
   * - ``make shift-sim``
     - ``shift_sim_FF.txt`` (``shift_sim_SS.txt`` with ``SHIFT_SIM_CORNER=SS``)
   * - ``make shift-sim-bad``
     - ``shift_sim_bad.txt``

``SHIFT_SIM_STAGE`` and ``SHIFT_SIM_SLICE_STAGE`` name the netlist stage of
each level (``6_final`` by default), and ``SHIFT_SIM_STROBE`` the strobe in
ns after the launching edge (10.4 by default). Each result file starts with one verdict
line, PASS or FAIL, followed by the table of the run. A missing netlist,
database or chain order file, a compile error, a time-out (90 minutes) or an
unparsed report is a FAIL. A shift simulation of the top takes about 20
minutes.
