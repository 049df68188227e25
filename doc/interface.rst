Igloo-TBM interface
===================

Igloo-TBM takes 2x2 quads from four shader cores, keeps four 16x16 tiles at
4x MSAA in its slices, and loads and stores those tiles over AXI4. This page
gives every port and register of the top level (``igloo_tbm``) and of the
slice (``tbm_slice``), the encodings that cross them, and the outcome wherever
two requests meet on one sample, slot or resource. A testbench can be written
from it alone.

All handshakes are valid/ready: a transfer happens at a rising clock edge at
which both are high. A sender never drops valid or changes data while valid is
high and ready is low.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - control ring clock, 4.0 ns
   * - ``test_clk``
     - in
     - 1
     -
     - shift clock, 5.0 ns, used only while ``test_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``quadN_valid``, ``quadN_ready``
     - in, out
     - 1, 1
     - core
     - quad port N (N = 0 to 3)
   * - ``quadN_data``
     - in
     - 280
     - core
     - quad, see `Quad encoding`_
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core
     - tile command port
   * - ``cmd_data``
     - in
     - 64
     - core
     - tile command, see `Tile commands`_
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - ring
     - control ring bytes, see `Control ring`_
   * - ``axi_*``
     - both
     -
     - core
     - AXI4 master, see `AXI4 master`_
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the shift clocks and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - test
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - test
     - scan chain k runs from ``scan_in[k]`` to ``scan_out[k]``

``quadN_ready`` and ``cmd_ready`` come straight from flops. In functional use
``test_mode`` and ``scan_en`` are held at 0.

Quad encoding
-------------

A quad is four pixels at one sample index. Pixel i of a quad lies at
x = 2 qx + (i mod 2) and y = 2 qy + (i div 2) in the tile, and its color and
depth stand in the i-th field below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[31:0]`` + 32 i
     - ``color[i]``
     - RGBA8 of pixel i: R in [7:0], G in [15:8], B in [23:16], A in [31:24]
   * - ``[151:128]`` + 24 i
     - ``depth[i]``
     - 24-bit unsigned depth of pixel i
   * - ``[227:224]``
     - ``coverage``
     - bit i set: pixel i covers this sample
   * - ``[230:228]``
     - ``qx``
     - quad column in the tile, 0 to 7
   * - ``[233:231]``
     - ``qy``
     - quad row in the tile, 0 to 7
   * - ``[235:234]``
     - ``sample``
     - sample index, 0 to 3
   * - ``[237:236]``
     - ``slot``
     - slice that holds the tile, 0 to 3
   * - ``[240:238]``
     - ``depth_func``
     - depth compare function, see `Compare functions`_
   * - ``[241]``
     - ``depth_write``
     - 1 writes the quad's depth where a sample passes
   * - ``[249:242]``
     - ``stencil_ref``
     - stencil reference value
   * - ``[250]``
     - ``blend``
     - 1 blends source-over, 0 replaces the color
   * - ``[254:251]``
     - ``color_mask``
     - write enables of R, G, B and A (bit 0 is R)
   * - ``[279:255]``
     - reserved
     - ignored

The slice receives the same fields without ``slot`` and the reserved bits:
bits [235:0] are unchanged and the fields above ``slot`` move down by two, so
``depth_func`` is ``quad_data[238:236]`` and ``color_mask`` is
``quad_data[252:249]``.

Sample processing
-----------------

Each covered sample of a quad is processed as follows, in this order. A
sample whose coverage bit is 0 is not read or written.

1. Stencil test: ``(stencil_ref & read_mask) FUNC (stored_stencil & read_mask)``
   with the slot's stencil function.
2. Depth test, only if the stencil test passed:
   ``depth[i] FUNC stored_depth`` with the quad's ``depth_func``.
3. Stencil update with the slot's ``fail_op`` if the stencil test failed,
   ``depth_fail_op`` if the depth test failed and ``pass_op`` if both passed.
   The new stencil is ``(stored & ~write_mask) | (op_result & write_mask)``.
4. Where both tests passed: the depth is replaced by ``depth[i]`` if
   ``depth_write`` is 1, and the color is written with the channels of
   ``color_mask``. Without blend the written color is the quad's color. With
   blend, each channel c becomes
   ``min(255, src_c + div255(dst_c * (255 - src_a)))``, where
   ``div255(p) = (257 * (p + 128)) >> 16``, ``src`` is the quad's color and
   ``dst`` the stored one. This is source-over with a premultiplied source,
   rounded to nearest.

Compare functions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - passes when
     - never
     - a < b
     - a = b
     - a <= b
     - a > b
     - a != b
     - a >= b
     - always

Here a is the quad's value and b the stored one.

Stencil operations
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - operation
   * - 0
     - keep
   * - 1
     - zero
   * - 2
     - replace with ``stencil_ref``
   * - 3
     - increment, saturate at 255
   * - 4
     - decrement, saturate at 0
   * - 5
     - invert
   * - 6
     - increment, wrap
   * - 7
     - decrement, wrap

Tile commands
-------------

A tile command names a slot and an operation. ``cmd_data[2:0]`` is the
opcode and ``cmd_data[4:3]`` the slot. Bits [7:5] and bits that an opcode
does not name are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - fields
   * - 0
     - clear
     - ``[31:8]`` depth, ``[39:32]`` stencil; color from the slot's clear color
   * - 1
     - load
     - ``[47:18]`` address bits [39:10]; raw samples into the slot
   * - 2
     - store with resolve
     - ``[47:18]`` address bits [39:10]; one color a pixel
   * - 3
     - store raw
     - ``[47:18]`` address bits [39:10]; every sample
   * - 4
     - set stencil state
     - ``[10:8]`` function, ``[13:11]`` fail_op, ``[16:14]`` depth_fail_op,
       ``[19:17]`` pass_op, ``[27:20]`` read_mask, ``[35:28]`` write_mask
   * - 5
     - set clear color
     - ``[39:8]`` RGBA8 clear color
   * - 6, 7
     - reserved
     - accepted, not executed, logged as error 1

After a core reset, every slot's stencil state is function always, all three
operations keep, and both masks 0xFF, and its clear color is 0. Tile contents
are not reset: a slot must be cleared or loaded before quads use it.

Memory layout
~~~~~~~~~~~~~

Addresses are byte addresses and 1 KiB aligned. A raw tile is 8 KiB. A tile
must lie below 2^40. Sample s
of pixel (x, y) is the 64-bit little-endian word at offset
``((16 y + x) * 4 + s) * 8``, with the color in bits [63:32], the depth in
bits [31:8] and the stencil in bits [7:0]. A resolved tile is 1 KiB: pixel
(x, y) is the RGBA8 word at offset ``(16 y + x) * 4``. Each channel of a
resolved pixel is ``(c0 + c1 + c2 + c3 + 2) >> 2`` over its four samples.

Ordering
--------

Commands and quads of one slot
  A command takes effect after every quad for its slot that the block
  accepted in an earlier cycle or in the same cycle, and before every quad
  for its slot accepted in a later cycle.

Commands
  Commands take effect in the order they were accepted, for each slot.

Loads and stores
  Loads and stores take effect in memory in the order they were accepted,
  whatever their slots, so a load reads what every earlier store wrote and a
  store never changes what an earlier load reads. The block keeps this order
  by these rules:

  * A load's first read request is issued only after its slice has taken the
    load, after the write responses of every store accepted before it, and
    after the read requests of every load accepted before it.
  * A store is handed to its slice, and its first write request issued, only
    after the last read data of every load accepted before it has arrived.
  * All writes use one AXI ID, so the L2 applies the bursts of several stores
    in the order they were issued.
  * A store's first write request is issued only after the last write
    response of every earlier store whose address range overlaps its own.
    Stores to different ranges may interleave their bursts.

Quads of one port
  Quads of one port for one slot are processed in the order accepted. Ports
  that send to one slot are served round-robin, so each of them gets a quad
  into the slot at least once every four quads that the slot takes.

Quads of different ports
  Quads from different ports that cover the same sample of one slot are
  processed in a free order. The result is that of one of the orders, and
  which one is not specified. The GPU keeps overlapping quads of one tile on
  one port.

Back-to-back quads on one sample
  A quad always sees the result of every earlier quad of its port on the
  same sample, whatever the distance between them. Quads never stall for this.

Rates
-----

.. list-table::
   :header-rows: 1

   * - traffic
     - rate
   * - quads, one port to one slot
     - one a cycle
   * - quads, four ports to four different slots
     - four a cycle, 16 samples
   * - blended quads with ``BLEND_LANES`` = 2
     - a slice takes one every second cycle
   * - clear
     - one row of all eight banks a cycle, 128 cycles a tile
   * - load
     - two samples a cycle, 512 cycles a tile, while the L2 keeps up
   * - store with resolve, one slice
     - two pixels a cycle, a write beat every second cycle
   * - store raw, one slice
     - one sample a cycle, a write beat every second cycle
   * - raw stores of two, three or four slices at once
     - 0.62, 0.68 and 0.73 write beats a cycle in all

Resolve throughput is measured from the first to the last write beat of one
store with resolve while ``axi_wready`` is held high. Several slices storing
at once get less than one beat a cycle in all, because a beat that waits in a
staging buffer costs two accesses of its single-port SRAM.

The command port takes one command at a time. It takes a command whenever it
holds none, and ``cmd_ready`` then stays low until the slice has taken that
command (a reserved opcode leaves at once). A command waits at the port
until its slot is idle, which for a store means until its last write
response, and a store also waits there for the last read data of every
earlier load. A waiting command holds up later commands for other slots.

AXI4 master
-----------

The master uses 128-bit data, incrementing bursts of 16 beats (256 bytes),
one write ID, 2-bit read IDs equal to the slot, and 40-bit addresses.
Signals that this list does not name take the AXI4 defaults: write ID 0,
full-width beats, INCR bursts, every byte strobe set, normal non-secure data
access, no lock and no QoS.

.. list-table::
   :header-rows: 1

   * - channel
     - signals
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[127:0]``, ``axi_wlast``
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[1:0]``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[1:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]``, ``axi_rlast``

``axi_awlen`` and ``axi_arlen`` are always 15. A store with resolve writes 4
bursts and a raw store or a load 32, at rising addresses. The bursts of
stores of different slots may interleave on AW and W at burst boundaries. Beat n of a burst
carries bytes 16n to 16n+15 of it, the lower address in the lower bits.
Write data of a burst follows its address in the order the addresses were
issued, and never interleaves with another burst, but a W beat may be
offered before its burst's address has been accepted. The master accepts read
data of different IDs interleaved at burst boundaries or within them, and
keeps ``axi_bready`` high.

A response of SLVERR or DECERR on a write or a read is logged as error 2 or 3.
A load still writes the returned data into the tile, and the command still
completes.

``core_rst_n`` is the reset of the AXI link. The L2's port must be reset
together with it: every burst in flight is abandoned on both sides. While
``core_rst_n`` is low every AXI valid and ready output of the block is 0, from
the moment the pin falls. After the reset no beat or address of an abandoned
burst appears, and the outputs stay idle until a new command issues its own
bursts.

Control ring
------------

The ring carries one byte each ``ring_clk`` cycle on ``ring_in`` and
``ring_out``, and 0x00 is idle. A request starts with a header byte
``{1, write, address[5:0]}``. A write header is followed in the next four
cycles by four data bytes, least significant first. The block answers each
request with five bytes on ``ring_out``: a status byte ``{1, write, error,
00000}`` and four data bytes, least significant first (read data, or zero for
a write or an error). Only one request may be outstanding: a header that arrives before
the cycle in which the last byte of the previous answer is on ``ring_out``
is ignored. A header in that cycle is taken. The status byte goes out at the third
``ring_clk`` edge after the edge that takes the request's last byte (the
header of a read, the fourth data byte of a write), and by the seventh for a
core register at the rated clocks, or by the eleventh if ``core_rst_n`` was
low at any time from eight ``ring_clk`` cycles before that edge until the
answer. Error is 1 for
an address that no register uses, a write to a read-only register, and an
access to a core register while the core domain is in reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - content
   * - 0x00
     - ``ID``
     - read
     - ring
     - 0x7B4D_0100
   * - 0x01
     - ``STATUS``
     - read
     - core
     - bits [3:0] slices busy (``sts_busy``, which ends when a store's last
       beat has left the slice), bit 4 a command waits at the
       port, runs in a slice or is a store waiting for write responses, bit 5
       an address is offered on AW or AR or a burst has not had its last
       response
   * - 0x02
     - ``QUAD_COUNT``
     - read
     - core
     - quads accepted over all ports, wrapping
   * - 0x03
     - ``COMMAND_COUNT``
     - read
     - core
     - commands completed, wrapping; reserved opcodes do not count
   * - 0x04
     - ``ERROR_LOG``
     - read
     - core
     - bits [7:0] errors seen (saturating at 255), bits [10:8] code of the first
   * - 0x05
     - ``ERROR_CLEAR``
     - write
     - core
     - any write clears ``ERROR_LOG``; a read returns 0
   * - 0x06
     - ``SCRATCH``
     - read, write
     - ring
     - 32 bits, 0 after a ring reset

A command completes when its effect is final in the tile or in memory: a
clear when its last row is written, a load when its last sample is written, a
store when its last write response has arrived, and a set command when it
takes effect. Error codes: 1 reserved opcode, 2 write response error, 3 read
response error. Every B response and every R beat with SLVERR or DECERR counts
as one error. Errors whose handshakes (B response, R beat, or the acceptance of a reserved
opcode) fall in one cycle add up, and the lowest code among them becomes the
first code. A write of ``ERROR_CLEAR`` wins over errors of the
same cycle. The counters and ``STATUS`` may lag the events by up to two
cycles.

Resets
------

Each domain's reset is asserted at its pin without a clock and released by
the domain's clock. A reset pulse of any width, even shorter than one cycle
of its clock, resets the whole domain as described here. Every flop other than the synchronizers uses a
synchronous reset.

Core reset
  ``quadN_ready`` and ``cmd_ready`` fall at a ``core_clk`` edge, no later
  than the third edge after ``core_rst_n`` falls, and no later than the edge
  at which the logic behind them starts its reset. A transfer accepted after
  ``core_rst_n`` falls and before they fall is discarded and never reaches the
  tile. They rise
  no earlier than the fourth edge after ``core_rst_n`` rises, and a transfer
  accepted then is processed normally. The AXI valid and ready outputs fall
  as the pin falls and rise no earlier than the fifth edge after it rises
  (see `AXI4 master`_). The reset clears the quad path, the
  commands in progress, the staging buffers, the AXI master, the counters
  ``QUAD_COUNT`` and ``COMMAND_COUNT``, ``ERROR_LOG`` and every slot's
  stencil state and clear color. Quads, loads and clears that were in
  progress when the reset asserted may or may not have reached the tile, and
  a store cut off by the reset leaves its memory range partly written. The
  ring keeps running: a ring access to a
  core register during the reset is answered with error 1, and one that was
  waiting on the core domain when the reset asserted is answered with error 1
  or with the value that the register had at some moment between the header
  and the answer, which may be after the reset. An access counts as during the
  reset if its header is sampled before the fifth ``core_clk`` edge after
  ``core_rst_n`` rises. Within one ``ring_clk`` cycle of that edge either
  answer can come.

Ring reset
  ``ring_rst_n`` is the reset of the whole ring, so the next node is in reset
  with the block. ``ring_out`` is 0x00 while ``ring_rst_n`` is low, from the
  moment the pin falls, and until the answer to a request taken after the
  reset. A request in progress is dropped without an answer,
  ``SCRATCH`` is cleared, and the core domain keeps running, its counters
  included. A header is taken again if it is sampled at the fifth
  ``ring_clk`` edge after ``ring_rst_n`` rises, or later.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in function, the slice's shift clock in shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, a registered copy of the core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - segment k of each chain
   * - ``quad_valid``, ``quad_ready``, ``quad_data``
     - in, out, in
     - 1, 1, 253
     - quads of this slot, see `Quad encoding`_
   * - ``ctl_valid``, ``ctl_ready``
     - in, out
     - 1, 1
     - command handshake
   * - ``ctl_op``, ``ctl_data``
     - in
     - 3, 32
     - opcode as at the top; ``ctl_data`` holds ``cmd_data[39:8]``
   * - ``sts_busy``
     - out
     - 1
     - a command is in progress or a quad that covers a sample is in the
       pipeline (one that covers none need not raise it)
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 64
     - store data
   * - ``ld_valid``, ``ld_ready``, ``ld_data``
     - in, out, in
     - 1, 1, 128
     - load data

``quad_ready`` and ``ctl_ready`` come from flops. The slice takes a command
only when no other command is in progress. A quad and a command taken in the
same cycle are ordered quad first. After taking a command the slice holds
``quad_ready`` low, waits until every quad in its pipeline has written its
result to the banks, and carries the command out. ``ctl_ready`` stays low
from the cycle after a take until the command's effect is final. Opcodes 6
and 7 never reach a slice.

A store with resolve sends 128 beats of two pixels, in raster order: beat j
carries pixel (2 (j mod 8), j div 8) in ``res_data[31:0]`` and the pixel to its
right in ``res_data[63:32]``. A raw store sends 1024 beats of one sample each
in memory order, beat k being sample k mod 4 of pixel k div 4 in raster order,
as the 64-bit word of `Memory layout`_. A load takes 512 beats, beat b
carrying samples 2b and 2b + 1 in memory order in ``ld_data[63:0]`` and
``ld_data[127:64]``. Once its pipeline has drained, the slice holds ``ld_ready``
high from the start of a load until its last beat, so a load runs at one
beat a cycle. ``quad_ready`` is high whenever the slice is idle and not in the cycle
after a blended quad.

With ``BLEND_LANES`` = 2 the slice holds ``quad_ready`` low in the cycle after
it takes a quad whose ``blend`` bit is 1.
