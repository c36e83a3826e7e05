First pass to GDS
=================

Run signoff-4cfdbb6 took the placed ``tiler`` of ``LANES`` = 2 through scan stitching, the clock tree,
repair, global and detailed routing, filler and GDS, and then through the whole sign-off, with ``make
signoff`` in a clean checkout of commit 4cfdbb6. That commit holds the RTL of commit 61895f8. The stages
up to detailed routing had been built on 8 threads from the same scripts and were taken over by content,
so the checkout's run built the final views, the GDS and every check. The placement is that of run
ci-61895f8 (``place_lanes2.rst``), built again on this machine.

Scan chains
-----------

Chains are stitched by location after detailed placement. The 18,904 ``clk_core`` flops are split into
16 columns of equal count from west to east, and each chain runs north through the west half of its
column and back south through the east half, so that both ends lie near the scan ports on the south
edge. The 323 ``clk_ring`` flops form chain 16. A synchroniser's first stage is always followed by its
own second stage, so its output still reaches only that stage and no chain ends on it.

.. code-block:: text

   chain  clock     flops  first / last
       0  clk_core   1181  intake/vertex_spare[16] / allocator/fence.chunk_queue[0][18]
      15  clk_core   1182  write_master/line_address[1][17] / write_master/axi_awaddr[22]
      16  clk_ring    323  ring_node/ring_out_data[8] / ring_node/ring_out_data[22]

Clock tree
----------

The tree builder put the five clock gates on a tree of their own next to the port, so the gated flops
came about 150 ps ahead of the rest and the SRAMs, on the register tree's leaves, about 45 ps behind.
The stage now moves each gate and each SRAM clock pin onto the register-tree net whose arrival, plus the
delay below the pin, meets the mean arrival of the ungated flops (``doc/plan.rst``, Clock tree).

.. code-block:: text

   clock gate assembler/gate.gate: 166.7 ps below, target 145.4 ps, on clkbuf_1_0_0_clk_core_regs, off by -14.1 ps
   clock gate lanes[0].append_lane.gate.gate: 131.1 ps below, target 181.0 ps, on clkbuf_2_1_0_clk_core_regs, off by -10.3 ps
   macro clock crossbar.bank[0].unit.memory.memory/clk: 40.0 ps below, target 272.1 ps, on clkbuf_6_29__f_clk_core_regs, off by -0.1 ps
   clock buffers removed without loads: 9

Repair after the tree reads the constraints again, so the port budgets count from the built tree's mean
arrival. Scan enable is left free during repair, so that the shift paths from QN to SI get hold repair
too. Hold repair then added 4,982 buffers, nearly all on those shift paths.

Global routing and repair
-------------------------

The global routes gave 0 overflow, with 31% of the tracks used (M2 52.8%, M7 4.2%). Their parasitics cost
65 ps of setup against the placement estimate, so setup and hold are repaired again on the global routes
and the touched nets routed anew.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - time (s)
   * - clock tree, before repair
     - -167.1
     - -322.7
     - +73.9
     - -207.7
     - 319
   * - repair after the tree
     - +0.3
     - +17.8
     - +174.3
     - +9.7
     - 882
   * - global route, before repair
     - -64.7
     - -9.2
     - 
     - 
     - 
   * - global route, after repair
     - +0.1
     - +17.1
     - +134.5
     - +10.0
     - 1,428
   * - detailed route, extracted
     - -27.5
     - +15.2
     - +128.4
     - +0.4
     - 6,828 and 497

Slack before the repair after the tree is against port budgets that still count from the ideal clock.
The worst setup path after global routing runs from ``axi_wready`` to the enables of the 512 write-data
flops.

Detailed routing
----------------

Detailed routing on M2 to M7 ended with no violations after five iterations on the guides, in 1 h 54 min
on 8 threads (20 GB). The violations went from 46,164 after the first pass to 8,071, 5,715 and 3 before
the last. ``check_antennas`` found nothing, since the kit's LEF has no antenna rules. No signal or clock
wire lies on M8 or M9.

.. code-block:: text

   Total wire length = 935668 um.
   Total wire length on LAYER M2 = 236444 um.
   Total wire length on LAYER M3 = 327665 um.
   Total wire length on LAYER M4 = 209036 um.
   Total wire length on LAYER M5 = 85600 um.
   Total wire length on LAYER M6 = 64527 um.
   Total wire length on LAYER M7 = 12393 um.
   Total number of vias = 1318713.

Filler cells fill the rows after routing. The kit has no metal density rules, so no metal fill is drawn.

With the extracted parasitics of the routed block the flow's own timing misses setup by 27.5 ps at the
slow corner (TNS -796 ps), and meets hold at both corners. The worst paths run from the vertex buffers'
``block_line_valid`` at the west edge to the enables of the AXI master's 512-bit line register in the
east strip, about 250 um away, and from the intake's primitive head into the assembler's count.

.. code-block:: text

   Startpoint: vertex_buffers/block_line_valid$_SDFFE_PP0P_
   Endpoint: write_master/line_data[0][343]$_DFFE_PP_
                                   -27.51   slack (VIOLATED)
   Startpoint: intake/prim_head[11]$_DFFE_PP_
   Endpoint: assembler/s2_count[0]$_DFFE_PP_
                                   -20.16   slack (VIOLATED)

Sign-off
--------

``make signoff`` ran the project's own checks beside ``signoff run signoff/tiler.toml --record`` on 12
jobs. The own checks took about 20 minutes and the signoff run 79 minutes, most of it in the routing
check and the timing audits.

.. code-block:: text

   lock, design, size, bench, coverage, mutants            PASS
   equiv, rtl                                               PASS
   placement, grid, macros, parasitics, corners, lvs        PASS
   power, ir                                                PASS  144 mW, drop 0.90 % (VDD), 0.89 % (VSS)
   clocks, sdc, constrained, exceptions                     PASS
   antenna, rebuilt, frozen                                 N/A
   structure     FAIL  6 constant outputs not listed: axi_awaddr[0] .. axi_awaddr[5]
   crossings     FAIL  other/rst_core_n: rst_ring_n: matches no crossing that an earlier entry has not taken
   gatesim       FAIL  0 of 24 items: every run fails from ones, unexpected word ffffffff on ring_out at 4.100 ns
   drc           FAIL  rule/M7.W.2: 395 of 'Max. horizontal width of M7 : 640nm'
   electrical    FAIL  slew/func/SS: 94 pins over; worst combiner/_46487_/A2 0.3435 ns (at most 0.32)
   slack         FAIL  setup/func/SS: -0.027514 ns, 110 of 39625 endpoints miss, by 0.7969 ns in all
   routing, goals                                           PASS
   levels, faults                                           N/A
   record                                                   N/A   18 figures written to runs/signoff.csv
   SIGNOFF FAIL tiler (not signed off): 22 passed; failed: gatesim, structure, crossings, drc, slack, electrical

Commit 4cfdbb6 had no ``signoff/pending`` yet, so the verdict is FAIL. Every failed check now has a row
there.

Own checks on the final database:

.. code-block:: text

   scan_shift  PASS  17 chains, chain 0 (clk_core) length 1181, chain 16 (clk_ring) length 323
   reset_x     PASS  every control output is known after both resets
   floorplan   PASS  utilization/placed 53.7 %, m7_reserve/signals 0 nets or pins in the reserve,
                     slvt/share 842 of 109339 cells, 0.8 %
   port_skew   FAIL  clk_core slow: 1282 port registers, mean 304.8 ps, worst +36.5 ps (limit 30 ps)
                     write_master/axi_awaddr[13] (axi_awready); fast: worst +18.4 ps

Causes and next steps:

- Setup misses by 27.5 ps at SS on 110 endpoints. The worst paths cross the die from the vertex buffers
  to the AXI master's line register, and a post-route repair of setup and slew is the next stage to add.
- 94 pins exceed the 320 ps slew limit after routing, where the flow repaired slew last on the global
  routes.
- The M7 landings of the via stacks that feed the M9 straps are wider than the 640 nm that M7.W.2 allows.
  The stacks need narrower cut arrays between M6 and M8.
- The functional reset entry of the crossings takes both reset ports, so the shift-mode entry finds
  nothing for ``rst_ring_n``.
- All 12 gate-level runs from all ones stopped in the bench's ring monitor at 4.1 ns, before the ring
  reset had acted; the 36 runs from random starts passed on both netlists. The bench has waited for the
  resets since commit a194e93.
- The address registers of the AXI master on the east edge sit 36.5 ps after the mean clock arrival at
  SS, against the plan's 30 ps.
