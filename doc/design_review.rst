Design review
=============

The table holds every fault that a review of the plan showed with a concrete case. Rows R1 to R16 come
from the first review, before any design work, and R17 onwards from a second review made once the RTL
was written. Each row gives the failing case, its severity, the fix now in the plan or the reason for
none, and the bench run or flow run that covers it. Cases of the second review that the design already
handled have no row; the runs that show them are named in the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A strip block of 32 primitives and 34 vertices took 31 x 2 + 4 = 66 cycles, 2.06 a primitive against the limit of 2.0.
     - serious
     - Two-stage assembler with new slots forwarded into the next compare, so a primitive with at most one new vertex takes one cycle.
     - | ``test=workload``
       | ``goals:cycles_per_primitive``
   * - R2
     - A diagonal strip of 32 one-tile triangles gave a 1,024-tile union rectangle, a 256-cycle walk for a 64-cycle block, and a block covered only at the east end of its top row put its first entry 18 cycles after close.
     - serious
     - The binner keeps each row's covered span and walks only covered rows and spans, within the 12-cycle close budget.
     - | ``test=binning``
   * - R3
     - With slot ``(tile index / 4) mod 16`` an 8 x 8 block evicted a line on every row (112 read-out cycles for 64 appends), and a write into a slot under read-out lost an entry.
     - serious
     - Slot ``(tx / 4) mod 2 + 2 * (ty mod 8)``, a write waits for a read-out of its slot, the drain limit of half a line a cycle is stated, and every line is a single-beat write.
     - | ``test=binning``
       | scoreboard, every run
   * - R4
     - A lane's spare granted in region R was linked from region R+1 and freed by R's fence, so the tail granted a live chunk again.
     - serious
     - Lanes return their spares at region close, and nothing is granted to the next region before the closing region's last grant.
     - | ``test=smallring``
   * - R5
     - With the tail two chunks before the ring end a 17-line block burst wrote 15 lines past the buffer, and a block starting 3,072 bytes into a page crossed it.
     - serious
     - Ring base and size are whole 4 KiB pages, a grant that does not fit starts at the base, and every line is a single beat.
     - | ``test=smallring``
       | AXI protocol checker, every run
   * - R6
     - With a 16,384-chunk ring, a 2,048-tile region and a full-screen primitive in every block, the tail met the head after about 44 blocks and the only fence that could free space waited behind ``prim_ready``.
     - serious
     - Below the fence threshold the region closes after the current block as partial, and the plan derives the threshold and the smallest ring.
     - | ``test=smallring``
       | ``test=bigring``
   * - R7
     - A core reset after 10 of 32 beats of a burst dropped ``axi_wvalid`` mid-burst, stale responses counted for the new region, and the allocator restarted over regions still being read.
     - serious
     - The AXI master sends owed beats with zero strobes and takes every response before its reset ends, and the core stays idle until ``enable`` is written again.
     - | ``test=rst_core_w``
       | ``test=rst_core_b``
   * - R8
     - With ``rst_core_n`` falling 200 ps before an edge and ``vtx_valid`` and ``vtx_ready`` high, the beat transferred while the skid buffer reset, and a ring word in the two edges after ``rst_ring_n`` rose was lost.
     - serious
     - Resets are synchronised and staged, the handshake flops entering reset a cycle before their logic and leaving a cycle after, and the first edge that takes a transfer is stated.
     - | ``test=rst_core_w``
       | ``test=rst_core_b``
       | ``test=rst_ring``
   * - R9
     - Changing the region from 64 x 32 to 32 x 32 mid-region sent tile (8, 3) to the list of tile (40, 1).
     - moderate
     - Configuration takes effect at the next region start, ring base and size only with no fence outstanding, and a ring reset clears ``enable``.
     - | ``test=regions``
       | ``test=mixed``
       | ``test=rst_ring``
   * - R10
     - The draft sign-off configuration named no reset crossing, ``test_mode`` sends the raw reset to every flop in ``shift``, and nothing bounded the configuration words.
     - moderate
     - The project's configuration lists the reset crossings for ``func`` and a separate entry for ``shift``, and the SDC bounds every crossing by the ``set_max_delay`` that the plan derives. These stay out of the locked limits.
     - | ``constrained``, ``exceptions`` (signoff early run, CI)
       | ``crossings`` (signoff, not run yet)
   * - R11
     - Nothing read ``axi_bresp``, so a region written with SLVERR was fenced as good.
     - moderate
     - A sticky ``axi_error`` bit and a failed mark on the region.
     - | ``test=axierror``
   * - R12
     - Blocks carried only vertex records, so the fragment side could not turn a primitive mask back into triangles.
     - moderate
     - The block grant includes the primitive table.
     - | scoreboard, every run
   * - R13
     - Eight single-port banks give four appends a cycle and the combiner four write ports, so ``LANES`` of 5 or 6 cannot sustain their rate, and a four-wide rectangle hit the same four banks on every row.
     - moderate
     - Bank ``(tx + 4 * ty) mod 8``, two posted writes a bank with a binner stall, and the plan states that lanes above four raise only the peak.
     - | ``runs/trial_size.rst``
       | ``test=workload``
   * - R14
     - The middle of the south edge is a bank or a 10 um channel, with no room for the allocator's 650 flops.
     - moderate
     - The allocator and the ring node sit at the south end of the middle band, north of the south bank row.
     - | ``make check-floorplan`` (CI)
   * - R15
     - The draft limit of 100,000 cells is twice the planned size, so a design twice as large would pass.
     - moderate
     - None. It stays a ceiling, because synthesis settings alone move the count by half. Nearness to 50,000 instances is measured at placement, and ``LANES`` is set from it.
     - | ``runs/trial_size.rst``
       | ``size`` (signoff, not run yet)
   * - R16
     - Both throughput goals divide the same cycle count, so a workload with fewer new vertices than primitives fails the vertex goal at the required rates.
     - moderate
     - The workload offers at least one new vertex per primitive, with the fabric accepting every cycle.
     - | ``test=workload``
       | ``goals:cycles_per_vertex``
   * - R17
     - After a core reset alone, a geometry pipe that kept its copy of the assembler's vertex slots sent only the new vertices of a primitive that the empty block needs in full, so every later primitive took the wrong vertices.
     - serious
     - The interface states that the geometry pipe is reset with the core, drops its untransferred beats, clears its copy of the slots and restarts at a region's first primitive after ``enable`` is written. The bench follows that rule, with the reset landing in an open block.
     - | ``test=rst_core_w``
       | ``test=rst_core_b``
       | ``test=rst_both``
   * - R18
     - Blocks of two 16-triangle strips in tile columns 0 and 63 made the binner walk every group between them, 263 cycles a block against the 72 that 36 vertices allow (8.2 cycles a primitive at ``LANES`` = 2).
     - serious
     - The walk steps only through covered groups of each row, from a map built one row ahead from the block's rectangles. The same blocks walk in 20 cycles.
     - | ``test=binning`` (window ``split``)
