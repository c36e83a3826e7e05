Tiler plan
==========

The tiler is one of the GPU's two tiling units. It takes transformed vertices and primitives from the
geometry pipe, packs them into primitive blocks of up to 32 primitives and 64 vertices, bins each block
into 32 x 32-pixel tiles and writes the blocks, the tile lists and a header for each region into a
circular parameter buffer through a 512-bit AXI4 write master. It is built flat on ASAP7 as one level,
``tiler``, with 14 SRAM macros and a core clock of 0.9375 ns. The ports, registers and memory image are
specified in the interface specification, whose bit fields are not repeated here. Figures marked
(estimate) rest on the planned size of 50,000 instances or on the typical-only views of the SRAM macros,
and are replaced by measured figures as the flow produces them.

Units
-----

==============  ====================================  ====================================================
unit            modules                               contents
==============  ====================================  ====================================================
intake          ``tiler_intake``                      two-entry skid buffers, box to tile rectangle
assembler       ``tiler_asm``                         64-entry index CAM in flops, open-block store, close
vertex buffers  ``tiler_vbuf``                        two ``fakeram7_64x256`` used in turn, line writer
binner          ``tiler_binner``                      rectangles and row spans of two blocks, the walk
append lanes    ``tiler_lane``, ``tiler_xbar``        ``LANES`` lanes, crossbar, eight ``fakeram7_256x34``
write combiner  ``tiler_comb``                        four ``fakeregfile_128x64``, line tags, read-out
AXI master      ``tiler_axi``                         line arbitration, address and data registers
allocator       ``tiler_alloc``                       grants, fence queue, region start and close
register ring   ``tiler_ring``, ``tiler_ring_core``   ring node and registers, both crossings
==============  ====================================  ====================================================

``LANES`` was planned at 4 and may be set from 2 to 6 by the trial synthesis. It is 2, the setting
nearest 50,000 placed instances (103,337 at 2 against 114,469 at 4, runs ``trial_size``). The binner,
the lanes and the crossbar scale with it, and the peak is then two appends a cycle.

Intake and assembler
~~~~~~~~~~~~~~~~~~~~

Each stream has a skid buffer of two entries, both loaded straight from the pins, and a ready output
that comes from a flop. The bounding box is turned into a tile rectangle (``xmin >> 5`` to
``xmax >> 5``, and likewise in y) with a flag for an empty box, so later units carry a 6-bit tile x and a
5-bit tile y. The binner cuts the rectangle to the region in use. Each stream moves one beat a cycle.

The assembler is a two-stage pipeline. Stage 1 compares the three indices of the next primitive with the
CAM of the open block, and the slots that stage 2 allocates in the same cycle are forwarded into the
compare. Stage 2 takes the new indices in order, one a cycle. For each it allocates the next vertex
slot, takes one vertex beat, compares the record's index field and writes the record into the filling
vertex buffer. The primitive then enters the open block and its rectangle is committed to the binner. A
primitive with at most one new index costs one cycle, and one with ``k`` new indices costs ``k`` cycles.
Stage 1 registers only which indices are new, and stage 2 counts them, so the compare across the 64
entries feeds its flops with little logic after it.
A strip block of 32 primitives and 34 vertices therefore takes 31 + 3 = 34 cycles, against 64 at the
required rate of one primitive and one new vertex every two cycles.

A block is closed before a primitive that would take it past 32 primitives or 64 vertices, and after a
primitive with ``prim_last``. The close waits until the allocator holds no ungranted block, the binner
has finished the previous walk and the block writer has read out the buffer that the next block fills.
From the cycle of the grant the writer sends the two primitive-table lines, then reads one record a cycle and sends
a line for every pair, so a block of ``V`` vertices leaves in ``V`` cycles. Its lines cross the middle
third to the AXI master through a register slice (``tiler_line_slice``) placed mid-die. The slice holds
two lines, so one line a cycle still flows, and its valid, data and ready all come from flops, so no
signal of the handshake travels more than about half the die in a cycle. A line in the slice belongs
to the writer until the master takes it, so it is cleared by the core logic's reset and kept while the
master drains, as the writer's own output register would be.

Binner
~~~~~~

While a block is open the binner keeps each primitive's rectangle and, for each of the 32 tile rows, the
smallest x0 of the primitives that cover the row. At close this state moves to the walk registers. After
the grant the walk visits only the covered rows. A one-row stage ahead of the walk builds the row's map of
covered groups of ``LANES`` adjacent tiles, counted from the row's x0, from the closed rectangles, and
the walk steps from one covered group to the next. For each tile it forms the 32-bit mask (bit ``p`` set
when primitive ``p`` covers the tile inside the region), and every lane whose mask is not zero gets an
append. A group is issued only when every bank, combiner SRAM and lane that it uses is ready. A walk
takes one cycle for each covered group, so primitives far apart in one row cost no cycles for the tiles
between them. At the required rate a block lasts 64 cycles, so the walk keeps pace while a block covers at
most 64 groups (128 tiles at ``LANES`` = 2, or four a primitive). Larger blocks stall the assembler by
the difference.

Rows below the region never reach the walk. The first block after a region change can hold primitives
taken while a taller region was open, or before a smaller size was carried to the core. Its rows are cut
to the region in which it is granted, but the walk's first row is taken in the cycle that the walk
starts, before the cut reaches it, so the stage ahead of the walk tests that row against the region's
bottom edge itself.

Append lanes and tile-state banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile ``(tx, ty)`` is kept in bank ``(tx + 4 * ty) mod 8`` at address ``8 * ty + tx / 8``. Any eight
adjacent tiles of a row fall in distinct banks, and the next group of four in the row, or the same group
in the next row, uses the other four banks. One address across the eight banks holds exactly the eight
tiles of one header line. Each lane is a three-stage pipeline:

- L0 is the issue register in the binner, whose tile selects the bank and address of the state read.
- In L1 the bank's data returns through the crossbar and is bypassed by any newer write to the same
  tile, from the results in L2 or the bank's queue, newest first. The entry goes into the tail chunk's
  next free slot. An entry in slot 6 fills the chunk, the link to the lane's spare chunk is written in
  the same line, and the state moves to the spare at slot 0. The count stops at 511.
- L2 registers the new state as a posted write-back and the entry as a line write to the combiner.

Banks are single-port. A lane read takes the port first and a posted write takes an idle cycle, with at
most two posted writes a bank. The binner never reads a bank in two consecutive cycles, so every
write-back finds a free port cycle. The loop from the bank's output through the crossbar, the bypass and
the state update to L2 is one cycle. The macro gives data 218 ps after the clock at the typical corner,
or about 240 ps with the 10% derate of a typical-only view (estimate), which leaves about 650 ps or ten
gate levels for the rest. Each lane holds up to three spare chunks. Up to three of its appends can be
issued before the first of them reads its tile's state: the one in L0, the one that the binner issues in
the current cycle and the next. The lane's registered ready therefore asks for a spare for each of them,
and counts the current cycle's issue only when the binner makes it. A lane reports every spare that it
uses, and the allocator keeps the number of refills owed to each lane, so one lane can be refilled in
consecutive cycles. A refill reaches its lane three cycles after the fill that used the spare, so a fill
among back-to-back issues holds the walk for one cycle. With uniform coverage every tile of a window
fills its chunk in the same block, once in seven blocks, and that block needs a refill for almost every
append. The allocator's one grant a cycle then sets the walk's pace, at about one append a cycle.

Combiner, AXI master and allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile ``(tx, ty)`` is gathered in SRAM ``tx mod 4``, line slot ``(tx / 4) mod 2 + 2 * (ty mod 8)``, so any
8 x 8 window of tiles uses 64 different lines. Each slot has a tag with a valid bit, its chunk and the
mask of written words. Each SRAM has an input queue of ten entries (14 above four lanes) and writes one
word a cycle, and a link takes a second write cycle. The queue's registered ready admits pushes while at
most six entries wait, which leaves room for the four cycles of pushes that can follow it. A full line,
a line that another chunk needs, and every open line at region close are read out into the SRAM's
512-bit line buffer, one read-port cycle for each written word, so a one-entry line takes one read
cycle. The next read-out can start in the cycle of the last read, and a
word is read only when the buffer can take it. A complete line passes to the combiner's output register,
which offers it to the AXI master with strobes for the written words and holds it until it is taken. A
write to a slot under read-out waits until the read-out ends.

When the entry at the head of a queue needs its slot's line read out, and the read port is idle and the
line buffer empty or its line taken in that cycle, the first word is read in the cycle that the read-out
starts, with its address taken from the head's copy of the tag. The entry writes in the next cycle. A
one-entry line therefore costs its SRAM two cycles, and the buffer takes a one-word line every second
cycle. A line of seven entries and a link takes eight cycles on each port. The AXI port carries one
line a cycle for block, tile-list and header lines together.

=================================  ===============  ======================  ==================  ========
lines                              cycles a line    combiner, lines         AXI port, lines     limit
                                   on one SRAM      a cycle                 a cycle
=================================  ===============  ======================  ==================  ========
filled, over four SRAMs            8                0.5                     1                   combiner
one entry a line, four SRAMs       2                2                       1                   AXI port
one entry a line, two SRAMs        2                1                       1                   combiner
=================================  ===============  ======================  ==================  ========

With one-entry lines in two SRAMs the combiner has no capacity beyond the port's. A one-entry line that
waits one cycle for the output register, behind a block line or the other SRAM's line, costs its SRAM
nothing, because the next eviction reads in the cycle that the line is taken. A block of 19 block lines
and 48 one-entry lines, 32 of them in one SRAM, needs 67 port cycles and 64 cycles of that SRAM, which
leaves one cycle of its 68 at the required rate. In simulation 29 such blocks take 1,931 cycles at every
``LANES`` from 2 to 6, against 1,972 at the required rate (bench window ``twosram``). With each
block's tiles in two SRAMs and the walk near its limit (window ``spread``), the same number of blocks
takes 1,946 to 1,970 cycles. Spread over four SRAMs the same lines are limited by the port alone.

The AXI master takes tile-list lines first, because a line left waiting keeps its SRAM from reading
out the next and so holds the queue and the walk behind it. Block lines go first only while the vertex
buffers alone hold back the next close, and block and header lines otherwise take turns. The order
moves a tile-list line by a cycle or two and never leaves the port idle while a line waits, so no rate
or latency that the specification gives depends on the vertex buffers' part of that choice. Every line is
one address and one data beat (``axi_awlen`` 0) with a single ID, and a beat is offered only after its
address has been accepted, so the master sends one line a cycle when the fabric accepts it. Header lines come from the
allocator in the middle of the die and reach the master through a second slice of the same kind,
because their handshake would otherwise run from the die's centre to the east edge and back in one
cycle. Tile-list lines leave the combiner's output register in the east third, within about 60 um of
the master, and need none. The region close counts a line in either slice as a write not yet done.

The allocator grants chunks from the tail of the ring, one grant a cycle. The update that adds the
grant, wraps it to offset 0 when it does not fit before the ring end and checks it against the head is
one cycle, because each grant starts where the last one ended. A spare refill goes ahead of a waiting
block grant. The region sequencer grants the region, writes the initial tile states into all eight
banks at one address a cycle (``8 * height`` cycles) and fills the lanes' spares. At region close it
takes the spares back, reads the header lines from the banks, flushes the combiner and pushes the fence
entry once every write of the region has its response. The fence queue holds 16 regions.

Rates
~~~~~

================================  ========================================  ================================
path                              capacity per cycle                        use at the required rate
================================  ========================================  ================================
primitive intake and assembly     1 primitive with at most one new vertex   0.5
vertex intake and buffer writes   1 record                                  0.5
binner walk                       ``LANES`` tiles                           4 appends at peak
tile-state banks                  4 appends (eight single-port accesses)    4 appends at peak
combiner writes                   4 words, and a cycle more for a link
combiner read-out                 0.5 line, 3.5 entries in full lines
AXI write data                    1 line                                    0.29 block, 0.5 tile-list lines
allocator                         1 grant                                   0.52, and 1 in a fill burst
================================  ========================================  ================================

A block of ``V`` vertices takes ``2 + ceil(V / 2)`` lines and lasts ``2 * max(32, V)`` cycles at the
required rate. The largest share is 19 lines in 66 cycles (``V`` = 33), or 0.29 lines a cycle. With
full lines the combiner's 0.5 keeps the write channel below 0.8 lines a cycle, and headers
(``1 + 8 * height`` lines a region) take part of the rest. Lines evicted with one entry raise the
tile-list share, to 0.6 for the mesh of section Append rate and the combiner drain, whose channel then
carries 0.89 lines a cycle. The allocator makes a refill for every seventh entry and one grant a block,
so 224 entries a block use 33 of its 64 cycles.

Clocks, resets and modes
------------------------

============  ===========  ===========  =======================  ==========================================
clock         ``func``     ``shift``    uncertainty              contents
============  ===========  ===========  =======================  ==========================================
``clk_core``  0.9375 ns    10 ns        setup 30 ps, hold 8 ps   everything but the ring node
``clk_ring``  10 ns        10 ns        setup 30 ps, hold 8 ps   ring node and the ring side of the crossings
============  ===========  ===========  =======================  ==========================================

``clk_core`` is the fabric's memory clock divided by eight, and the block receives that divided clock at
its port, so the AXI budgets count from the clock that the fabric uses. The two clocks are asynchronous.
Every input goes into a flop near its pin and every output comes from a flop, apart from
``axi_awready`` and ``axi_wready``, which drive only the AXI master's valid flops, pointers and counters,
and ``axi_wdata`` and ``axi_wstrb``, which come from one of two flops through a 2:1 mux whose select is a
flop. The budget left inside is the period less the outside delay and the setup uncertainty, and the 5%
OCV derate comes out of it.

=======================  ========  ========  ==================================================
ports                    outside   inside    spent on
=======================  ========  ========  ==================================================
``vtx_*``, ``prim_*``    375 ps    532 ps    pin buffer, wire, flop setup or clock to output
``axi_*``                470 ps    437 ps    the same, and the data select's tree and mux
``fence_valid``          420 ps    487 ps    pin buffer, wire, flop setup
``ring_*``               4 ns      5.97 ns   pin buffer, wire, flop setup or clock to output
=======================  ========  ========  ==================================================

The data register has two copies. The copy that is not shown loads the oldest buffered line on every
cycle, and the select turns to it on a cycle in which the register holds no beat or its beat is
accepted. ``axi_wready`` therefore reaches only the select and the valid, pointer and counter flops,
where a single register would have needed its tree to about 600 enables within the 437 ps (it missed
by 20.6 ps at SS in run signoff-closure-4). The select's tree to the 520 muxes and the copies'
enables starts at a clock edge, and its path to the ports must fit in the 437 ps. The accepted address
only sets ``axi_wvalid``, so an address accepted in the same cycle costs the data register nothing.

=========  ===========  =============  ==============================================================
mode       ``scan_en``  ``test_mode``  use
=========  ===========  =============  ==============================================================
``func``   0            0              resets through their synchronisers, clock gates under their enables
``shift``  1            1              both clocks at 10 ns, clock gates open, reset ports direct and inactive
=========  ===========  =============  ==============================================================

Scan has sixteen chains on ``clk_core`` and one on ``clk_ring``, so no chain crosses a domain or needs a
lockup latch. Chains are stitched by location, and none ends on a synchroniser's first stage.

Resets
~~~~~~

Each reset port is synchronised by two flops in its own domain, and a third flop delays it by one more
cycle. The handshake flops of the ports use ``rst_port``, which is asserted while the second or the third
flop holds 0, and the rest of the logic uses ``rst``, which is asserted while both do. All resets are synchronous. Edges are counted from the
first rising edge that samples the new level of the pin, which is one edge later when the pin changes
inside that edge's setup window.

====  ===================================================  =================================================
edge  pin falls                                            pin rises
====  ===================================================  =================================================
1     first flop takes 0                                   first flop takes 1
2     ``rst_port`` is asserted after this edge             ``rst`` is released after this edge
3     port flops reset, ``vtx_ready`` and ``prim_ready``   first edge of the logic, ``rst_port`` released
      low, ``rst`` asserted after this edge                after this edge
4     all logic reset                                      first edge of the port flops, ready outputs
                                                           rise, the ring input register takes its word
5                                                          first edge at which a stream beat can transfer
====  ===================================================  =================================================

A beat that transfers at edge 3 of the entry is taken by logic that is reset at edge 4, so it is
discarded with the rest of the state. After the exit the ring node takes a word that is on its pins at
edge 4 and drops words at earlier edges. A reset must be held low over at least three rising edges of
its clock (2.8 ns for ``clk_core``, 30 ns for ``clk_ring``). A pulse that is sampled at only one edge
asserts ``rst_port`` for two cycles and never ``rst``, which stalls the ports and resets nothing behind
them.

A core reset alone leaves the AXI master to finish what the fabric has seen. It issues no new address,
sends every beat owed to an accepted address with ``axi_wstrb`` 0, keeps ``axi_bready`` high and holds
its own reset until every response has been taken. A reset of both domains together clears the master
at once, since the fabric is then in reset as well. After a core reset the core holds its configuration
at 0 until ``CONTROL`` is written again. A ring reset alone resets the node and its registers, and the
reset values are carried to the core as one configuration transfer, which clears ``enable``.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

==========================================  ============  ==================================================
crossing                                    scheme        structure
==========================================  ============  ==================================================
configuration words, ring to core           qualified     held while the request is high, loaded under the
                                                          synchronised request
status words, core to ring                  qualified     the same in the other direction
requests and acknowledges of both           synchroniser  two flops in the receiving domain
ring reset seen by the core                 synchroniser  two flops on ``clk_core``, tells a reset of both
                                                          domains from a core reset alone
``rst_core_n``, ``rst_ring_n``              reset         in ``func``. In ``shift`` the ports drive the
                                                          logic directly and have their own entry.
==========================================  ============  ==================================================

Both transfers are four-phase handshakes. The words are launched on the same edge as the request or
earlier, and stay unchanged until the acknowledge has returned. In the receiving domain the first
synchroniser flop can take the request at the first edge after it is launched. The second flop passes it
on one period later, and the capture register, enabled from the second flop, loads one period after
that. The words therefore have two receiving periods less the setup time. Every path into a capture
register or a synchroniser's first flop is bounded by ``set_max_delay`` of one ``clk_core`` period,
0.9375 ns, with ``-ignore_clock_latency`` and a ``set_false_path -hold``. For the configuration this
leaves a whole period for setup, skew and a first flop that settles late. The status words are received
on ``clk_ring``, where the same argument allows 20 ns, and they take the same bound because both ends
sit together at the south end of the middle band. Each reset port is bounded to each of its first flops
by one period of that flop's clock.

A configuration transfer takes six ``clk_ring`` cycles from request to idle. The core answers each phase
within four ``clk_core`` cycles, well inside one ring cycle, and each answer takes two ring cycles
through the acknowledge synchroniser. A first flop that resolves late adds a cycle to each phase, so a
transfer takes at most eight. A write that comes while a transfer runs is carried by the next one, within
about ten ring cycles, inside the 16 that the interface specification allows.

The core holds its acknowledge high while it is in reset and until its request synchroniser has settled.
A transfer that is under way when the core is reset therefore completes without loading its words, which
keeps the configuration at 0, and the ring side never waits on a core in reset. A write that comes during
the core reset waits for the acknowledge to fall and is loaded after the reset. A request that the node
raises in the reset from the second rising edge of ``clk_core`` at which ``rst_core_n`` is low, before
the acknowledge has reached it, is answered at once as well, and the core, whose request synchroniser is
reset only with both domains, loads its words once it has settled. An earlier request is lost, as a
transfer under way is. The node holds those words until the acknowledge falls.

A request held for only one ``clk_ring`` cycle is still loaded. It stays high for 10 ns, which spans ten
or eleven rising edges of ``clk_core`` whatever the phase, and the first synchroniser flop needs one.
Both periods are fixed in ``func``, and only a core period above 10 ns could miss such a request, which
no mode allows because ``shift`` runs both clocks at 10 ns with the crossing idle. The length of the
request beyond its first ring cycle therefore cannot be seen at the ports through the load. Two bench runs
use a ring period 0.3% off 10 ns, so that the phase between the clocks drifts through every value and the
rest of the handshake is exercised at all of them.

Memories
--------

===============  ======================  =====  =============  =========  ==========  ============
role             macro                   count  size (um)      area um2   power each  orientation
===============  ======================  =====  =============  =========  ==========  ============
vertex buffers   ``fakeram7_64x256``     2      33.25 x 46.80  3,112.2    5 mW        ``MY``
tile state       ``fakeram7_256x34``     8      8.93 x 42.00   3,000.5    3 mW        ``R0``, ``MY``
combiner lines   ``fakeregfile_128x64``  4      8.36 x 33.60   1,123.6    3 mW        ``R0``
===============  ======================  =====  =============  =========  ==========  ============

The macros take 7,236.3 um2 and 46 mW at full rate. Each has all its signal
pins on the west edge of its outline on M4, and its supply pins as M4 stripes across it. ``R0`` puts the
pins on the west and ``MY`` on the east. A flip about the horizontal axis changes nothing that matters,
so only these two are used, with the pin edge toward the logic that drives the macro. The kit's views are
typical only, with 50 ps of setup and of hold at every input, so every figure that rests on them is an
estimate. The hold time needs room for about five buffers an input next to each pin edge. The project
writes its own simulation models, since the kit ships none that can be used.

Floorplan
---------

The core is sized from the synthesised cell area, each flop counted at the size of the scan flop that
replaces it, with the tap cells and the macros, at 52% utilization and a 3:2 ratio:

.. code-block:: text

   A_core = (A_cells + A_taps + A_macros) / 0.52
   W      = sqrt(1.5 * A_core)   rounded to the 0.054 um site
   H      = W / 1.5              rounded to the 0.27 um row

The plan's 50,000 instances of 0.13 um2 (A_cells = 6,500 um2) would give a core of 200.1 um by
133.4 um. The flop-heavy units (the combiner's queues, tags and line buffers, the binner's two block
states) take the cell area to more than twice that figure.

The outline is fixed at RTL freeze, so that later netlists and the late kit update keep the top level's
view of the block. The floorplan stage on the RTL of commit 50cf093 measured A_cells = 15,740.9 um2 with
scan flops, A_macros = 7,236.3 um2 and A_taps = 230.1 um2 (an estimate from the rows and the tap pitch):

.. code-block:: text

   A_core = 23,207.3 / 0.52           = 44,629.4 um2
   W      = sqrt(1.5 * 44,629.4)      = 258.73 um  ->  258.714 um (4,791 sites)
   H      = 258.714 / 1.5             = 172.48 um  ->  172.530 um (639 rows)
   die    = (W + 2 * 1.08) x (H + 2 * 1.08) = 260.874 um x 174.690 um = 45,572 um2

The die adds 1.08 um on every side for the pins. The flow takes W and H as fixed figures and reports the
utilization against them. The register slices on the AXI master's inputs, added after freeze for
timing, raise the cell area to 17,148.9 um2 and the utilization at floorplan to 55.1%. The starting
utilization leaves room for the clock tree and for timing and hold repair, which commonly add 8% to 24%
of cell area on this kit.

Data flows from west to east, and every macro stands against the north or the south edge of the core.

======================  ================================================================================
macros                  place
======================  ================================================================================
vertex buffers 0, 1     west third against the west edge, buffer 0 at the north edge and 1 at the south,
                        ``MY`` with pins east toward the assembler
banks 0 to 7            middle third, even banks at the north edge and odd at the south, in back-to-back
                        pairs (``R0`` then ``MY``) with a 10 um channel between pairs, so that a channel
                        holds the pins of two banks and any four consecutive banks have two on each edge
combiner SRAMs 0 to 3   east third, even at the north edge and odd at the south, in two columns 10 um
                        apart, ``R0`` with pins west toward the lanes, 20 um from the east edge
======================  ================================================================================

Every macro has a 2.16 um halo in which rows are cut back. The assembler and CAM fill the band between
the vertex buffers, behind the input flops at the west edge. The binner, lanes and crossbar fill the band
between the bank rows, and the allocator and ring node sit at its south end, just north of the south
bank row. The AXI master, its data register and the enable trees fill the 20 um strip at the east edge.

Pins
~~~~

=====  ================================================  =====  =================  ===========================
edge   ports                                             pins   length             pitch needed
=====  ================================================  =====  =================  ===========================
west   ``vtx_*``, ``prim_*``                             357    76.0 um            0.213 um, 0.43 um a layer
east   ``axi_*``                                         640    169.6 um           0.265 um, 0.53 um a layer
south  ``fence_valid``, ``ring_*``, clock, reset, scan   107    254.2 um           2.38 um on M5
=====  ================================================  =====  =================  ===========================

West and east pins lie on M4 (0.048 um pitch). The west edge is the tightest, because the vertex
buffers cover 93.6 um of it and its pins fit in the 76.0 um between them. A pin every 0.213 um is 4.4
M4 tracks, which leaves room for pin access. The east edge has 5.5 M4 tracks a pin. On the south edge the ring, fence, clock and reset pins lie
below the allocator and ring node in the middle third, and the scan pins spread along the rest. Buses run
in bit order from south to north on the west and east edges and from west to east on the south edge,
with each valid and ready beside its bus. The top receives this order in the pin order file.

Routing and the M7 reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power. The top level owns the middle third of every 12 um of M7,
measured from the die's west edge (x from ``12k + 4`` to ``12k + 8`` um). These stripes are M7 routing
blockages over the full die height, so the block's LEF shows them free. M7 has a 0.064 um pitch, so each
12 um holds 187.5 tracks, of which 62.5 are the top's and 125 are left. The two M7 supply straps of
0.544 um in that pitch, under the M9 straps, take about 17 tracks, so about 108 tracks in every 12 um
serve the block's own vertical routes (estimate). Over the 260.9 um die that is 22 reserved stripes, the
last one cut by the die's east edge.

The 512-bit paths run east and west on M4 and M6, which the reserve does not touch. In the east third
each combiner pair's line spreads along the whole edge, so about 512 bits cross its middle from north to
south, against about 1,850 M3 tracks, 1,180 M5 tracks outside the straps and 420 free M7 tracks.

Power grid
~~~~~~~~~~

========  ===========  ========  ===============  ==========================================================
layer     direction    width     pitch of a net   connection
========  ===========  ========  ===============  ==========================================================
M1, M2    east-west    0.018 um  0.54 um          followpins on the row edges
M5        north-south  0.12 um   2.16 um          to M2 and M6, and over every macro to its M4 pins
M6        east-west    0.288 um  4.32 um          to M5 and M7
M7        north-south  0.544 um  12 um            under the M9 straps, outside the reserved stripes, to M8
M8        east-west    1.6 um    8.64 um          in the gaps between M6 pairs, to M7 and M9
M9        north-south  1.6 um    12 um            the block's supply pins, outside the reserved stripes
========  ===========  ========  ===============  ==========================================================

The top feeds the M9 straps, and the drop above them is the top's share of the chip's budget. The block
keeps its 3% of 0.7 V (21 mV) on each rail at the typical corner. At about 3.5 W/mm2 in all (estimate)
the current density is 5.0 uA/um2. The kit's sheet resistances are 1.27, 0.83, 0.46 and 0.38 ohm a
square on M1, M2, M5 and M6, and its vias 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7 and 6.3 on V8. A strap of ``r`` ohm a um, loaded by ``i`` a um and fed at both ends of a span ``L``,
drops ``i * L * L / 8 * r``. For a uniform load the drop adds up as follows:

==========================================================  ================  =============
step                                                        load              drop
==========================================================  ================  =============
M1 and M2 rails (27.9 ohm/um), 2.16 um between M5 straps    2.7 uA/um         0.04 mV
M2 to M5 stack, one cut a layer (46.2 ohm)                  5.8 uA a stack    0.27 mV
M5 strap (3.86 ohm/um), 4.32 um between M6 straps           10.8 uA/um        0.10 mV
M5 to M6 via, one cut (11.8 ohm)                            47 uA a via       0.55 mV
M6 strap (1.32 ohm/um), 12 um between M9 straps             21.6 uA/um        0.51 mV
M6 to M9 through M7 and M8 (figure of the earlier stack)    259 uA a stack    0.59 mV
total                                                                         2.1 mV, 0.3%
==========================================================  ================  =============

The densest loads are the macros. A combiner SRAM draws 3 mW on 281 um2 (10.7 W/mm2) and a bank 3 mW
on 375 um2 (8.0 W/mm2). At three times the mean density the M6 and via terms triple, and the macro's
4.3 mA enters through its M4 stripes and about four M5 straps a net, which gives about 5.6 mV (0.8%)
over such a macro (estimate). The grid thus keeps about a fourfold margin on the 3% limit, enough for a
power density well above the estimate. The M6 term grows with the square of the M9 pitch and the stack
term with the pitch itself, and the 12 um reserve pitch fixes both.

Clock tree
~~~~~~~~~~

The ``clk_core`` tree starts at the middle of the south edge and is balanced over the die with BUFx12
buffers, its wires estimated on M5 and its trunk at double spacing. Insertion is about 300 ps
(estimate). One clock gate on each lane and one on the assembler carry most of the flops, and each gate
sits at the centre of its flops. The tree builder roots the gates at the clock port and builds their
branches apart, which leaves the gated flops about 150 ps ahead of the rest. Each gate is therefore moved
onto the net of the register tree whose arrival, plus the gate's own branch delay, meets the mean arrival
of the ungated flops. The SRAM clock pins are taken off the net before the tree is built and hung on the
register tree after it in the same way, with 40 ps allowed for the buffer that drives them, so that no
macro is clocked ahead of the flops that feed it. Buffers that the moves leave without loads are removed.
Registers on the west and east ports are held within 30 ps of the mean arrival, since the port budgets
count from it. Clock slew stays below 60 ps at the typical corner. The ``clk_ring`` tree is small and
local to the ring node.

Memory layout
-------------

The ring is made of 64-byte chunks from ``RING_BASE``, and every write is one chunk, so no write crosses
a 4 KiB page. A region grant of ``1 + 8 * height + width * height`` chunks holds header line 0, one header
line for every eight tiles of a row, and the first chunk of every tile's list. For a 64 x 32 region that
is 2,305 chunks (144 KiB). The bank address ``8 * ty + tx / 8`` holds the eight tiles of one header line,
one in each bank, so the region close reads a header line in one cycle, word ``x mod 8`` from bank
``(x + 4 * y) mod 8``, and the region start writes the initial states in the same order.

A tile's list is a chain of chunks of seven entries and a link. A block of ``V`` vertices takes
``2 + ceil(V / 2)`` chunks (two table chunks, then two records a chunk), at most 34. A strip block of 32
primitives and 34 vertices takes 19 chunks, or 38 bytes a primitive, and each covered tile adds 8 bytes,
9.1 with its share of the link. Bit fields and the order of the header are given in the interface
specification, section Memory layout.

Fence threshold and the smallest ring
-------------------------------------

The threshold is the free space that must remain after a block grant for the open region to finish
without any fence, and for the next region to open at once. After a block grant whose check passes, the
allocator can still be asked for:

- the grant of the next block, two chunks of table and up to 32 of records, which may first skip all
  but one of its chunks at the ring end, so it needs up to ``2 * 34 - 1`` chunks.
- the spare refills still to come from the two blocks in flight, the block just granted and the next,
  and any refill that the previous walk left waiting. A refill follows a full chunk, and a tile fills at
  most one chunk in any seven blocks because a chunk holds seven entries, so these take at most one
  refill a tile.
- the next region's grant, which may first skip all but one of its chunks at the ring end, so it needs up
  to ``2 * (1 + 8 * height + width * height) - 1`` chunks.
- three spares for each lane of the next region.

.. code-block:: text

   T     = 67 + width * height + (2 * (1 + 8 * height + width * height) - 1) + 3 * LANES
   S_min = (2 * (1 + 8 * height + width * height) - 1) + 3 * LANES + 67 + T

For a 64 x 32 region and ``LANES`` = 4, ``T`` = 67 + 2,048 + 4,609 + 12 = 6,736 chunks. The smallest
working ring ``S_min`` is the one in which a region that starts on an empty ring, with its skip and
spares, still passes the check at its first block. Below it every region ends after one block even with
no fence outstanding. For 64 x 32 it is 4,609 + 12 + 67 + 6,736 = 11,424 chunks, which rounds up to 179
pages of 4 KiB (11,456 chunks, 716 KiB). ``FENCE_THRESHOLD`` must be at least ``T`` and ``RING_SIZE`` at
least ``S_min`` in pages. For a 4 x 4 region the same formulas give 192 chunks and 6 pages.

Without the threshold an open region can fill the ring, and its own fence, the only thing that can free
space, never comes. With a 16,384-chunk ring, a 2,048-tile region and a full-screen primitive in every
block, the tail reaches the head after about 44 blocks.

Append rate and the combiner drain
----------------------------------

Each append reads its tile's state and writes it back, so the eight single-port banks sustain at most
eight accesses, or four appends, a cycle. The combiner's four SRAMs take four word writes a cycle, and
each drains one line in eight cycles of its read port, so the combiner drains at most half a line a
cycle. A line holds seven entries and a link, so the drain sustains 3.5 entries a cycle when lines leave
full, and fewer when they are evicted part-filled. At the required rate a block lasts 64 cycles, which
allows about 224 entries a block, or seven covered tiles a primitive on average.

=========  =============  =================================================
``LANES``  peak appends   sustained appends
=========  =============  =================================================
2, 3       2, 3           2, 3
4          4              4 at the banks, 3.5 at the drain with full lines
5, 6       5, 6           as for 4
=========  =============  =================================================

Lanes above four therefore raise only the peak. They fill the posted-write queues and the combiner's
input queues faster in a burst, and the banks and the read ports then set the pace.

These are averages over a block. Under uniform coverage the tiles of a window fill their chunks in the
same block, once in seven blocks. That block's walk needs a refill for almost every append and runs at
the allocator's one grant a cycle. Its full lines, up to 16 in each combiner SRAM, then take 128 cycles
of each read port, and the next block's appends to the same tiles wait for them in the input queues.
The queues admit six waiting entries, so the walk goes on past a few of them, and the blocks between
two bursts, whose walks take less than a block, take up the delay.

The write port is the limit for a mesh in which each primitive has one new vertex and a box of 48 pixels
placed at random over 256 x 256 pixels. A block covers about 77 tiles of the 10 x 10-tile window. The
window's 100 tiles share the combiner's 64 lines, so about 38 tile-list lines leave a block, most of them
with one entry, beside its 19 block lines. That is 57 of the block's 64 cycles at the required rate, 0.89
of the port, and the master's order of lines keeps the port busy in 93% to 95% of the cycles
(simulation).

Block-close latency
-------------------

A block's close must reach the combiner with its first tile-list entry in at most 12 cycles without
contention, that is with the allocator free, the previous walk done and every queue empty. The tile at
the west end of the first covered row's span is covered by the primitive that set that end, so the
first group that the walk issues holds an append.

=============================================================  ======
step                                                           cycles
=============================================================  ======
close request registered in the allocator, grant registered    2
first covered row, span start, tile masks, issue register      6
bank read with bypass, result register (L1, L2)                2
entry into the combiner's input queue                          1
margin                                                         1
total                                                          12
=============================================================  ======

The bench sees the close only at the ports. There it is the time from the transfer of the primitive that
closes a block to ``axi_awvalid`` of a tile-list line that the block's first entry fills, with the fabric
ready in every cycle. That adds 4 cycles of intake and assembler before the close, 3 for the combiner
write with its link and the start of the read-out, 8 for the read-out and 3 for the line buffer,
arbitration and address register. The steps add up to 30 cycles, and the bound at the ports is 36
cycles, which keeps 6 of margin.

Sign-off
--------

The level is signed off by ``signoff`` with ``signoff/tiler.toml``, which includes the specification's
limits and adds the modes, macros and crossings. Modes are ``func`` and ``shift``, each with its own SDC.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% OCV on cells and nets
and 10% on the SRAMs, which have only a typical view. Power and the static drop are taken at TT (0.7 V,
25 C) on the sustained workload with the macros' figures added. Every timing exception is a case
analysis on the mode pins or a crossing bound from this plan, each with its reason, and no clock group
or full false path separates the two clocks.

The sustained workload prints ``FIGURE workload_cycles``, ``FIGURE workload_primitives`` and
``FIGURE workload_vertices``, counted from the first to the last primitive accepted, and the limits
require at most two cycles per primitive and per new vertex. It offers at least one new vertex per
primitive with the fabric accepting every cycle. The project's own scripts check what ``signoff`` does
not measure: a shift simulation through every chain, a four-state simulation in which no control output
is unknown after reset, the SLVT share (at most 35% of instances), utilization, the M7 reserve, macro
orientation and pin sides, the scan chains, and the count of banned cells. The block is flat, so no
timing across a hierarchy is needed.

ECO
---

The late kit update is taken as an ECO on the frozen routed database, which the frozen RTL and scripts
rebuild unchanged. The update is applied by script at build time to run-time copies of the installed
Liberty and extraction data, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The
ECO script then:

- swaps INVxp33 and INVxp67 for INVx1, and BUFx2 and BUFx3 for BUFx4, in every Vt.
- swaps the SLVT AOI and OAI cells with more than four inputs (five to nine, 21 cells in all) for their
  LVT twins, and treats A2O1A1O1Ixp25, a five-input and-or-invert, the same way.
- repairs setup and hold with the new capacitance using only allowed cells, and routes the touched nets
  incrementally.

``signoff/tiler_eco.toml`` includes the same limits and adds a ``[frozen]`` table that keeps the outline,
the pins, their order, and the logic apart from sizes and buffers. ``[frozen]`` placement would also hold
every standard cell, so the macros' places are compared with the frozen database by the floorplan check.
The ECO passes when the banned-cell count is zero and every target holds with the new capacitance.

Results
-------

=================================================  ================================  ===========================
target                                             limit                             measured
=================================================  ================================  ===========================
setup and hold, ``func`` and ``shift``, SS and FF  no negative slack                 setup -27.5 ps at SS
cycles per primitive, per new vertex               at most 2.0                       1.25, 1.18
cells                                              50,000 planned, 100,000 ceiling   109,339 routed
utilization at floorplan                           52%                               52.2%
SLVT share                                         at most 35% of instances          0.8%
static drop on each rail                           at most 3%                        0.90%
banned cells after the ECO                         0                                 not yet measured
=================================================  ================================  ===========================

Slack, cells, utilization, SLVT share and drop are from run signoff-4cfdbb6 (``runs/first_pass.rst``),
on the RTL of commit 61895f8. The rates are from the bench's workload at commit a194e93.
