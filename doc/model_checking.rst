Model checking
==============

Two Murphi models in ``model/murphi`` check the protocols that the block's
correctness rests on. ``ordering.m`` follows quads, tile commands, loads and
stores through the top level to the slices and to an AXI memory.
``pipeline.m`` follows one lane of the slice's read-modify-write pipeline
cycle by cycle, register for register as ``tbm_slice``, ``tbm_hazard``,
``tbm_depth_lane`` and ``tbm_color_lane`` build it. ``make model`` compiles
each model with Rumur (Debian package ``rumur``), builds the verifier with
``cc -O2 -mcx16``, runs it on four threads and stops at the first failed check
or deadlock, printing the trace. The models do not run in CI.

The ordering model checks deadlock in Rumur's ``stuck`` mode, where a state
with no enabled rule is an error. A rule that is enabled only once every
request has finished keeps the final state from counting. It also carries a
liveness property that every request finishes, so no reachable state may lead
only to cycles in which a request never completes. In the pipeline model the
clock rule is always enabled, and its liveness property is that the slice
always comes back to taking quads. Slots, ports, address ranges and sample
addresses are symmetric (Murphi scalarsets), and Rumur explores one state of
each symmetric set.

Ordering model
--------------

The model holds the agents of the top level as the Igloo-TBM specification,
section The top, places them: two quad ports with their two-entry ingress
buffers, the distributor, the command unit, two slices, the store and load
buffers of ``tbm_stage``, the AXI master and a memory behind it. Each agent moves a
request by one valid/ready transfer per rule, so every interleaving of the
agents is explored. The host sends quads, each with a port, slot and sample,
and commands for either slot (clear, load, store with resolve, store raw and
set stencil state) in any order until its budget is spent. A load or store
names one of two address ranges.

A range has two words, and sample b of a raw tile is word b. A store with
resolve reads both samples and writes word 0 only, so it overlaps a raw store
or a load of its range in part. Two different ranges never overlap. A burst is
one beat. The master sends a store's write addresses up to two bursts ahead
of its data, as ``tbm_axi_master`` does, and W sends the data in the order of
the addresses, each beat from its slot's region of the store buffer. A slice
puts its store beats into its own region and takes load beats from its own
region of the load buffer. A slot's reads in flight never need more beats than
its region has free, which stands for the read credit of ``tbm_stage``.

The memory behaves as AXI allows. All writes use one ID, so they take effect
in the order of their addresses, each when its response is sent. Reads use the
slot as their ID and return in order within an ID. Reads and writes, and reads
of different IDs, are served in any order, so a read can be answered ahead of
a write that was issued earlier.

These are the rules of the interface specification, section Ordering, that
the model checks. Each has a constant at the top of ``ordering.m`` whose other
values give the findings below.

.. list-table::
   :header-rows: 1

   * - rule
     - constant
   * - A load's first read request waits until its slice has taken the load.
     - ``LOAD_AFTER_TAKEN`` = 1
   * - It also waits for the write responses of every store accepted before
       the load.
     - ``LOAD_WAIT`` = 1
   * - It also waits for the read requests of every load accepted before it.
     - none
   * - A store goes to its slice, and its first write request out, only after
       the last read data of every load accepted before it.
     - ``STORE_WAIT`` = 1, ``STORE_WAIT_AT_SLICE`` = 1
   * - All writes use one AXI ID.
     - ``WRITE_IDS`` = 1
   * - A store's first write request waits for the last write response of
       every earlier store whose range overlaps its own.
     - ``WRITE_WAIT`` = 1
   * - The store buffer and the load buffer have a region a slot.
     - ``STORE_REGIONS`` = 1, ``LOAD_REGIONS`` = 1

Data are not carried as values. Each request instead records which of its
accesses to a sample, to the slot's stencil state or to a memory word have
happened. When a request makes an access, every request that the
specification orders ahead of it on that place must have made its own access
already. The order is the one of the interface specification, section
Ordering: requests of one slot in the order the block accepted them, a quad
accepted in a command's cycle counting as earlier, quads of different ports on
one sample in a free order, and the loads and stores of all slots in command
order wherever their ranges overlap. A load that reads a word before the write
of an earlier store has taken effect thus fails as a stale read, and a store
that reads a sample before an earlier quad has written it fails as an order
error.

Invariants and assertions check ownership. A slice runs a command only with an
empty pipeline, a memory word never has a read and a write in flight together,
and the writes in flight to a word all come from one store. A slice that takes
load data belonging to another load, W data that belong to another burst and
read data that overflow their region are unexpected messages and fail the run.

The command unit keeps a queue of accepted commands. A quad entering an
ingress buffer records how many commands of its slot are still waiting, and
the distributor holds it until that many have gone to the slice. A command
goes to its slice once every quad of its slot that waits for no command has
entered the slice. With ``SINGLE_COMMAND`` set, the unit holds one command at
the port, as ``tbm_cmd`` does, and a slot's next command waits until the
slot's store has completed. In the queue, a slot's stores issue their write
addresses in command order, as they would with one store a slot at a time.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - quad ports, slots
     - 2, 2
   * - samples of a tile, words of a range, ranges
     - 2, 2, 2
   * - quads and commands sent
     - 2 and 2, or 1 and 3
   * - ingress buffer, slice pipeline
     - 2 quads each
   * - region of the store buffer, of the load buffer
     - 1 beat each
   * - write addresses ahead of their data
     - 2 bursts a store

The model leaves out the distributor's register stage and its round-robin
(any ready port may go next), the round-robin pick of write addresses, bursts
of more than one beat, coverage masks (a quad covers one sample), set clear
color and the reserved opcodes, error responses, resets, the ring, and
back-pressure at the command port. It has no ranges that overlap at an offset,
only equal ranges and a resolved range at the start of a raw one, so it
checks the overlap rule but not the address compare that decides it. The R
channel is one queue a slot, because the credit keeps a region from ever
being full when its data arrive. A write takes effect only at its response,
the latest point AXI allows, which is the harder case for a later load and
makes no difference to a later store, which waits for the response anyway.

Pipeline model
--------------

The model follows one lane of the slice. A quad taken at edge 0 is in the C0
registers during cycle 0, and stage Cn is the logic that loads the Cn
registers at edge n. Stage 6 of the model is the write register, and the
write lands at the next edge.

.. list-table::
   :header-rows: 1

   * - stage
     - in the model
   * - C1
     - bank read at the edge that ends C1, which returns the old word when a
       write of the same edge lands on it
   * - C2
     - ``tbm_hazard`` lookup against the places that the older quads will hold
       during the quad's C3, registered as one-hot selects
   * - C3
     - depth merged from the C3 register (k = 1), the C4 or C5 register, one
       of the three result words kept after C5, or the bank, then the depth
       test. The destination color is taken from the C5 register, a kept
       word or the bank.
   * - C4
     - destination register, loaded from the blend result of the quad one
       cycle ahead (k = 1) or from the C5 register (k = 2)
   * - C5
     - blend from the C4 registers into the C5 registers
   * - C6
     - write register, whose write lands at the edge that ends C7

Lanes 0 and 1 land a quad's write 7 cycles after it was taken. With
``BLEND_LANES`` = 2, lanes 2 and 3 keep a blended quad a second cycle in C4,
and the blend lane of lane 0 or 1 computes its color in that second cycle.
In the first cycle the C5 data registers load a plain replace, with their
valid bit low, so the quad reaches C5 a cycle late and its write lands after
8 cycles. The slice takes no quad in the cycle after a blended one, which
leaves C3 empty while C4 holds and frees the borrowed blend lane and bank
write port. The model asserts that C3 is empty whenever C4 holds. While a
quad is held, the lookup matches it at its C4 place, and a k = 2 forward
flag set at C3 becomes the k = 1 path. ``UPPER_LANE`` selects lane 0 or 1
(0) or lane 2 or 3 (1).

A copy of the model that prints the selects, run by hand with two quads,
shows which path quad B takes for A's result when B follows A on the same
sample by k cycles. A held quad is a blended one in lane 2 or 3 with two
blend lanes.

.. list-table::
   :header-rows: 1

   * - k
     - depth for B, A not held
     - color for B, A not held
     - depth for B, A held
     - color for B, A held
   * - 1
     - C3 register
     - blend result, into the C4 destination
     - (no quad)
     - (no quad)
   * - 2
     - C4 register
     - C5 register, into the C4 destination
     - C4 register
     - blend result, into the C4 destination
   * - 3
     - C5 register
     - C5 register
     - C4 register
     - C5 register, into the C4 destination
   * - 4
     - kept word 0
     - kept word 0
     - C5 register
     - C5 register
   * - 5, 6
     - kept word 1, 2
     - kept word 1, 2
     - kept word 0, 1
     - kept word 0, 1
   * - 7
     - bank
     - bank
     - kept word 2
     - kept word 2
   * - 8 and more
     - bank
     - bank
     - bank
     - bank

The Igloo-TBM specification, section Pipeline, plans the bank read one edge
later, at edge k + 2 for B, so that from k = 6 on the bank would already hold
A's write. The slice as built reads at edge k + 1 and needs the table up to
k = 6, or k = 7 after a held quad, as above.

Each stored word is split into its depth-stencil half and its color half, and
each half holds the number of the quad that wrote it last. A quad is one of
five kinds: replace (writes both halves), blend (writes both, the color
depending on the old one), blend without depth write, depth fail (writes the
depth-stencil half only, keeping the color), and depth fail with the blend bit
set, which is held like a blend. The model also computes the sequential
result at the moment a quad is taken. The depth merged at C3 must equal the
sequential one, the destination that C5 blends over or keeps must equal it
too, and whenever the pipeline is empty the banks must hold the sequential
result. A stale or reordered update therefore shows as the number of the
wrong quad. Registers that load without a valid bit hold a marked garbage
value whenever no valid quad loaded them, so a path that reads them shows.

The model has one lane and two sample addresses. It sends five quads at any
spacing, so every distance k between two quads on one address occurs, with
other quads in between. It leaves out the other three lanes, whose coupling
to a lane 2 or 3 is covered only by the assertion on C3, and coverage and
color masks (a masked channel takes the same destination path as the kept
color of a failing quad). It writes a half whole or keeps it, without the
stencil write mask. It also leaves out the depth and blend arithmetic,
a blended quad whose source alpha is 255 (no hold, so the same as a replace
followed by an empty cycle), the stop for commands, which drains the pipeline
before a command runs, and resets.

Runs
----

These are the runs of ``make model``, on four threads of a shared machine,
so the times vary with its load. The runs marked by hand were made once and
are not part of the target.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
   * - ``ordering``
     - 2 quads, 2 commands, command queue
     - 1,650,006
     - 4,818,991
     - 61 s
   * - ``ordering_3``
     - 1 quad, 3 commands, command queue
     - 2,730,462
     - 8,425,803
     - 122 s
   * - ``ordering_single``
     - 2 quads, 2 commands, one command register
     - 1,387,161
     - 3,987,893
     - 54 s
   * - ``pipeline_4``
     - ``BLEND_LANES`` = 4, 5 quads
     - 6,902,703
     - 12,969,153
     - 29 s
   * - ``pipeline_2_lower``
     - ``BLEND_LANES`` = 2, lane 0 or 1, 5 quads
     - 2,231,073
     - 4,405,743
     - 12 s
   * - ``pipeline_2_upper``
     - ``BLEND_LANES`` = 2, lane 2 or 3, 5 quads
     - 3,901,845
     - 7,352,015
     - 19 s
   * - by hand
     - as ``ordering``, regions of 2 beats
     - 2,140,004
     - 6,582,039
     - 93 s
   * - by hand
     - ``BLEND_LANES`` = 4, 6 quads
     - 57,304,914
     - 126,331,944
     - 278 s
   * - by hand
     - ``BLEND_LANES`` = 2, lane 0 or 1, 6 quads
     - 11,780,938
     - 27,033,838
     - 72 s
   * - by hand
     - ``BLEND_LANES`` = 2, lane 2 or 3, 6 quads
     - 22,448,146
     - 49,677,766
     - 140 s

Every run ends with no error. The six runs of ``make model`` took 333 s
together, compiles included. The ordering runs spend about two thirds of
their time on the liveness property.

Findings
--------

Each finding below was a counterexample of the model with a rule that the
plan or an earlier version of the design had, or a check of a rule that we
could relax. P3 records a finding of the plan's model that no longer
applies. Setting the constant named in each heading, at the top of its model,
brings the failing rule back. A run with ``MODEL_THREADS=1`` then
prints the shortest trace. A trace needs the host's whole budget of quads and
commands before a deadlock counts, so some traces carry quads that play no
part.

O1, load overtakes a store (``LOAD_WAIT`` = 0).
  A raw store from slot 0 to range A and a load of A into slot 1 are
  accepted. Slot 1 is idle, so the load starts, its read goes out, and the
  memory answers it before any of the store has been written. With both
  commands on one slot (a run with ``SLOTS`` = 1), a store with resolve sends
  its beat and leaves the slice, the load starts behind it, and its read and
  the store's write of one word are in flight together. The rule that a
  load's first read waits for the write responses of every earlier store
  removes both.

O2, load data fill a shared load buffer (``LOAD_AFTER_TAKEN`` = 0 and ``LOAD_REGIONS`` = 0).
  A load into slot 0 is accepted, then port 0 sends a quad for slot 0 and a
  quad for slot 1, then a load into slot 1 is accepted. Slice 0 takes its load
  and holds ``quad_ready`` low, so the slot 0 quad waits at the head of
  port 0 and the slot 1 quad behind it. The load of slot 1 cannot go to its
  slice before that quad, but its reads are already out, and the memory
  returns them first. They fill the shared load buffer, slot 0's data cannot
  enter, and nothing moves again. Either rule alone removes the deadlock. With
  a region a slot and the read credit, ``LOAD_AFTER_TAKEN`` = 0 passes, and
  with reads only for loads that their slice has taken, one shared buffer
  passes. The design has both.

O3, a load waits for every open store (``LOAD_WAIT`` = 2).
  A load into slot 0 is followed by a raw store from slot 0. If the load waits
  for every unfinished store, as a plain counter of open stores would make
  it, it waits for the later store, which waits for slice 0 to finish the
  load. The wait must cover only stores accepted before the load.

O4, store overtakes a load (``STORE_WAIT`` = 0).
  A load of range A into slot 0 is followed by a raw store from slot 1 to A.
  Slice 1 is idle, and the store's write goes out while the load's read of
  the same word is in flight, which fails the invariant on reads and writes
  in flight. With that invariant removed, the write reaches memory first and
  the load returns the newer data. The rule that a store
  waits for the last read data of every earlier load removes it.

O5, stores to one range land out of order (``WRITE_WAIT`` = 0).
  A raw store from slot 0 to range A is followed by one from slot 1 to A.
  Slice 1 starts first, and its write address and data go out before any of
  slot 0's. One write ID keeps the order in which the writes were issued, and
  here the later store issued first, so memory would end with slot 0's data. The
  shortest trace stops earlier, on the invariant that the writes in flight to
  a word come from one store. The trace above is the one without it.

O6, stores share one store buffer (``STORE_REGIONS`` = 0).
  A store with resolve from slot 0 to range A is followed by a raw store from
  slot 1 to A. Both stores start. Slice 1 puts its first beat into the shared
  buffer, and the master sends slot 0's write address ahead of its data. W
  must send slot 0's beat next, which cannot enter the buffer behind slot 1's
  beat, and slot 1's beat cannot leave, because its write waits for slot 0's
  last write response. With a region a slot, every slice has room for the
  beats that W will ask of it, so the overlap wait can sit at the write
  request, after the store has started.

O7, margins in the memory rules.
  The runs in the table below pass, and show rules that the model does not
  need. With ``WRITE_IDS`` = 2 (an ID a slot) the overlap wait alone keeps
  the stores of one range in order. With ``WRITE_WAIT`` = 3 and one write ID
  it is enough that a store's first write waits until every earlier
  overlapping store has issued its last write address (the invariant on
  writes in flight is removed for that run). With a region a slot and the
  read credit, a load's reads need not wait for its slice (see O2), nor for
  the read requests of earlier loads, a rule that has no constant and was
  deleted from ``read_allowed`` for the run. With ``STORE_WAIT_AT_SLICE`` = 0
  a store starts in its slice before the data of earlier loads are back, and
  only its first write waits. With reads only for loads that their slice has
  taken, one shared load buffer is enough (``LOAD_REGIONS`` = 0).

  .. list-table::
     :header-rows: 1

     * - run
       - states, 2 quads and 2 commands
       - states, 1 quad and 3 commands
     * - ``WRITE_IDS`` = 2
       - 1,650,198
       - 2,730,462
     * - ``WRITE_WAIT`` = 3
       - 1,735,935
       - 3,245,534
     * - ``LOAD_AFTER_TAKEN`` = 0
       - 1,737,130
       - 2,840,080
     * - no read order between loads
       - 1,674,098
       - 2,793,896
     * - ``STORE_WAIT_AT_SLICE`` = 0
       - 1,668,534
       - 2,798,006
     * - ``LOAD_REGIONS`` = 0
       - 1,722,216
       - not run

  ``WRITE_IDS`` = 2 with ``WRITE_WAIT`` = 3 fails. A store with resolve from
  slot 0 and a raw store from slot 1 to one range both send their beat, and
  memory applies slot 1's write first. The design keeps every rule of the
  interface specification as written.

P1, last result word dropped (``ENTRIES`` = 1).
  Quad A at edge 0 and quad B on the same sample at edge 6. A's write lands
  at edge 7, the edge at which B reads its bank, which returns the old word.
  B's lookup must find A under the second key that ``tbm_hazard`` keeps
  after C5 and take the third result word. With one key fewer, B tests
  against the depth from before A. In lane 2 or 3 with two blend lanes, a
  blended A lands at edge 8 and the same happens with B at edge 7 (a run with
  blended quads only).

P2, k = 2 color (``K2_FROM_C5`` = 0).
  Quad A at edge 0 and a blended quad B on the same sample at edge 2. The
  color select of ``tbm_hazard`` has no place for k = 2, so B blends over the
  color from the bank unless the C4 destination register takes A's color
  from the C5 register. This is the design review's DR3.

P3, lookup of a landed entry.
  In the plan's table an entry stayed for a time after its write landed, and
  a lookup that matched such an entry read it after it had been freed. The
  built ``tbm_hazard`` keeps its results by position and matches every key it
  keeps, so the model has no such variant. Case P3 stays as a test of the end
  of the table.

P4, hold in lane 2 or 3 (``HOLD_FORWARD`` = 0, ``HOLD_LOOKUP`` = 0, with ``UPPER_LANE`` = 1).
  Blended quad A at edge 0 and quad B on the same sample, blended or failing
  the depth test and keeping its color. A stays in C4 during cycles 4 and 5,
  and the C5 color register loaded at edge 5 holds no result. With
  ``HOLD_FORWARD`` = 0 and B at edge 2, B's C3 sets the k = 2 flag and B's C4
  destination loads that register. The hold must turn the flag into the
  k = 1 path, which takes A's blend result as A leaves C4. With
  ``HOLD_LOOKUP`` = 0 and B at edge 3, B's lookup runs while A is held, finds
  A only at its C5 place and takes the same register at C3. Matching the held
  quad at its C4 place sets the k = 2 flag instead. Depth is not affected,
  because the C5 depth register loads from C4 in the hold cycle as well.

Decisions
---------

Beyond the fixes above, the models rest on these choices.

* The command unit counts a quad accepted in the cycle of a command among the
  quads that the command waits for, because the interface specification
  orders such a quad first.
* All writes use one AXI ID, and a store's first write waits only for earlier
  stores whose range overlaps its own, so stores and loads of different tiles
  can overlap as the rates table in the interface specification assumes.
* The master sends read addresses in command order, and a store's write
  addresses up to two bursts ahead of its data. W sends the data in the order
  of the addresses.
* The store and load buffers have a region a slot, and a slot's reads in
  flight never exceed the room of its region. The load buffer carries no tag,
  so a slice takes its region's beats in the order of its own loads, which
  the command order of a slot's reads guarantees.
* With two blend lanes the slice takes no quad after a blended one, which
  keeps C3 empty while lane 2 or 3 holds the quad in C4.

Testbench cases
---------------

Each case below comes from the finding of its name, and its expected outcome
is the specification's. Cycles are edges at which the named transfer happens,
counted from the first transfer of the case. Command words are ``cmd_data``
as in the interface specification, section Tile commands, with addresses
A = 0x00_0010_0000 and B = 0x00_0020_0000.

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
     - Both loads and both quads complete. The slot 0 quad lands over the
       data loaded from A. The slot 1 quad was accepted before the slot 1
       load, which overwrites its write, so slot 1 holds the 0x5A pattern
       everywhere. No read address with ID 1 before slice 1 has taken its
       load.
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
       memory model delays each write response by 20 to 90 cycles. Run again
       with ``axi_wready`` low for 300 cycles after the first write beat.
     - Both stores complete, and A holds depth 0x123456 everywhere. Slot 1's
       first write address comes after slot 0's last write response.

The pipeline cases are given at the slice's quad port. At the top they hold
for quads of one port to one slot in an otherwise idle block, which keeps the
distance between acceptances. Slot 0 is cleared first (0xFFFFFF00, clear color
0), and every quad has qx = 0, qy = 0, sample 0, coverage 0xF,
``color_mask`` 0xF, ``depth_write`` 1, stencil reference 0 and the reset
stencil state. Quad A is ``depth_func`` 7 (always), depth 0x400000 and color
0x80402010 in every pixel. Every case covers all four lanes.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - P1
     - Quad A at cycle 0, quad B (``depth_func`` 1, less, depth 0x600000,
       color 0x000000FF) at cycle k, for k = 1 to 9.
     - B fails the depth test, and the sample keeps depth 0x400000 and color
       0x80402010. With one result word fewer, a stale merge gives 0x600000
       and 0x000000FF at k = 6.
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
       stencil 1. Without the hold in the forward flags pixels 2 and 3 fail
       at k = 2, and without it in the lookup at k = 3.
