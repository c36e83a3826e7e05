Tiler interface
===============

The tiler takes transformed vertices and primitives from the geometry pipe,
packs them into primitive blocks, bins each block into 32 x 32-pixel tiles and
writes the blocks, the tile lists and a header for each region into a circular
parameter buffer in memory. This document gives what is seen at the ports, in
the registers and in memory, with the outcome wherever two requests meet on one
address or resource. Sizes and timing budgets are derived in the plan.

Ports
-----

Every input is registered in a flop near its pin, and every output comes from a
flop. The exceptions are ``axi_awready`` and ``axi_wready``, which drive only
the AXI master's valid flops, pointers and counters, and ``axi_wdata`` and
``axi_wstrb``, which come from one of two registers through a mux with a
registered select. The data follow the oldest buffered line whenever no beat
is held, so ``axi_wdata`` and ``axi_wstrb`` carry no meaning while
``axi_wvalid`` is low, and they may be unknown during a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     - 
     - core clock, 0.9375 ns
   * - ``clk_ring``
     - in
     - 
     - register ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core domain reset, active low
   * - ``rst_ring_n``
     - in
     - async
     - ring domain reset, active low
   * - ``vtx_valid``, ``vtx_ready``
     - in, out
     - core
     - vertex stream handshake
   * - ``vtx_data[255:0]``
     - in
     - core
     - one vertex record
   * - ``prim_valid``, ``prim_ready``
     - in, out
     - core
     - primitive stream handshake
   * - ``prim_data[95:0]``
     - in
     - core
     - three vertex indices and a bounding box
   * - ``prim_last``
     - in
     - core
     - last primitive of the region, qualified by ``prim_valid``
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - core
     - AXI4 write address handshake
   * - ``axi_awaddr[39:0]``
     - out
     - core
     - byte address, always 64-byte aligned
   * - ``axi_awlen[7:0]``
     - out
     - core
     - always 0 (single beat)
   * - ``axi_awcache[3:0]``
     - out
     - core
     - always ``4'b0011`` (normal, non-cacheable, bufferable)
   * - ``axi_awprot[2:0]``
     - out
     - core
     - always ``3'b000``
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - core
     - AXI4 write data handshake
   * - ``axi_wlast``
     - out
     - core
     - always 1 while ``axi_wvalid`` is high
   * - ``axi_wdata[511:0]``
     - out
     - core
     - one 64-byte line
   * - ``axi_wstrb[63:0]``
     - out
     - core
     - byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - core
     - AXI4 write response handshake
   * - ``axi_bresp[1:0]``
     - in
     - core
     - write response
   * - ``fence_valid``
     - in
     - core
     - each cycle with ``fence_valid`` high is one reclamation fence
   * - ``ring_in_valid``
     - in
     - ring
     - register ring word valid
   * - ``ring_in_data[31:0]``
     - in
     - ring
     - register ring word
   * - ``ring_out_valid``
     - out
     - ring
     - register ring word valid, to the next node
   * - ``ring_out_data[31:0]``
     - out
     - ring
     - register ring word, to the next node
   * - ``scan_en``
     - in
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 
     - opens every clock gate and bypasses the reset synchronisers
   * - ``scan_in[16:0]``
     - in
     - 
     - scan chain inputs, chains 0 to 15 on ``clk_core`` and 16 on ``clk_ring``
   * - ``scan_out[16:0]``
     - out
     - 
     - scan chain outputs

The streams follow the usual valid/ready rules: a beat transfers on a rising
edge of ``clk_core`` at which both are high, and a source must not drop
``valid`` or change data until the beat has transferred. In functional mode
``scan_en`` and ``test_mode`` must be 0.

Vertex record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - vertex index
   * - ``[255:16]``
     - attributes, carried unchanged to memory

Primitive
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - index of vertex 0
   * - ``[31:16]``
     - index of vertex 1
   * - ``[47:32]``
     - index of vertex 2
   * - ``[59:48]``
     - bounding box x minimum, pixels
   * - ``[71:60]``
     - bounding box y minimum, pixels
   * - ``[83:72]``
     - bounding box x maximum, pixels, inclusive
   * - ``[95:84]``
     - bounding box y maximum, pixels, inclusive

The tile rectangle of a primitive is x from ``xmin >> 5`` to ``xmax >> 5`` and
y from ``ymin >> 5`` to ``ymax >> 5``, cut to the region (``0 <= x < width``,
``0 <= y < height``) of the region in which its block is granted, whatever
region was open when the primitive was taken. A primitive whose box has ``xmin > xmax`` or
``ymin > ymax``, or whose rectangle lies wholly outside the region, covers no
tile. It is still stored in its block, and no tile list refers to it.

Block assembly
--------------

Primitives are packed into primitive blocks of at most 32 primitives and 64
vertices. The assembler keeps the indices of the open block's vertices and
gives each new index the next vertex slot, in the order in which the indices
are first seen. For each primitive the indices are taken in the order vertex
0, 1, 2, and an index that repeats within the primitive is new only once.

For every new index the assembler takes exactly one beat from the vertex
stream, in that order, and stores it in the index's slot. If the record's
index field differs from the index, the record is still stored and the sticky
status bit ``index_mismatch`` is set. A primitive whose indices are all in the
block takes no vertex beat.

A primitive that would take the block past 32 primitives or 64 vertices closes
the block first. It then opens the next block, in which all of its indices are
new. A primitive with ``prim_last`` set is the last of its block and of its
region. The geometry pipe applies the same rules, so it sends exactly the
vertex beats that the assembler takes.

The assembler accepts one primitive per cycle when it has at most one new
index, and one vertex beat per cycle.

Binning
-------

When a block is closed it is given its place in the ring (the block grant),
and each tile that at least one of its primitives covers receives one entry in
its tile list. The entry holds the block's place and a 32-bit mask in which bit
``p`` is set when primitive ``p`` of the block covers the tile. Entries of one
tile are in block order. The order of entries between different tiles, and of
writes to memory, is free.

A region is a rectangle of ``width`` x ``height`` tiles (up to 64 x 32) with
tile ``t = y * width + x``.

Memory layout
-------------

All places in the ring are chunk offsets: a chunk is 64 bytes, and offset
``c`` is at byte address ``ring_base + 64 * c``. Every write is a single
64-byte AXI beat to one chunk (``axi_awlen`` 0), so no write crosses a 4 KiB
page and none leaves the ring. Offsets are 22 bits wide, so the ring holds at
most 4,194,304 chunks (256 MiB).

Grants
~~~~~~

Chunks are granted in order from the ring's tail. A grant of ``n`` chunks that
does not fit between the tail and the ring's end starts at offset 0, and the
skipped chunks belong to the region that is granted. A tail that reaches the
ring's end is offset 0, in ``TAIL``, in ``HEAD`` and as the end offset in
header line 0. A grant waits while it would take more than the free chunks. The grants are:

.. list-table::
   :header-rows: 1

   * - grant
     - chunks
     - when
   * - region
     - ``1 + 8 * height + width * height``
     - region start
   * - lane spare
     - 1
     - region start (three for each lane), and whenever a lane holds fewer
       than three spares
   * - block
     - ``2 + ceil(V / 2)``, for ``V`` vertices
     - block close

Only one grant is made per cycle. A lane's spare refill is granted ahead of a
block grant that is waiting in the same cycle, and the block grant follows in
a later cycle.

Region
~~~~~~

The region grant at offset ``R`` holds the header at ``R`` to
``R + 8 * height``, and the first chunk of tile ``t``'s list at
``F + t``, where ``F = R + 1 + 8 * height``.

Header line 0 (chunk ``R``), written at region close:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[6:0]``
     - width, tiles
   * - ``[13:8]``
     - height, tiles
   * - ``[16]``
     - partial: the region was closed by the fence threshold (a block with
       ``prim_last`` closes its region without this mark)
   * - ``[63:32]``
     - blocks in the region
   * - ``[85:64]``
     - ``F``, offset of tile 0's first chunk
   * - ``[117:96]``
     - end offset: the tail after the region's last grant
   * - ``[159:128]``
     - region number, counted from 0 after core reset
   * - other
     - 0

Header line ``1 + 8 * y + k`` holds the state of tiles ``x = 8k`` to
``8k + 7`` of row ``y``, one 64-bit word for each, word ``x mod 8`` at bits
``[64 * (x mod 8) + 63 : 64 * (x mod 8)]``. The word of a tile outside the
region is 0. A tile's word is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[2:0]``
     - next free slot in the tail chunk (0 to 6)
   * - ``[24:3]``
     - tail chunk offset
   * - ``[33:25]``
     - entries in the list, stopping at 511
   * - ``[63:34]``
     - 0

Tile lists
~~~~~~~~~~

A tile's list starts in its first chunk and is a chain of chunks of eight
64-bit slots. Slots 0 to 6 hold entries, and slot 7 links to the next chunk.
The list ends at the tail chunk's next free slot, as the header gives it. An
entry written into slot 6 fills the chunk, and the link is written in the same
line, with the oldest of the lane's spare chunks as the next chunk. Each lane
holds up to three spares, because up to three of its appends can be issued
before the first of them reads its tile's state.

.. list-table::
   :header-rows: 1

   * - bits
     - entry (slots 0 to 6)
     - link (slot 7)
   * - ``[31:0]``
     - primitive mask, never 0
     - 0
   * - ``[53:32]``
     - block offset
     - next chunk offset
   * - ``[62:54]``
     - 0
     - 0
   * - ``[63]``
     - 0
     - 1

A tile-list line is written with the strobes of the slots written since it
was last sent, so a line can be written more than once.

Primitive block
~~~~~~~~~~~~~~~

A block granted at offset ``B`` has its primitive table in chunks ``B`` and
``B + 1`` and its vertex records from ``B + 2``. Primitive ``p`` is the 32-bit
word ``p mod 16`` of chunk ``B + p / 16``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - vertex slot of vertex 0
   * - ``[13:8]``
     - vertex slot of vertex 1
   * - ``[21:16]``
     - vertex slot of vertex 2
   * - ``[31]``
     - 1 for a primitive of the block, 0 past its last
   * - other
     - 0

Both table chunks and every header line are written with all strobes set. Chunk ``B + 2 + k`` holds the records
of slots ``2k`` (bits ``[255:0]``) and ``2k + 1`` (bits ``[511:256]``). When
the block has an odd number of vertices, the last chunk is written with only
its low 32 strobes.

Fences and the fence threshold
------------------------------

Each closed region leaves one entry in the fence queue (16 entries) once every
write of the region has its response. Each ``fence_valid`` pulse pops the
oldest entry and frees the region's chunks: the head moves to the region's end
offset. The freed chunks count as free for every grant made from the third
rising edge of ``clk_core`` after the edge that samples the pulse. A fence with
the queue empty is dropped and sets the sticky status bit ``stray_fence``. A
region close waits while the queue is full.

When a block grant leaves fewer free chunks than the fence threshold, the
region is closed after that block and marked partial, unless the block holds
``prim_last``. The following primitives
go into a new region over the same screen, which starts when the closing
region's fence entry has been pushed. The continuation starts whatever
``enable`` holds and keeps the closing region's width, height, threshold, ring
base and size.

Write responses
---------------

``axi_bready`` is high whenever the core is out of reset. A response other
than OKAY (``axi_bresp`` not ``2'b00``) sets the sticky status bit
``axi_error`` and marks the region being written as failed
(``last_region_failed`` in ``STATUS`` when its fence entry is pushed).

Register ring
-------------

The ring node passes every word from ``ring_in`` to ``ring_out`` one
``clk_ring`` cycle later. Words come in pairs, a command and then its data,
with any number of idle cycles between them.
Counting from the first rising edge of ``clk_ring`` at which ``rst_ring_n``
is seen high, a word present at the fourth edge or later is taken, and words
before that are dropped.

Command word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31]``
     - 1 write, 0 read
   * - ``[30]``
     - done, set by the node that served the command
   * - ``[23:16]``
     - node number (this node: ``8'h40``)
   * - ``[15:0]``
     - register byte offset
   * - other
     - forwarded unchanged

A command for this node to a register in the table below, with done clear,
is served: a write loads the register from the data word, and a read replaces
the data word with the register's value. A write to a read-only register is
served and has no effect. The node then sets done. Any other
pair is forwarded unchanged. Words dropped after a ring reset are not
forwarded.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - offset
     - register
     - access
     - fields
   * - ``0x00``
     - ``CONTROL``
     - RW
     - ``[0]`` enable. ``[1]`` writing 1 clears ``index_mismatch``,
       ``stray_fence`` and ``axi_error``, reads 0.
   * - ``0x04``
     - ``RING_BASE``
     - RW
     - ``[27:0]`` ring base address bits 39 to 12
   * - ``0x08``
     - ``RING_SIZE``
     - RW
     - ``[16:0]`` ring size in 4 KiB pages (64 chunks each), 1 to 65,536
   * - ``0x0C``
     - ``FENCE_THRESHOLD``
     - RW
     - ``[21:0]`` free chunks below which a region is closed
   * - ``0x10``
     - ``REGION_SIZE``
     - RW
     - ``[6:0]`` width in tiles (1 to 64), ``[13:8]`` height in tiles
       (1 to 32)
   * - ``0x14``
     - ``STATUS``
     - RO
     - ``[0]`` region open (from its start, before its region grant, until its
       fence entry is pushed),
       ``[1]`` ``index_mismatch``, ``[2]``
       ``stray_fence``, ``[3]`` ``axi_error``, ``[4]``
       ``last_region_failed``, ``[5]`` last region partial, ``[12:8]``
       fence entries outstanding
   * - ``0x18``
     - ``REGIONS``
     - RO
     - regions whose fence entry has been pushed, since core reset
   * - ``0x1C``
     - ``LAST_HEADER``
     - RO
     - ``[21:0]`` header offset of the last region pushed
   * - ``0x20``
     - ``TAIL``
     - RO
     - ``[21:0]`` tail offset
   * - ``0x24``
     - ``HEAD``
     - RO
     - ``[21:0]`` head offset

Bits outside the fields are ignored when written and read as 0.

All registers reset to 0. The read-only registers are copies of core
state that are refreshed continuously across the clock crossing, so they lag
the core by at most 16 ``clk_ring`` cycles, counted from the end of a ring
reset. Sticky bits are set in the core and
cleared only by a write of ``CONTROL[1]``, or by a core reset.
``last_region_failed`` and the partial bit describe the last region pushed and
are replaced at each push.

Configuration
~~~~~~~~~~~~~

Each write to ``CONTROL``, ``RING_BASE``, ``RING_SIZE``, ``FENCE_THRESHOLD``
or ``REGION_SIZE`` is carried to the core, with all five registers together,
within 16 ``clk_ring`` cycles of its command. The core uses them as follows:

- While ``enable`` is 1 and no region is open, a new region starts. Width,
  height and the threshold are taken at the start of every region other than
  the continuation of a partial close, which takes nothing from the
  configuration. A configuration that arrives in the same cycle as a region
  start applies from the next one.
- Ring base and size are taken at a region start with no fence entry
  outstanding. The tail, head and used count then restart at offset 0.
  Software writes ``RING_BASE`` and ``RING_SIZE`` only while ``enable`` is 0,
  no region is open and no fence entry is outstanding.
- Setting ``enable`` to 0 lets the open region run to its ``prim_last`` and
  stops the next one from starting.

Software must set a ring of at least the smallest ring and a threshold of at
least the smallest threshold that the plan derives.

Resets
------

Each reset port is synchronised in its own domain by two flops. Inside a
domain, the handshake flops of each port enter reset one cycle before the
logic behind them and leave it one cycle after, so no port completes a
transfer on an edge at which the logic behind it is in reset. A reset must be
held low for at least three rising edges of its clock. Edges below are counted
from the first rising edge at which the reset port is seen at its new level,
so a change just before an edge can add one.

Core reset alone
~~~~~~~~~~~~~~~~

``vtx_ready`` and ``prim_ready`` are low after the third rising edge of
``clk_core`` once ``rst_core_n`` is low. A beat that transfers before they fall is discarded
with the rest of the core state: the open block, the tile states, the combiner
lines, the queues and the fence queue. ``fence_valid`` is ignored. A fence is
taken from the fourth rising edge of ``clk_core`` after ``rst_core_n`` rises.

The AXI master is not reset with the rest, because the fabric is not. It
issues no new address from the third rising edge of ``clk_core`` once
``rst_core_n`` is low, until the reset ends. A data beat is offered only once
its address has been accepted. An address that is already
valid stays valid until it is accepted, and a data beat whose address has
been accepted and which is not yet valid is sent with ``axi_wstrb`` 0.
``axi_bready`` stays high, and the master leaves reset only once every
response has been taken.

Responses to writes drained by a core reset set no status bit.

After the core reset ends, the core keeps its configuration at 0, so it stays
idle until a configuration register is written again through the ring. Each
such write carries all five registers as the ring node holds them, ``enable``
included. Then the ring
restarts at offset 0. The first beat on either stream can transfer at the
fifth rising edge of ``clk_core`` after ``rst_core_n`` rises, and no earlier.

A configuration transfer that is under way when the core reset starts is
lost. A configuration write made less than 16 ``clk_ring`` cycles before
``rst_core_n`` falls may be lost or carried when the reset ends. A
configuration write made while ``rst_core_n`` is low is carried to the core
when the reset ends.

The geometry pipe is reset with the core. It drops every beat that has not
transferred, clears its copy of the assembler's vertex slots, and starts both
streams again at the first primitive of a region once ``enable`` has been
written. The assembler then begins with an empty block, so the first primitive
after the reset takes a vertex beat for each of its distinct indices.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When ``rst_core_n`` and ``rst_ring_n`` are low together over at least three
rising edges of ``clk_core``, as at power-up, the AXI master is reset without
the drain, because its response count is not yet known. It is reset at the
fifth of those edges, counted from the first, and its valids are low from the
sixth. The fabric
must then be held in reset from the third such edge at the latest until the
fourth rising edge of ``clk_core`` after ``rst_core_n`` rises, and any response
that it still owes is dropped. From that edge the master shows no address or
data beat from before the reset, so the fabric can leave reset there.
Otherwise each domain acts as its reset alone.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring node and its registers are reset, including ``enable``, and that
configuration is carried to the core. The core finishes the open region, to
its ``prim_last``, with the values that it took at region start, and then
stays idle until ``enable`` is set again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two lanes on one bank
     - Cannot happen in one cycle: the tiles of one cycle lie in distinct
       banks.
   * - an append and a posted write to one tile
     - The append reads the posted value, so every entry sees all earlier
       entries of its tile.
   * - an append and a read-out on one combiner slot
     - The append waits until the read-out ends, and then writes the slot.
   * - an append to a slot that holds another chunk's line
     - The line is read out first, and the append then takes the slot.
   * - a block grant and a lane spare refill in one cycle
     - The spare is granted first, the block in a later cycle.
   * - a fence and a region close in one cycle
     - The fence is taken first. With the queue empty it is a stray fence,
       and the closing region's entry stays in the queue.
   * - a configuration write and a region start in one cycle
     - The region starts with the configuration held before that cycle.
   * - a region start and the fence that empties the fence queue
     - The region continues the ring or restarts it at offset 0. Either is
       allowed, and its header gives its place.
   * - a fence and a core reset
     - The fence is ignored.
