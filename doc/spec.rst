Igloo-TBM specification
=======================

Igloo-TBM is the tile-buffer bank mapper of a tile-based mobile GPU. One block
serves a cluster of four shader cores, and a GPU has two of them. Every core
can hand over one 2x2 quad at one sample index a clock. The block therefore
takes 16 samples a cycle, which is 17.6 Gsamples/s at 1.1 GHz. The block keeps
four 16x16 tiles at 4x MSAA with RGBA8 color and D24S8 depth and stencil for
every sample. It runs the stencil, depth and blend read-modify-write on them,
loads and stores whole tiles over AXI4 to the L2, and is the head node of the
GPU's control ring.

Ports, encodings, ordering and the behaviour seen at the ports are given in
the interface specification (Igloo-TBM interface), and this page does not
repeat them.

Levels and names
----------------

We build the block in ASAP7 with OpenROAD-flow-scripts as two levels. The
slice is hardened once and placed four times in the top.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - macros
     - flops (budget)
   * - top
     - ``igloo_tbm``
     - 1
     - 15,000
     - 8 ``fakeram7_256x32``
     - 5,300
   * - slice
     - ``tbm_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 27,000
     - 8 ``fakeregfile_128x64``
     - 5,800

``u_slice0`` to ``u_slice3`` hold the tiles of slots 0 to 3. The two modes are
``func`` and ``shift``, and the clocks are ``core_clk``, ``ring_clk`` and
``test_clk``. Top port names begin with ``quad``, ``cmd``, ``ring``, ``axi``
and ``scan`` by interface.

The slice parameter ``BLEND_LANES`` is 4 (planned) or 2. It is set once, after
the first synthesis, to the value whose slice cell count comes nearest 27,000.
Because lane i always serves pixel i of a quad, three lanes would fill no
faster than two. With two lanes a blended quad occupies the blend lanes for
two cycles and the slice holds ``quad_ready`` low in the second, which halves
the peak rate of blended quads. Unblended quads pass at one a cycle with
either value. The first synthesis gave 36,994 slice cells with four lanes and
35,009 with two, so ``BLEND_LANES`` is 2 (run slice_place_bl4). Both counts
are about 30% over the estimate, and the outlines below grow with them.

With two lanes, lanes 0 and 1 of a blended quad blend in the quad's own cycle
and land 7 cycles after it entered. Lanes 2 and 3 stay a second cycle in C4
and use the blend lanes of lanes 0 and 1 in the next cycle, so they land
after 8 cycles. A lane whose source alpha is 255 blends like a replace and
does not wait.

The slice
---------

Bank mapping
~~~~~~~~~~~~

A slice keeps its tile in eight two-port 128x64 banks (``tbm_sram_2p128x64``),
one sample a word, with the color in the upper half and depth and stencil in
the lower half. Sample s of pixel (x, y) is placed in bank (x[0] + 2 y[0] +
2 s) mod 8 at row {y[3:0], x[3:1]}, which is row 8 y + x div 2. Every bank and
row holds exactly one sample of the tile.

Because the skew rotates over x, y and the sample index, the four pixels of a
quad at one sample index fall in four different banks, and so do the eight
samples of two horizontally adjacent pixels. Neither quads nor resolve ever
wait for a bank. Lane i serves pixel (i mod 2, i div 2) of every quad and
therefore reads only banks i, i+2, i+4 and i+6 (mod 8). Lanes 0 and 2 use the
even banks and lanes 1 and 3 the odd ones. The slice is therefore built as an
even half and an odd half. The return select of a lane spans the four banks of
its half (4:1), and a resolve sample position chooses between two banks by
y[0].

As an example, take the quad at qx = 3, qy = 5 with sample index 2:

.. list-table::
   :header-rows: 1

   * - lane
     - pixel (x, y)
     - bank
     - row
   * - 0
     - (6, 10)
     - (0 + 0 + 4) mod 8 = 4
     - 8 x 10 + 3 = 83
   * - 1
     - (7, 10)
     - (1 + 0 + 4) mod 8 = 5
     - 83
   * - 2
     - (6, 11)
     - (0 + 2 + 4) mod 8 = 6
     - 8 x 11 + 3 = 91
   * - 3
     - (7, 11)
     - (1 + 2 + 4) mod 8 = 7
     - 91

A resolve of the pixel pair (6, 10) and (7, 10) reads row 83 of all eight
banks. Samples 0 to 3 of the even pixel come from banks 0, 2, 4 and 6, and
those of the odd pixel from banks 1, 3, 5 and 7. On row y = 11 the even
pixel's samples move to banks 2, 4, 6 and 0, which is the 2:1 choice by y[0].
Resolve beat j reads row j, and a tile resolves in 128 cycles in raster order.

Pipeline
~~~~~~~~

A quad enters the input register at edge 0 and takes one stage a cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - C0
     - slice input register
   * - C1
     - bank map, read address to the banks, which read at the end of C1
   * - C2
     - the 4:1 return select into the lane registers, and the hazard lookup,
       whose one-hot selects are registered
   * - C3
     - forwarding merge, stencil and depth test, stencil update
   * - C4
     - blend source terms, outside the loop
   * - C5
     - blend loop, one partial-product tree
   * - C6
     - write crossbar and masks into the write registers
   * - C7
     - bank write, the write lands at edge 7

A blended write therefore lands seven cycles after its quad entered the slice,
or eight for lanes 2 and 3 of a blended quad with two blend lanes, against a
limit of nine.

The built slice differs from the plan in two places. The hazard lookup runs
in C2 instead of C1, so that C3 only selects, and the k = 1 color path loads
A's blend result straight into B's C4 destination register, so that C5
starts from a register.

Depth and stencil close a one-cycle loop at C3, and blended color a one-cycle
loop at C5, so quads never stall on a hazard. Quad B that follows quad A on
the same sample k cycles later takes A's result as follows:

.. list-table::
   :header-rows: 1

   * - k
     - depth and stencil for B
     - color for B
   * - 1
     - C3 loop register
     - A's C5 result, into B's C4 destination register
   * - 2
     - ``tbm_hazard`` at C3
     - C5 loop register, into the C4 destination register
   * - 3 to 6
     - ``tbm_hazard`` at C3
     - ``tbm_hazard`` at C3
   * - 7 and more
     - the bank
     - the bank

``tbm_hazard`` keeps, for each lane, the results in flight and forwards the
newest value of a sample. B reads the bank at edge k + 1 and A's write lands
at edge 7. Because a bank returns the old word when a read and a write of one
row share an edge, B reads a stale word for every k up to 6, so A's result
must stay in the table until the quad six cycles behind it has merged. With
two blend lanes, lanes 2 and 3 of a blended quad land one edge later, and
their results stay one cycle longer. The Murphi model of the pipeline follows
one lane of the slice as built, register by register, and checks k = 1 to 8
at both blend lane counts (see the model checking page).

Blend arithmetic
~~~~~~~~~~~~~~~~

Each color channel c of a blended sample becomes

   min(255, src_c + div255(dst_c x (255 - src_a))),
   with div255(p) = (257 (p + 128)) >> 16,

where src is the quad's premultiplied color and dst the stored one. div255 is
p / 255 rounded to nearest for every product of two 8-bit values. The
interface specification, section Sample processing, gives the full rule.

A plain chain of the 8x8 multiply, the divide by 255 as two 16-bit adds, the
source add and saturation takes about 1,050 ps at SS (estimate), against
882 ps that are left of 909 ps after uncertainty. Because the whole result is
one sum, we fold it into a single tree with one carry-propagate add:

   out_c = min(255, (dst_c x m + K) >> 16),
   m = 257 (255 - src_a),  K = src_c x 65,536 + 32,896.

C4 forms m and K, which do not depend on the destination. The factor m is
simply 255 - src_a written twice side by side. C5 sums the eight partial
products of dst_c x m and K in one carry-save tree, makes one 25-bit
carry-propagate add and saturates when bit 24 of the sum is set. The
forwarding mux for the k = 1 case sits in front of the partial products. The
source alpha is blended with the same formula.

.. list-table::
   :header-rows: 1

   * - channel
     - src
     - dst
     - dst x 127
     - div255
     - out
   * - R
     - 64
     - 200
     - 25,400
     - 100
     - 164
   * - G
     - 32
     - 100
     - 12,700
     - 50
     - 82
   * - B
     - 0
     - 50
     - 6,350
     - 25
     - 25
   * - A
     - 128
     - 255
     - 32,385
     - 127
     - 255

In this example src_a = 128, which gives 255 - src_a = 127 and m = 32,639. For
the red channel the tree adds 200 x 32,639 + 64 x 65,536 + 32,896 =
10,755,000, and 10,755,000 >> 16 = 164.

Commands in the slice
~~~~~~~~~~~~~~~~~~~~~

A command reaches the slice on ``ctl_*`` as the opcode and ``cmd_data[39:8]``.
The slice takes a command only when none is in progress, and a quad and a
command taken in the same cycle are ordered quad first. It then holds
``quad_ready`` low, waits until the quads in its pipeline have landed their
writes, and carries the command out.

.. list-table::
   :header-rows: 1

   * - command
     - what the slice does
     - cycles for a tile
   * - clear
     - writes the depth, stencil and clear color into one row of all eight
       banks a cycle
     - 128
   * - load
     - writes the two samples of each ``ld_data`` beat as they arrive, always
       into two different banks
     - 512 at full rate
   * - store with resolve
     - reads one row of all eight banks a cycle and sends the two filtered
       pixels on ``res_data``
     - 128
   * - store raw
     - reads one sample a cycle and sends it on ``res_data``
     - 1,024
   * - set stencil state, set clear color
     - updates the slot's state registers, which the slice holds
     - 1

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tbm_bank_map``
     - sample address to bank and row
   * - ``tbm_read_xbar``
     - return select from the banks to the four lanes and to the eight resolve
       sample positions
   * - ``tbm_hazard``
     - table of writes in flight for each lane, forwarding the newest value
   * - ``tbm_depth_lane`` (x4)
     - D24S8 stencil and depth test and stencil update
   * - ``tbm_blend_lane`` (x ``BLEND_LANES``)
     - RGBA8 source-over blend
   * - ``tbm_write_xbar``
     - lanes to banks with bit masks for color, depth and stencil, or both
   * - ``tbm_resolve``
     - two pixels a cycle, box filter of four samples per channel
   * - ``tbm_slice_ctrl``
     - clear, load and store sequencing and the quad stop around them
   * - ``tbm_sram_2p128x64`` (x8)
     - wrapper of one bank

The top
-------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tbm_quad_ingress`` (x4)
     - two-entry skid buffer on each quad port, so that ready comes from a flop
   * - ``tbm_distributor``
     - 4x4 crossbar from ports to slices by slot, at most one quad a cycle into
       each slice, round-robin between ports and in order within a port
   * - ``tbm_cmd``
     - decodes tile commands and orders them against quads of the same slot
   * - ``tbm_stage``
     - load and store staging in the eight 256x32 SRAMs
   * - ``tbm_axi_master``
     - AXI4 reads for loads and writes for stores
   * - ``tbm_ring_head``
     - ring node and its registers on ``ring_clk``, crossing to the core by
       request and acknowledge through ``tbm_sync_2ff``
   * - ``tbm_clock_ctrl``, ``tbm_reset_sync``
     - shift delay line, clock muxes, clock gates and reset synchronizers

``tbm_cmd`` passes a command to its slice only after every quad for that slot
accepted in an earlier or the same cycle has entered the slice, and quads for
the slot accepted later wait behind it. Four staging SRAMs form a 256x128 load
buffer and four a 256x128 store buffer. Data passes straight through while the
far side is ready, and the buffers take it only under back-pressure. A load
therefore runs at two samples a cycle with one single-port buffer. Resolve
data is packed to 128-bit beats before staging.

A load's first read request waits for the write responses of every store
accepted before it, whatever the slots. AXI gives no order between a read and
an earlier write on another channel. Without this wait a load could overtake
an earlier store to the same address and fill the tile with the old data.
The other memory order rules of the interface specification (section
Ordering) follow from the Murphi ordering model's counterexamples: reads go
out only once the slice has taken its load, stores wait for earlier loads'
last read data, all writes share one AXI ID, and a store whose range overlaps
an earlier store's waits for its last write response.

Each buffer is split into a 64-word region per slot, and a load issues only
the reads that its region has room for. A store's write addresses go out up
to two bursts ahead of their data, so without the regions a beat of one slot
could fill the shared buffer while it waits behind another slot's write
response, and the two would deadlock (case O6 of the ordering model). Because
one beat that waits in a buffer costs a write and a read of its single-port
SRAM, several slices storing at once share the AXI write channel at 0.62 to
0.73 beats a cycle, not one. One slice alone resolves at the full rate.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - used by
   * - ``core_clk``
     - 909 ps
     - 27.3 ps
     - slices, distributor, command unit, staging, AXI master
   * - ``ring_clk``
     - 4.0 ns
     - 120 ps
     - ring head
   * - ``test_clk``
     - 5.0 ns
     - 150 ps
     - every flop, in ``shift`` only

The three clocks are mutually asynchronous. Hold uncertainty is 8 ps. Setup is
signed off at SS (0.63 V, 100 C), hold at SS and FF, and power at TT. The
crossings between ``ring_clk`` and ``core_clk`` go through ``tbm_sync_2ff``
and are bounded by ``set_max_delay`` of 0.9 ns, as are the reset pins.

The slice has one clock port, ``clk``. Its SDC names that clock ``core_clk``
in ``func`` and ``test_clk`` in ``shift``, and the same limits apply at both
levels. In ``func`` the top's tree delivers ``core_clk`` to each slice's
``clk`` pin earlier than to the top's own flops by the slice's own insertion
delay. Flops on both sides of the boundary then see one clock edge, and the
budgets in `Slice boundary`_ count no skew between them. Only flat timing of
both levels shows whether the trees achieve it.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - resets
     - timed paths
   * - ``func``
     - 0
     - 0
     - driven
     - every functional path
   * - ``shift``
     - 1
     - 1
     - held inactive
     - scan paths only, on five staggered shift clocks

Sign-off holds ``test_mode`` and ``scan_en`` by case analysis in both modes.
``test_mode`` opens every clock gate through its test enable and switches six
clock muxes at the top, one for the top's core flops, one for the ring flops
and one for each slice's ``clk``. In ``shift`` each mux output carries a
generated clock of its own, and the port registers of every clock then lie in
one group. ``scan_in`` and ``scan_out`` are timed from the ``test_clk`` pin, where the
tester drives and strobes them.

Capture with staggered clocks is not a timed mode. A capture cycle would
launch and capture functional paths between groups up to four steps apart, and
no constraint covers those paths in either mode.

Resets
~~~~~~

Each domain has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``.
It asserts at the pin without a clock and is released through
``tbm_reset_sync``, whose two non-scan flops with an asynchronous clear stay
out of the chains. ``tbm_reset_sync`` gives ``rst_async_n``, which follows the
pin at once, and ``rst_sync_n``, which asserts and releases at clock edges.
Every other flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. A slice takes a registered copy of the core reset on its
``rst_n``.

``quadN_ready`` and ``cmd_ready`` fall at a ``core_clk`` edge from flops,
never through an asynchronous gate. A sender is not reset with the block, and
a ready that fell inside its setup window could leave the sender's queue
corrupt. The logic behind those ports enters its reset no earlier than the
edge at which its ready falls, so no port accepts a transfer while the logic
behind it is in reset. A transfer accepted between the fall of the pin and the
fall of ready is discarded with the rest of the core state. The AXI valid and
ready outputs are gated by ``rst_async_n`` at once, because ``core_rst_n`` is
also the reset of the AXI link and the L2's port is reset with it.

A reset of one domain alone leaves the other running:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core alone
     - Readies fall at an edge, AXI outputs fall at once and every burst in
       flight is abandoned on both sides. The quad path, commands in progress,
       staging, AXI master, counters, error log and per-slot state are
       cleared. The tile contents are not reset. The ring keeps running and
       answers accesses to core registers with an error.
   * - ring alone
     - ``ring_out`` goes idle at once, a request in progress is dropped and
       ``SCRATCH`` is cleared. The core domain keeps running, its counters
       included.

The interface specification, section Resets, gives the exact edges and what a
sender sees.

Floorplan
---------

Slice
~~~~~

A slice is about 82 x 124 um (1:1.5) at 48% utilization, counted as
standard-cell area over the core area less the macros. The synthesized area
sets the final size (see `Slice outline`_). A column of four banks is 134.4 um
tall and does not fit. The banks therefore stand in four columns of two across
the middle of the slice, 67.2 um tall. The even half lies to the west and the
odd half to the east. In each half two columns face a channel that holds the
half's two lanes, its return selects and its share of the write crossbar. The
macros have their pins on their west edge on M4, which runs horizontally. They
stand upright, and the western column of each pair is mirrored to face the
channel.

The quad input, bank map and hazard tables sit in a band along the north edge
under the quad pins, and resolve and load in a band along the south edge over
their pins. The two bands share the 56.8 um of height that the banks leave.

.. list-table::
   :header-rows: 1

   * - edge
     - slice pins
   * - north
     - ``quad_*``, ``ctl_*``, ``sts_busy``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``
   * - south
     - ``res_*``, ``ld_*``
   * - west
     - ``scan_in[11:0]``
   * - east
     - ``scan_out[11:0]``

Top
~~~

The top is about 420 x 210 um. The four slices sit in a row across its middle
with 12 um channels, a little north of centre. Each slice's scan-in pins face
the previous slice's scan-out pins across the channel.

The north strip holds the quad ingress buffers and the distributor, with each
distributor output over its slice's quad pins. The west band holds the command
port, the ring head, the clock control with its delay line, and the test pins.
The south strip, about 50 um tall, holds the staging SRAMs upright in a row
near the AXI pins, with the load and store logic beside and above them facing
the slices' south pins. The top registers every slice input and the resolve
data next to the slice's pins; the slices' handshake outputs reach the top's
control logic first (see `Slice boundary`_). Every top port register sits at
its edge.

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - rails
     - rails
   * - M3 to M5
     - signals, M5 power straps
     - signals, M5 power straps
   * - M6
     - signals and power straps on at most two thirds of the tracks, the rest
       blocked in horizontal bands for top buses
     - buses over the slices in those bands
   * - M7
     - not used
     - signals and power straps
   * - M8, M9
     - not used
     - power mesh only

Power grid and bumps
--------------------

VDD and VSS bumps each lie on a 50 um grid over the outline, the VSS grid
offset by 25 um in x and y, and feed the M9 straps. Over 420 x 210 um that is
about 8 x 4 bumps of each supply. The mesh steps down through M8 and M7 to the
M6 straps, which are the slice's supply pins, and to M5 and the rails. The
static IR-drop limit is split between the levels (see `IR drop`_).

.. list-table::
   :header-rows: 1

   * - SRAM power for IR
     - ``func``
     - ``shift``
   * - 128x64 bank
     - 2.0 mW
     - 0.1 mW
   * - 256x32 staging SRAM
     - 1.0 mW
     - 0.1 mW

Scan
----

Scan flops are ``SDFH`` cells, which have only a QN output, so the chains
invert between flops. A bit that passes an odd number of flops leaves the
chain inverted, and the shift simulation takes the parity of each chain from
its chain order. Flops are swapped to scan flops after the floorplan, and the
chains are stitched by placement after global placement by our own odb script.

There are 12 chains. Chain k runs from ``scan_in[k]`` through segment k of
``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3`` and the top to
``scan_out[k]``. Each group splits its flops into 12 segments that are equal
within one flop. Every segment ends in a lockup latch (``DLLx1``), open while
its group's clock is low.

The five groups shift on staggered clocks taken from one delay line of kit
delay cells (``tbm_delay_cell``, an ``HB4xp67`` and an inverter, so that both
edges are delayed alike) on ``test_clk``, in chain order:
``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``, top. The ring flops'
shift clock is balanced to the top's core tree, which makes the top one group
with one arrival window. Because the groups shift in chain order, every
crossing passes an earlier group's launch to a later group. The lockup latch
holds the old bit until the earlier group's clock falls. The later group,
whose edge comes first, still captures the old bit and takes the new one at
its next edge. This works while each step stays well under half the test
period (see `Shift stagger`_).

The tester drives ``scan_in`` and strobes ``scan_out`` at times measured from
the ``test_clk`` pin. ``scan_out`` comes from the top's last lockup latch and
changes when the top's shift clock falls, half a period after the top's tap,
so after a ``test_clk`` edge it waits for the delay line, the trim chain
behind the top's tap, the top's tree and the latch. The tester reads at a
strobe a fixed time after each edge the bit that this edge shifted out. The
strobe must come after the latest change at SS and before the earliest change
of the next edge at FF.

On the routed chip of run top_shortresets, with the 5% derates, the bit
changes 6.37 to 7.13 ns after its edge at FF and 10.60 to 12.19 ns at SS (own
check scan_out window). With the tester's 150 ps of setup and 8 ps of hold,
the strobe could come no earlier than 12.34 ns at SS and no later than
11.36 ns at FF, so no strobe serves both corners. The constraints place it at
12.03 ns, the middle of the gap on the same run's global routes, where it
misses by 0.31 ns at SS and 0.67 ns at FF. Most of the spread is the delay
line, which is about twice as slow at SS as at FF.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - size
     - count
     - wrapper
   * - 128x64 two-port bank, bit-masked, one sample a word
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - 8 a slice, 32 in all
     - ``tbm_sram_2p128x64``
   * - 256x32 single-port staging
     - ``fakeram7_256x32``
     - 8.36 x 42.0 um
     - 8 at the top
     - ``tbm_sram_1p256x32``

Both macros have their pins on one edge on M4 and their supplies on M4. The
kit's Verilog of ``fakeregfile_128x64`` has the wrong ports, and we wrote a
model of each macro from its LEF pins. A bank returns the old word when a read
and a write of one row share an edge.

The macros' Liberty is typical only. We apply a 10% derate, and every figure
that rests on it is an estimate. Read data appears 218 ps after the clock
(240 ps derated), and every input has a 50 ps setup and a 50 ps hold
requirement. The banks are clocked about 40 ps ahead of the registers that
feed them, from their own leaf of the clock tree, so that their inputs need
little hold repair (see `Hold buffers`_). Hold repair may also use the kit's
delay cells.

Sizes and margins
-----------------

Every figure in this section is an estimate, taken from the planned sizes and
the kit's tables, until a run gives it. The column "from runs" of each table
is filled in from the run records.

Slice outline
~~~~~~~~~~~~~

A slice of 27,000 cells holds 5,800 flops. At 0.365 um\ :sup:`2` for an
``SDFHx1`` and about 0.08 um\ :sup:`2` for the average of the other 21,200
cells, the standard cells take about 2,110 + 1,700 = 3,810 um\ :sup:`2`. At
48% they need 7,940 um\ :sup:`2` of core, and the eight banks add 8 x 8.36 x
33.6 = 2,250 um\ :sup:`2`. At 1:1.5 a core of 10,190 um\ :sup:`2` is
sqrt(10,190 / 1.5) = 82.4 um wide and 123.6 um tall, which rounds to 82 x
124 um.

The final size follows from the synthesized standard-cell area A as width =
sqrt((A / 0.48 + 2,250) / 1.5) and height = 1.5 x width.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - from runs
   * - slice cells
     - 27,000
     - 35,009 synthesized, 33,352 placed (run slice_place)
   * - slice standard-cell area
     - 3,810 um\ :sup:`2`
     - 4,580.7 um\ :sup:`2` placed (run slice_place)
   * - slice outline
     - 82 x 124 um
     - 90.8 x 136.1 um (run slice_place)
   * - height left to the north and south bands
     - 124 - 2 x 33.6 = 56.8 um
     - 136.1 - 2 x 33.6 = 68.9 um (run slice_place)

Top outline
~~~~~~~~~~~

The row of slices is 4 x 82 + 3 x 12 = 364 um wide. A west band of about 44 um
for the command port, ring head, clock control and test pins and a 12 um strip
east of ``u_slice3`` make 420 um, and the 2:1 aspect gives 210 um. The flow
derives the die from the built slice instead: four slices, three 12 um
channels and a 28 um band on each side, rounded up to 8 um and half as tall
as wide. The slice of 90.8 x 136.1 um gives 456 x 228 um, with a 51.8 um
south strip and a 40 um north strip. In height
the slices take 124 um, the south strip 50 um (the 42 um staging SRAMs and
their routing) and the north strip the remaining 36 um, so the slices' centre
lies 7 um north of the top's.

The top's own logic is small against this outline. 15,000 cells take about
2,100 um\ :sup:`2` and the staging SRAMs 8 x 8.36 x 42.0 = 2,810 um\ :sup:`2`,
in the 47,500 um\ :sup:`2` outside the slices. The top's size is set by the
row of slices and the pins. The north edge carries 4 x 282 = 1,128 quad pins,
about one for every 0.32 um of the slices' span, which is more than six M5
tracks a pin.

Flops and chains
~~~~~~~~~~~~~~~~

The package gives 12 chains of at most 2,400 flops, which allows 28,800 flops
in all. The budgets give 5,300 + 4 x 5,800 = 28,500, which is 2,375 a chain
and leaves 25 flops a chain of headroom. A slice segment holds 483 or 484
flops (5,800 / 12 = 483.3) and a top segment 441 or 442 (5,300 / 12 = 441.7).
The longest chain is then at most 4 x 484 + 442 = 2,378 and the shortest at
least 4 x 483 + 441 = 2,373. The spread of five flops is 0.2%, well inside the
2% balance limit. The lockup latches (five a chain) and the reset
synchronizers' flops are not counted.

For measured counts n_top and n_slice, the longest chain is 4 x ceil(n_slice /
12) + ceil(n_top / 12), and it must not exceed 2,400.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - from runs
   * - scan flops, slice
     - 5,800
     - 5,430 (run slice_place)
   * - scan flops, top
     - 5,300
     - 5,719 after synthesis, commit 8c75729
   * - longest chain
     - 2,378
     - 4 x 453 + 477 = 2,289
   * - chain spread
     - 0.2%
     - 5 flops, 0.2%

Shift stagger
~~~~~~~~~~~~~

The shift-clock arrival windows of different groups must lie at least 300 ps
apart at both corners, so that the supply sees one group switch at a time. A
window runs from the earliest to the latest rising arrival at the group's
register clock pins, with the 5% derates, after a ``test_clk`` edge at the
pin. Each group shifts once a test period, so the windows are compared
folded onto one 5 ns period, every pair of groups, not only neighbours.

A step of the delay line is 18 delay cells, each an ``HB4xp67`` and an
inverter, so that every tap keeps the polarity of ``test_clk``. Timed alone
with the kit's Liberty, a step is 872 ps at FF and 1,872 ps at SS, and the
top's tap lies four steps after ``test_clk``, 3.5 ns at FF and 7.5 ns at SS.
The step was sized at FF, where the line spans less than a period and the
groups follow each other in chain order. At SS the line is longer than the
period, so u_slice3 and the top fold back among the earlier groups of the
next edge, and the derates widen each window with its distance down the
line.

The windows of the routed chip of run top_shortresets (flat timing on
both levels' extracted parasitics), in ps after the ``test_clk`` edge:

.. list-table::
   :header-rows: 1

   * - group
     - FF
     - SS
     - SS folded
   * - ``u_slice0``
     - 275 to 406
     - 455 to 630
     - 455 to 630
   * - ``u_slice1``
     - 1,086 to 1,356
     - 2,201 to 2,684
     - 2,201 to 2,684
   * - ``u_slice2``
     - 1,897 to 2,308
     - 3,928 to 4,719
     - 3,928 to 4,719
   * - ``u_slice3``
     - 2,748 to 3,304
     - 5,735 to 6,841
     - 735 to 1,841
   * - top
     - 3,787 to 4,524
     - 7,899 to 9,438
     - 2,899 to 4,438
   * - smallest gap
     - 441 (``u_slice2``, ``u_slice3``)
     -
     - -509 (``u_slice2``, top)

The requirement is met at FF and missed at SS, where the top also lies
within 215 ps of ``u_slice1`` and ``u_slice3`` within 104 ps of
``u_slice0``. The five windows at SS are 4.09 ns wide together, which
leaves 0.91 ns of the period for five gaps that need 1.5 ns, so no step of
this delay line can meet it at SS.

A lockup latch works while the later group's edge, including the difference of
insertion delays, comes before the earlier group's clock falls. At SS a step
of 1.87 ns leaves about 0.6 ns of the 2.5 ns half period for that
difference. Sign-off times these crossings in ``shift``.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the power of the virus workload, and
likewise at 1.25 times shift power. Static drop scales with current, which
makes this 3% / 1.25 = 2.4% at workload power. Because the drops of the two
levels add, we share the 2.4% out as 1.8% for the top (bumps, M9 to M6) and
0.6% for the slice (its M6 straps down to the rails). At the TT supply of
0.7 V these are 12.6 mV and 4.2 mV. The same shares apply in ``shift``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - from runs
   * - static IR drop, top, at workload power
     - 1.8%
     - 1.778% at 415.1 mW (run top_shortresets)
   * - static IR drop, slice, at workload power
     - 0.6%
     - 0.509% at 89.9 mW (run top_shortresets)
   * - static IR drop, top, at shift power
     - 1.8%
     - 1.750% at 374.7 mW (run top_shortresets)
   * - static IR drop, slice, at shift power
     - 0.6%
     - 0.104% at 18.6 mW (run top_shortresets)

Slice boundary
~~~~~~~~~~~~~~

The top registers every slice input and ``res_data`` next to the slice's
pins, and its tree delivers ``clk`` early by the slice's insertion delay.
The handshake outputs ``quad_ready``, ``ctl_ready``, ``sts_busy``,
``res_valid`` and ``ld_ready`` pass through the top's control logic before a
register (below). For the registered pins, a path across
the boundary then runs between two flops that see the same edge. Its top-side
part is short and fixed, and the slice gets the rest of the cycle. Budgets
count from the mean clock arrival at the slice's port registers, as sign-off
counts them, and use SS figures from the kit's tables.

.. list-table::
   :header-rows: 1

   * - term (SS)
     - into the slice
     - out of the slice
   * - clock-to-Q of the top's ``SDFHx1`` driving one buffer (20 to 40 ps
       clock slew, 1.5 fF)
     - 90 ps
     -
   * - one ``BUFx2`` and up to 30 um of wire in the channel
     - 50 ps
     - 50 ps
   * - setup of the top's ``SDFHx1``
     -
     - 40 ps
   * - sum, and with the 5% late derate
     - 140 ps, 147 ps
     - 90 ps, 95 ps
   * - budget (``set_input_delay``, ``set_output_delay``, maximum)
     - 150 ps
     - 100 ps
   * - left to the slice, 909 - 27.3 ps uncertainty - budget
     - 731.7 ps, clock to the capturing flop's setup
     - 781.7 ps, clock to the pin

The minimum input budget is 25 ps, which the top's flop alone exceeds at FF
(about 35 ps less the early derate). The minimum output budget is 0 ps,
because the top flop's hold requirement is smaller than the delay of the
fastest buffer at FF. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs
see a 10 fF load, as at the top. A mismatch between the top's early delivery
and the slice's insertion delay adds to the path directly, which is why flat
timing of both levels must pass as well.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - from runs
   * - worst slack at the slice's inputs, slice alone, SS
     - not estimated
     - +217.8 ps, ``ld_valid`` to the enable of the load gate of
       ``u_write_xbar``
   * - worst slack at the slice's outputs, slice alone, SS
     - not estimated
     - +186.9 ps, ``res_data[5]``
   * - worst slack across the boundary, flat, SS
     - not estimated
     - -33.7 ps, ``u_slice0``'s ``quad_ready`` flop to the enable of a
       clock gate of ``u_distributor``'s output stage for slot 0
   * - skew between a slice's flops and the top's port registers, flat
     - 0 ps
     - the slices' port registers -57.9, -71.8, -97.0 and -4.8 ps from the
       top's at SS (own check port registers)

The figures are from the routed chip of run top_shortresets at SS: the
slice alone on sign-off's extraction, and flat on the flow's extraction of
both levels (the flat timing check's session, ``report_checks`` through the
slices' functional pins). On the same chip the fan-in of every slice input
is a top flop with only an inverter or buffers after it, and so is the
fan-out of ``res_data``; the fan-out of each handshake output holds the
top's control logic (``get_fanout`` and ``get_fanin`` on ``u_slice1``'s pins
in the same session). For ``quad_ready`` the distributor grants a slot
whenever its output register is empty or being taken
(``tbm_distributor``), so the slice's ``quad_ready`` passes through the
grant logic to the load enable of that output register, and this path is
the worst across the boundary. The top-side parts of these paths are not the
short fixed ones that the slice's 100 ps output budget assumes; only flat
timing judges them.

Top ports
~~~~~~~~~

Top port budgets count from the mean clock arrival at the port registers,
except that the scan ports count from the ``test_clk`` pin, with
``BUFx2_ASAP7_75t_R`` as the driving cell and a 10 fF load. Every port
register sits at its edge, and the inside path is only a pin, a buffer and a
flop (about 90 ps at SS into a register, 155 ps out of one).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in and out
     - left inside
   * - ``quadN_*``
     - ``core_clk``
     - 410 ps
     - 909 - 27.3 - 410 = 471.7 ps
   * - ``cmd_*``
     - ``core_clk``
     - 365 ps
     - 516.7 ps
   * - ``axi_*``
     - ``core_clk``
     - 500 ps
     - 381.7 ps
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 1.6 ns
     - 4,000 - 120 - 1,600 = 2,280 ps
   * - ``scan_in``
     - ``test_clk`` pin
     - 2.0 to 3.0 ns
     - 5,000 - 150 - 3,000 = 1,850 ps and ``u_slice0``'s clock latency
   * - ``scan_out``
     - ``test_clk`` pin
     - strobe 12.03 ns after the edge
     - see `Scan`_
   * - ``core_rst_n``, ``ring_rst_n``
     -
     - ``set_max_delay`` 0.9 ns
     -
   * - ``test_mode``, ``scan_en``
     -
     - held by case analysis
     -

The ready outputs of the quad and command ports carry the same budget as their
inputs and come straight from a flop. The tester drives ``scan_in`` 2.5 ns
after the ``test_clk`` edge at its pin, within 0.5 ns, and ``u_slice0``
captures it on the first tap, which is ``test_clk`` itself. That leaves the
first flop of each chain about 1.85 ns of setup and 2 ns of hold, plus the
slice's clock latency. ``scan_out`` is launched by the top's last lockup latch
and strobed at a time after the ``test_clk`` edge at the pin (see `Scan`_),
so its last latch must sit near its ``scan_out`` pin.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of cell area. A slice has 8 x 144 = 1,152
bank inputs (two 7-bit addresses, two enables, 64 data and 64 mask bits a
bank). Each has a 50 ps hold requirement, and with the banks on the common
tree it would need about 50 ps of added delay at FF, which is about five
``BUFx2`` cells. That is 1,152 x 5 x 0.0729 = 420 um\ :sup:`2`, or 11% of the
slice's 3,810 um\ :sup:`2` of cells, before the flops' own hold repair.

Clocking the banks 40 ps early cuts the added delay to about 10 ps, which the
wire or at most one ``HB1xp67`` (0.058 um\ :sup:`2`, about 16 ps at FF) gives.
That bounds the bank inputs at 1,152 x 0.058 = 67 um\ :sup:`2`, or 1.8%, and
leaves about 8% for the rest. The early clock costs the paths into the banks
40 ps of setup and gives it back to the read path. Read data arrives 240 ps
after the bank clock, which is 200 ps after the lane registers' clock. Less
40 ps of setup at the lane register, the 4:1 return select and its wires have
909 - 27.3 - 200 - 40 = 642 ps at SS. The read address at C1 has 909 - 27.3 -
40 - 55 = 787 ps from the register's clock to the bank pin, the 55 ps being
the bank's derated setup.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - from runs
   * - hold buffers, slice, share of cell area
     - under 10%, 1.8% at bank inputs
     - 7.47% (run top_shortresets, own check cell shares)
   * - hold buffers, top, share of cell area
     - under 10%
     - 7.06% (run top_shortresets, own check cell shares)

SLVT cells
~~~~~~~~~~

SLVT cells may be at most 32% of cells at each level, which is 8,640 of a
slice's 27,000 and 4,800 of the top's 15,000 at the planned sizes. The limit
applies to the measured counts.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - from runs
   * - SLVT share, slice
     - 32%
     - 25.0% (run top_shortresets, own check cell shares)
   * - SLVT share, top
     - 32%
     - 22.4% (run top_shortresets, own check cell shares)

Throughput
~~~~~~~~~~

The testbench measures throughput and prints each figure as a ``FIGURE`` line
in exactly one run. With four ports streaming to four different slices the
block takes 16 samples a cycle, 16,000 a kcycle. Blended quads give 4,000
samples a kcycle for each blend lane with either ``BLEND_LANES`` value, and
one slice resolves two pixels a cycle, 2,000 a kcycle.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - how it is measured
     - ideal
     - bar
     - from runs
   * - ``samples_per_kcycle``
     - fill
     - four samples for every quad accepted at the four quad ports, per
       1,000 ``core_clk`` cycles from the first quad accepted to the last,
       while all four ports stream unblended, depth-tested quads to four
       different slices
     - 16,000
     - at least 15,900
     - 16,000 (bench, run top_sdcpin)
   * - ``blended_samples_per_kcycle`` and ``blend_lanes``
     - workload
     - the same count while all four ports stream blended quads to four
       different slices, and ``BLEND_LANES``. The bar applies to their ratio.
     - 4,000 a lane
     - at least 3,975 a lane
     - 8,000 with 2 lanes, 4,000 a lane (bench, run top_sdcpin)
   * - ``resolve_pixels_per_kcycle``
     - resolve
     - pixels of one store with resolve from its first to its last write
       beat, with ``axi_wready`` held high
     - 2,000, two pixels a cycle
     - at least 1,980
     - 2,000 (bench, run top_sdcpin)

The workload run also gives the switching activity for power.
