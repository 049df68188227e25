Model checking
==============

Two Murphi models in ``model/murphi`` check the protocols that the block's
correctness rests on. ``ordering.m`` follows quads, tile commands, loads and
stores through the top level to the slices and to an AXI memory.
``pipeline.m`` follows one lane of the slice's read-modify-write pipeline cycle
by cycle, with ``tbm_hazard`` and both loop registers. ``make model`` compiles
each model with Rumur (Debian package ``rumur``), builds the verifier with
``cc -O2 -mcx16``, runs it on four threads and stops at the first failed check
or deadlock, printing the trace. The models do not run in CI.

The ordering model checks deadlock in Rumur's ``stuck`` mode, where a state
with no enabled rule is an error. A rule that is enabled only once every
request has finished keeps the final state from counting. It also carries a
liveness property that every request finishes, so no reachable state may lead
only to cycles in which a request never completes. In the pipeline model the
clock rule is always enabled, and its liveness property is that the slice
always comes back to taking quads.

Ordering model
--------------

The model holds the agents of the top level as the architecture, section Top
units, places them: two quad ports with their two-entry ingress buffers, the
distributor, the command unit, two slices, the store and load buffers of
``tbm_stage``, the AXI master and a memory behind it. Each agent moves a
request by one valid/ready transfer per rule, so every interleaving of the
agents is explored. The host sends quads, each with a port, slot and sample,
and commands for either slot (clear, load, store with resolve, store raw and
set stencil state) in any order until its budget is spent.

The memory behaves as AXI allows. A write takes effect when its response is
sent, and reads and writes of different IDs are answered in any order, so a
read can be served ahead of a write that was issued earlier. The ID is the
slot. A tile has two samples, and memory has one address of two beats, sample
b of a raw tile being beat b. A store with resolve reads both samples and
writes beat 0. A burst is one beat, and its address and data go out as one
transfer. This stands for the rule that the master issues a burst's address
only once the burst's data are staged, without which the write channel's
address order could block one slot's data behind another's.

Data are not carried as values. Each request instead records which of its
accesses to a sample, to the slot's stencil state or to a memory word have
happened. When a request makes an access, every request that the
specification orders ahead of it on that place must have made its own access
already. The order is the one of the interface specification, section
Ordering: requests of one slot in the order the block accepted them, a quad
accepted in a command's cycle counting as earlier, quads of different ports on
one sample in a free order, and memory accesses of all slots in command order.
A load that reads a word before the write of an earlier store has taken effect
thus fails as a stale read, and a store that reads a sample before an earlier
quad has written it fails as an order error. Invariants check ownership: a
slice runs a command only with an empty pipeline, a memory word never has a
read and a write in flight together, and the writes in flight to a word come
from one slot. A slice that takes load data belonging to another load is an
unexpected message and fails the run.

The command unit keeps a queue of accepted commands. A quad entering an
ingress buffer records how many commands of its slot are still waiting, and
the distributor holds it until that many have gone to the slice. A command
goes to its slice once every quad of its slot that waits for no command has
entered the slice. With ``SINGLE_COMMAND`` set, the unit holds one command at the port
and a slot's next command waits until the slot's store has completed.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - quad ports, slots
     - 2, 2
   * - samples of a tile, beats of the memory address
     - 2, 2
   * - quads and commands sent
     - 2 and 2, or 1 and 3
   * - ingress buffer, slice pipeline
     - 2 quads each
   * - store buffer, load buffer
     - 1 beat each

The model leaves out the distributor's register stage and its round-robin
(any ready port may go next), coverage masks (a quad covers one sample), set
clear color and the reserved opcodes, error responses, resets, the ring, and
back-pressure at the command port. The single memory address cannot tell a
rule that orders all memory commands from one that orders only commands with
overlapping addresses.

Pipeline model
--------------

One rule is one rising edge of ``clk``. A quad taken at edge 0 sits in C0
during the first cycle and moves one stage per edge, so a quad in stage Cn
works during the cycle that ends at edge n + 1. As in the architecture,
section Slice units and pipeline, k is the number of cycles by which quad B
follows quad A on the same sample.

.. list-table::
   :header-rows: 1

   * - stage
     - in the model
   * - C1
     - ``tbm_hazard`` lookup of the newest entry for the same address, SRAM read at the edge that ends C1
   * - C2
     - read data held for C3
   * - C3
     - depth merge from the C3 loop register (k = 1), from the entry or from the SRAM, and color from the entry (k of 3 or more) or from the SRAM
   * - C4
     - destination register, loaded from the C5 loop register for k = 2
   * - C5
     - color from the C5 loop register for k = 1, in one cycle, or in two for a blended quad with two blend lanes
   * - C6
     - write registers, whose write lands at the edge that ends C6 (C7), after that edge's C1 read

An entry of ``tbm_hazard`` is allocated at the end of C1. It holds the quad's
depth once the quad has entered C5 and its color once the quad has entered C6.
It stays two cycles after the write lands, which covers the quads that read
the SRAM at or before the landing edge, and a lookup matches only entries
whose write has not landed. The C3 loop register holds the depth result of
the quad that left C3, and the C5 loop register the color result of the lane's
pixel. With ``BLEND_LANES`` = 2 a blended quad stays in C5 for a second cycle,
the slice takes no quad at the next edge, and the lane's pixel is blended in
the first or the second of the two cycles (both are explored). The color path
after such a quad is chosen as if k were one less, because its color is ready
one cycle late.

Each stored word is split into its depth-stencil half and its color half, and
each half holds the number of the quad that wrote it last. A quad is one of
four kinds: replace (writes both halves), blend (writes both, the color
depending on the old one), blend without depth write, and depth fail (writes
the depth-stencil half only, keeping the color). The model also computes the
sequential result at the moment a quad is taken. The depth merged at C3 must
equal the sequential one, the blend destination and any kept color at C5 must
equal it too, and whenever the pipeline is empty the SRAM must hold the
sequential result. A stale or reordered update therefore shows as the number
of the wrong quad.

The model has one lane and two sample addresses, which are symmetric. It
sends five quads at any spacing, so every distance k from 1 to 8 between two
quads on one address occurs, with other quads in between. It leaves out the
other lanes, coverage masks, the depth and blend arithmetic, and the stop for
commands, which drains the pipeline before a command runs.

Runs
----

These are the runs of ``make model``, on four threads. The two pipeline runs
with six quads were made once by hand and are not part of the target.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
   * - ``ordering``
     - 2 quads, 2 commands, command queue
     - 2,726,629
     - 7,174,712
     - 55 s
   * - ``ordering_3``
     - 1 quad, 3 commands, command queue
     - 2,274,841
     - 5,813,012
     - 51 s
   * - ``ordering_single``
     - 2 quads, 2 commands, one command register
     - 2,182,029
     - 5,554,016
     - 44 s
   * - ``pipeline_4``
     - ``BLEND_LANES`` = 4, 5 quads
     - 4,207,908
     - 7,466,196
     - 12 s
   * - ``pipeline_2``
     - ``BLEND_LANES`` = 2, 5 quads
     - 4,656,502
     - 8,460,934
     - 18 s
   * - by hand
     - ``BLEND_LANES`` = 4, 6 quads
     - 31,816,208
     - 65,479,472
     - 121 s
   * - by hand
     - ``BLEND_LANES`` = 2, 6 quads
     - 25,475,848
     - 53,728,152
     - 134 s

Every run ends with no error. The ordering runs spend about two thirds of
their time on the liveness property.

Findings
--------

Each finding below was a counterexample of the model with the plan's rule or
with a rule we tried first. Setting the constant named in each heading, at the
top of its model, brings the failing rule back. A run with
``MODEL_THREADS=1`` then prints the shortest trace.

O1, load overtakes a store (``LOAD_WAIT`` = 0).
  A raw store from slot 0 to address A and a load of A into slot 1 are
  accepted. Slot 1 is idle, so the load starts, its read goes out, and the
  memory answers it before any of the store has been written. With both
  commands on slot 0, the load starts as soon as slice 0 has sent its last
  beat, while that beat still waits in the store buffer, and a read and a
  write of one word are in flight together (this trace appears with the
  host's commands limited to slot 0). The interface specification's
  rule (a load's first read waits for the write responses of every earlier
  store) removes both.

O2, load data fill the load buffer (``LOAD_AFTER_TAKEN`` = 0).
  A load into slot 0 is accepted, then port 0 sends a quad for slot 0 and a
  quad for slot 1, then a load into slot 1 is accepted. Slice 0 takes its load
  and holds ``quad_ready`` low, so the slot 0 quad waits at the head of
  port 0 and the slot 1 quad behind it. The load of slot 1 cannot go to its
  slice before that quad, but its reads are already out, and the memory
  returns them first. They fill the shared load buffer, slot 0's data cannot
  enter, and nothing moves again. We therefore issue a load's reads only once
  its slice has taken it, and in command order. Every beat in the load
  buffer then belongs to a slice that is loading.

O3, a load waits for every open store (``LOAD_WAIT`` = 2).
  A load into slot 0 is followed by a raw store from slot 0. If the load waits
  for every unfinished store, as a plain counter of open stores would make
  it, it waits for the later store, which waits for slice 0 to finish the
  load. The wait must cover only stores accepted before the load.

O4, store overtakes a load (``STORE_WAIT`` = 0).
  A load of address A into slot 0 is followed by a raw store from slot 1 to A.
  Slice 1 is idle, its write reaches memory before the read, and the load
  returns the newer data. Nothing in the interface specification orders a
  store behind an earlier load of another slot.

O5, stores of two slots land out of order (``STORE_WAIT`` = 1).
  A raw store from slot 0 to A is followed by one from slot 1 to A. Slice 1
  starts before slice 0, its writes land first, and memory ends with slot 0's
  data.
  AXI does not order writes of different IDs, and the interface specification
  orders commands only within a slot.

O6, ordering stores at the write address (``STORE_WAIT_AT_SLICE`` = 0).
  Holding a store's first write until the earlier loads and other slots'
  stores have finished deadlocks when the store's data are already in the
  shared store buffer. With raw stores from slot 0 and then slot 1, slice 1
  starts first, its beat fills the store buffer and waits for slot 0's store,
  whose beats can no longer enter. We therefore hold the store in the command
  unit instead. A store goes to its slice only after the last read data of
  every earlier load and the last write response of every earlier store of
  another slot have arrived. Stores of one slot keep their order through the
  AXI ID.

P1, entry dropped when the write lands (``RETAIN`` = 0, and 1).
  Quad A at edge 0 and quad B on the same sample at edge 4 (or edge 5 with
  one cycle kept). B reads the SRAM at edge 6 (or 7, the landing edge, which
  returns the old word) and merges at C3 after A's entry has gone, so B tests
  against the depth from before A. Two cycles after landing is the smallest
  retention that passes, with either lane count.

P2, k = 2 color from ``tbm_hazard`` (``K2_COLOR_FROM_LOOP`` = 0).
  Quad A at edge 0 and a blended quad B on the same sample at edge 2. At B's
  C3, A's color is not yet computed, and B blends over the older color. This
  is the design review's DR3, which the plan's k = 2 path from the C5 loop
  register into the C4 destination register fixes.

P3, lookup matches a landed entry (``LOOKUP_LANDED`` = 1).
  Quad A at edge 0 and quad B on the same sample at edge 6. A's write lands at
  edge 7 as B enters C1, and a lookup that still matches A's kept entry makes
  B read that entry at C3, in the cycle after it has been freed. B reads the SRAM
  after the write, so it needs no entry. A lookup must match only entries
  whose write has not landed. The plan's retention rule then holds.

P4, plan's k table with two blend lanes (``LATE_BLEND_SHIFT`` = 0).
  Blended quad A at edge 0 and quad B on the same sample at edge 2. For the
  pixels blended in A's second cycle, A's color reaches the C5 loop register
  only at edge 7, after B's C4 has loaded its destination register, so B
  (blended, or failing the depth test and keeping the color) uses the older
  color. With B blended at edge 3, A's entry has no color yet when B merges at
  C3, for every pixel. The fix counts k one less for the color after a blended
  quad when ``BLEND_LANES`` = 2: k = 2 takes the C5 loop register into C5, k =
  3 takes it into the C4 destination register, and k of 4 or more takes the
  entry, which holds the color from edge 7. Depth is not affected. The model
  keeps one C5 loop register a pixel (the pixel's C5 output register). One
  register a blend lane would lose the first cycle's pixels in the second
  cycle, and the model does not check that form.

Decisions
---------

Beyond the fixes above, the models rest on these choices.

* The command unit counts a quad accepted in the cycle of a command among the
  quads that the command waits for, because the interface specification
  orders such a quad first.
* Memory commands of all slots are ordered by acceptance. The model cannot
  check a version that orders only overlapping addresses, which would let
  stores and loads of different tiles overlap as the rates table in the
  interface specification assumes.
* The master issues read addresses in command order, and a burst's write
  address only with the burst's data staged.
* The load buffer carries no tag, so its data must reach a slice in the order
  of that slice's loads. Issuing reads only for loads that their slice has
  taken guarantees it.

Testbench cases
---------------

Each case below comes from one finding, and its expected outcome is the
specification's. Cycles are
edges at which the named transfer happens, counted from the first transfer of
the case. Command words are ``cmd_data`` as in the interface specification,
section Tile commands, with addresses A = 0x00_0010_0000 and
B = 0x00_0020_0000.

The memory cases start with memory at A and B filled with the byte 0x5A,
slot 0 cleared with depth 0xFFFFFF (``cmd_data`` = 0xFFFFFF00) and slot 1
with depth 0x123456 (0x12345608), so every tile and memory range differs from
the others. A tile is read back by a raw store to a free address. The memory
model of a case applies each write when it sends its response.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - O1 (a)
     - Store raw slot 0 to A (0x10000003), then load slot 1 from A
       (0x10000009). The memory model holds ``axi_wready`` low for 200 cycles
       after the first write beat and answers reads at once.
     - No read address with ID 1 before the store's last write response.
       Slot 1 then holds depth 0xFFFFFF everywhere.
   * - O1 (b)
     - As O1 (a), but the load is into slot 0 (0x10000001).
     - No read address before the store's last write response. Slot 0 still
       holds depth 0xFFFFFF.
   * - O2
     - Load slot 0 from A (0x10000001) at cycle 0, a quad for slot 0 on port 0
       at cycle 1 and a quad for slot 1 on port 0 at cycle 2, then load slot 1
       from B (0x20000009). The memory model answers every read with ID 1
       before any outstanding read with ID 0.
     - Both loads and both quads complete, each quad after its slot's load. No
       read address with ID 1 before slice 1 has taken its load.
   * - O3
     - Load slot 0 from A (0x10000001), then store raw slot 0 to B
       (0x20000003).
     - Both commands complete, and B holds 0x5A bytes.
   * - O4
     - Load slot 0 from A (0x10000001), then store raw slot 1 to A
       (0x1000000B). The memory model answers writes at once and holds read
       data for 200 cycles.
     - Slot 0 holds the 0x5A pattern. The store's first write address comes
       after the load's last read data.
   * - O5, O6
     - Clear slot 0 four times, store raw slot 0 to A (0x10000003), then store
       raw slot 1 to A (0x1000000B), each as soon as ``cmd_ready`` allows. The
       memory model answers writes with ID 1 before any outstanding write with
       ID 0. Run again with ``axi_wready`` low for 300 cycles after the first
       write beat.
     - Both stores complete, and A holds depth 0x123456 everywhere. Slot 1's
       first write address comes after slot 0's last write response.

The pipeline cases are given at the slice's quad port. At the top they hold
for quads of one port to one slot in an otherwise idle block, which keeps the
distance between acceptances. Slot 0 is cleared first (0xFFFFFF00, clear color
0), and every quad has qx = 0, qy = 0, sample 0, coverage 0xF,
``color_mask`` 0xF, ``depth_write`` 1, stencil reference 0 and the reset
stencil state. Quad A is ``depth_func`` 7 (always), depth 0x400000 and color
0x80402010 in every pixel.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - P1
     - Quad A at cycle 0, quad B (``depth_func`` 1, less, depth 0x600000,
       color 0x000000FF) at cycle k, for k = 1 to 9.
     - B fails the depth test, and the sample keeps depth 0x400000 and color
       0x80402010. A stale merge gives 0x600000 and 0x000000FF, first at k = 4
       and 5.
   * - P2
     - Quad A at cycle 0, quad B (``depth_func`` 7, depth 0x200000, color
       0x40202020, blend 1) at cycle k, for k = 1 to 9, with a quad on
       another sample in every free cycle between them.
     - Color 0xA050382C, which is B over A. B over the clear color gives
       0x40202020.
   * - P3
     - As P1 with k = 6 and 7, each followed by quads on the same sample at
       distances 1, 2 and 3 from B.
     - As P1 for every quad.
   * - P4
     - Quad A with blend 1 at cycle 0, then quad B as in P2 at cycle k, for
       k = 2 to 9. Repeat with B failing the depth test (``depth_func`` 0)
       under the stencil state 0xFFFF0C704 (depth fail operation increment),
       and a third quad (always, color 0x20101010, blend 1) one cycle after B.
     - Color 0xA050382C in every pixel. In the repeat, color 0x90482C1E and
       stencil 1. With the plan's k table the pixels blended in A's second
       cycle fail at k = 2, and every pixel at k = 3.
