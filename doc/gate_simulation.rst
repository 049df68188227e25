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
netlist under ``u_slice0`` to ``u_slice3``. Both netlists are written from
the stages' databases into the build folder (``tb/gate/write_netlist.tcl``),
and every cell carries the delay that flat timing gives it at FF or at SS.
Cells are the kit's Verilog models. The kit ships RVT models only, so the LVT
and SLVT cells take the RVT model of the same function under their own names.

The testbench drives the pins as a tester does in shift. ``test_mode`` and
``scan_en`` are 1, both resets are held inactive, ``core_clk`` and
``ring_clk`` are held low and every functional input is 0. ``test_clk`` runs
at 5.0 ns and ``scan_in`` is driven 2.5 ns after each rising edge, as the
integration notes (section Test) give it. ``scan_out`` is strobed at the time
after the launching edge that the shift constraints set for the tester
(``set strobe`` in ``constraints/igloo_tbm_shift_strobe.sdc``, 12.03 ns at
present). The simulation takes the strobe from there and has none of its own.

Each chain gets its own pattern, so that two crossed chains cannot hide each
other:

#. a header of eight bits, ``1 1 0``, the chain number in four bits and ``0``;
#. a walking one, a 1 followed by 1, 2 and up to 8 zeros (44 bits);
#. ``0011`` repeated for 256 bits, starting at phase k on chain k.

Shifting then goes on until the whole pattern has left the longest chain,
about 2,600 edges in all.

Shift logic only
~~~~~~~~~~~~~~~~

With ``scan_en`` and ``test_mode`` at 1, every scan flop takes ``SI`` and
every clock gate is held open by ``SE``, so the logic in front of the flops'
``D`` pins and the gates' ``ENA`` pins cannot change what shifts. The netlist
writer keeps every cell that drives, through any number of cells, the clock,
``SI`` or ``SE`` of a scan flop, any pin of a latch or another register, the
``CLK`` or ``SE`` of a clock gate, a slice's ``clk``, ``rst_n``,
``test_mode``, ``scan_en`` or ``scan_in``, or ``scan_out``. It removes the
rest, the SRAMs included, from its copy. A ``D`` or ``ENA`` left without a
driver is unknown in the simulation, so a flop that took ``D`` or a gate that
closed would send an unknown bit down its chain and fail it.

At the top's ``4_cts`` and the slice's ``6_final`` the simulation keeps 8,684
of the top's 39,490 instances and 9,372 of the slice's 79,758, fill and tap
cells included. The slice's are 5,430 scan flops, 3,155 ``HB4xp67`` hold
cells on scan connections, the clock tree and the 12 lockup latches.
``SIM_KEEP_ALL=1`` keeps every cell. That takes much longer, because Icarus
searches a whole scope for each annotated instance, and it has not been run
on the chip.

The writer also gives a plain name to every instance whose name needs
escaping, because Icarus reports an error for an SDF instance name with an
escaped dot or bracket. It writes a map of the old and new names. A net
that shares its name with an instance, as the clock tree builder makes them,
gets a suffix, since Verilog does not accept both in one module.

Delays
~~~~~~

The delays come from one ``sta`` session of the flat chip
(``tb/gate/write_sdf.tcl``). It loads the chip as the flat timing check does
(``scripts/flat_design.tcl``): both netlists, the kit's Liberty at FF or SS,
the chip's SPEF from the checks' views, and the shift constraints with
propagated clocks. It fails if a loaded net has no parasitics, and writes the
chip's SDF with ``write_sdf``. The testbench annotates it with
``$sdf_annotate`` at time 0 and the simulation is compiled with
``-gspecify -Tmax``, so each arc takes the late delay of its SDF triple.
The SDF carries no derate, so the simulation has no on-chip variation.

Icarus annotates ``IOPATH`` delays of cells with specify paths, and
``INTERCONNECT`` delays only with ``-ginterconnect`` and only between pins of
one module, which fails on every net across a slice's port.
``tb/gate/fold_sdf.py`` therefore rewrites the SDF for Icarus:

* the wire delay to each load pin is added to every arc of that cell that
  starts at the pin, the rising or the falling wire delay according to the
  edge that the Liberty arc turns into each output edge;
* the wire from a driver to an output port is added to the driver's arcs
  when the port is its only load;
* a cell's conditional arcs are dropped where the cell has a plain arc
  between the same pins, which ``write_sdf`` writes as the widest of them,
  and are merged into one plain arc otherwise;
* timing checks are dropped, as Icarus does not run them.

A wire that ends at a pin from which no arc starts cannot be annotated this
way. These are the ``D``, ``SI`` and ``SE`` pins of flops and the ``ENA``
and ``SE`` pins of clock gates, so each scan bit reaches the next flop's
``SI`` a few picoseconds early. That makes the simulation slightly
pessimistic for hold on scan connections, and the report counts these wires.

The cell models need three changes for this. Icarus does not accept an
edge-sensitive path under ``ifnone``, which only the asynchronous flops
use, so those lines go. The clock gate keeps only its plain path from
``CLK`` to ``GCLK``, because Icarus would take the conditional falling-edge
paths beside it. The models use a precision of 1 fs, so that rounding some 40
arcs on a clock path stays well under a picosecond.

The annotation is checked three ways, and any miss is a FAIL:

#. every specify path of every simulated cell must have its arc in the SDF,
   and every arc in the SDF must find its path;
#. Icarus must report no SDF error or warning;
#. the simulation must repeat flat timing, without derates, to within 1 ps.
   The ``sta`` session writes the latest rising arrival after the
   ``test_clk`` edge at the buffer that drives each group's chain 0 lockup
   latch, and the latest rise and fall at each ``scan_out`` pin. The
   testbench measures the same times.

What is checked
~~~~~~~~~~~~~~~

The length of chain k is taken from the chain order files that the stitching
script writes at each level. It is four times the flops of slice segment k
plus the flops of top segment k. The lockup latches add no cycle. The bit
strobed after edge e must be the bit captured at edge e - N + 1, inverted
when N is odd, because every ``SDFH`` flop inverts (the specification, section
Scan). This is the bit that edge e shifted out of the chain. The testbench
also measures the latency on its own: it is the smallest shift, with either
inversion, at which the whole strobed stream matches the stream that went
in. A chain passes when the measured latency equals N, its inversion equals
the parity of N, and every bit from strobe N - 1 on is the expected one. An
unknown bit on ``scan_out`` after strobe N - 1 is a miss.

The testbench also records when each ``scan_out`` changes after the
``test_clk`` edge that launched the bit. The strobe must fall after the
latest such change and before the earliest change of the next edge.

The simulation shows that the chains are connected in order through all five
groups, that every flop shifts with ``scan_en`` and ``test_mode`` at 1 and
every clock gate open, that the lockup latches hand each bit over between
the staggered groups, and that the tester's strobe reads the right bit, all
with the cell and wire delays of flat timing at one corner. It does not show
on-chip variation, clock uncertainty or the spread between early and late
delays, which shift-mode timing and the ``scan_out`` window check cover.

Results
~~~~~~~

Chains 0 to 5 hold 2,288 flops and chains 6 to 11 hold 2,284 (453 or 452 in
each slice segment, 476 in the top's). Each run below took 2,596 edges, and
in every passing run each chain's measured latency equalled its length, with
no chain inverted since every length is even. The runs below used the earlier strobe of 11.4 ns.

.. list-table::
   :header-rows: 1

   * - top netlist
     - slice netlist
     - corner
     - ``scan_out`` change after its edge
     - result
   * - ``3_place``
     - ``6_final``
     - FF
     - 7.32 to 8.63 ns on chains 5 to 11, none on chains 0 to 4
     - fail, 12 of 12 chains
   * - ``4_cts``
     - ``6_final``
     - FF
     - 6.961 to 7.049 ns
     - pass, 12 of 12 chains
   * - ``4_cts``
     - ``6_final``
     - SS
     - 11.775 to 11.937 ns
     - fail, every chain one bit late
   * - ``5_1_grt``
     - ``6_final``
     - FF
     - 6.961 to 7.049 ns
     - pass, 12 of 12 chains
   * - ``5_1_grt``
     - ``6_final``
     - SS
     - 11.775 to 11.937 ns
     - fail, every chain one bit late

From ``4_cts`` on, every run repeated flat timing to within 0.1 ps at the
five clock drivers and at every ``scan_out`` change, and every arc of every
simulated cell was annotated (46,162 cells with the top's ``4_cts``, 46,207
with its ``5_1_grt``). The top's ``3_place`` netlist has no clock tree, so
its flops and latches hang on one unbuffered clock net with nanoseconds of
wire delay (``scan_out`` of chains 0 to 3 changes 15.4 ns after the edge in
flat timing), and no chain shifts correctly. Only ``4_cts`` and later stages
can be simulated with wire delays.

The shift clocks reached the driver of each group's chain 0 lockup latch at
these times after ``test_clk`` with the top's ``4_cts``. With its
``5_1_grt`` the slices' clocks came 40 to 85 ps earlier at FF and the top's
at the same time.

.. list-table::
   :header-rows: 1

   * - group
     - FF
     - SS
   * - ``u_slice0``
     - 0.399 ns
     - 0.648 ns
   * - ``u_slice1``
     - 1.307 ns
     - 2.620 ns
   * - ``u_slice2``
     - 2.215 ns
     - 4.569 ns
   * - ``u_slice3``
     - 3.121 ns
     - 6.526 ns
   * - top
     - 4.345 ns
     - 9.065 ns

The SS runs fail because the strobe comes 0.37 to 0.54 ns before
``scan_out`` changes, so every chain reads the bit of the edge before. This
is a listed miss. A strobe serves both corners only if it falls after the
latest change at SS (11.937 ns) and before the earliest change of the next
edge at FF (5 + 6.961 = 11.961 ns). That leaves 24 ps without on-chip
variation, clock uncertainty or tester skew, and nothing once the late
derate of 5% moves the SS change about 0.6 ns later. The top's stagger of
four steps, its tree and the half period before its lockup latches open add
up to 7.0 ns at FF and 11.9 ns at SS, and that spread of 4.9 ns is almost a
whole test period. One strobe for both corners therefore needs a shorter
path to ``scan_out`` at SS or a different strobe at each corner.

On the final netlists of both levels (run top_shortresets), with the delays
of flat timing written as SDF and the strobe at 12.03 ns, each run took
2,596 edges:

.. list-table::
   :header-rows: 1

   * - corner
     - ``scan_out`` change after its edge
     - result
   * - FF
     - 6.810 to 6.913 ns
     - fail, 12 of 12 chains, 145 to 152 wrong bits each: the next edge's
       bit arrives at 11.81 to 11.91 ns, before the strobe. Chains 0, 2, 4,
       6, 8 and 10 match their pattern at a latency one less than their
       length, the others at no latency.
   * - SS
     - 11.552 to 11.725 ns
     - pass, 12 of 12 chains at the latency of their length

The shift clocks reached the driver of each group's chain 0 lockup latch at
0.319, 1.224, 2.130, 3.078 and 4.239 ns after ``test_clk`` at FF and at
0.514, 2.470, 4.408, 6.430 and 8.875 ns at SS, for ``u_slice0`` to
``u_slice3`` and the top. Both runs agreed with flat timing within 0.1 ps
at the clock drivers and at every ``scan_out`` change. The FF miss is a
listed miss, the same as the ``scan_out`` window check's.

Bad inputs
~~~~~~~~~~

``make shift-sim-bad`` runs the simulation twice on a netlist that a script
has edited in the build folder, each time with 64 bits of ``0011`` and with
the SDF of the unedited chip. It passes only when the simulation fails on
the edited chain and on no other.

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

The edited latch takes the delays of the ``DLLx1`` that it replaces, which
has the same arcs. The swapped flops keep their own delays, and only the
wires into their ``SI`` pins, which are not annotated anyway, change.

With the top's ``4_cts`` and the slice's ``6_final`` at FF, chain 3 of the
first came out with a latency of 2,284 for 2,288 flops and chain 5 of the
second with 2,248, every other chain passed, and both targets passed. The
latch of the wrong phase is open while its slice's clock is high, so the
next slice's flop takes the bit that the same edge launched, and the chain
loses one flop in each slice.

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

``SHIFT_SIM_STAGE`` and ``SHIFT_SIM_SLICE_STAGE`` name the stage of each
level (``6_final`` by default), and ``SHIFT_SIM_CORNER`` the corner of the
delays (FF by default). The shift targets first build the checks' flat views
of those stages (see the own checks, section Running them) with a second
make, and then write the corner's SDF into ``build/sim`` unless it is newer
than the views, ``scripts/flat_design.tcl``, ``tb/gate/write_sdf.tcl`` and
the shift constraints. The good and the bad runs share that SDF. Each result
file starts with one verdict line, PASS or FAIL, followed by the table of the
run and the largest gap to flat timing. The comparison with flat timing is in
``against_sta.txt`` and the annotation report in ``annotation.txt`` in the
run's folder.

A missing database, view or chain order file, a failed ``sta`` session, an
SDF that cannot be parsed or folded, a missing annotation, an SDF message
from Icarus, a compile error, a time-out (90 minutes) or an unparsed report
is a FAIL. The flat ``sta`` session takes about three minutes and 2.6 GB,
and the simulation 11 to 14 minutes and 0.8 GB.
