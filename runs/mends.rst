Mends of five RTL defects
=========================

Five defects were shown by simulation of the RTL of commit 858d8b1, the RTL that closure-8 laid out.
Each was mended at its cause, and each has a bench test that fails on that RTL. The RTL of commit
8582b29 holds all five mends, and run closure-9 lays it out again.

Defects and mends
-----------------

Continuation after a partial close. State ``IDLE`` of ``tiler_alloc_region`` started every region,
a continuation included, only while ``enable`` was 1, and loaded width, height and threshold from the
configuration. ``restart`` also let a continuation take ring base and size. With ``enable`` written 0,
or after a ring reset, the rest of a region closed partial waited with ``prim_ready`` low until
``CONTROL`` was written again, and a configuration written while a region was open was taken by its
continuation. A continuation now starts once the closing region's fence entry is pushed, whatever
``enable`` holds, and keeps the closing region's values (commit ea0c142).

Both resets. The AXI master's clear was the overlap of the logic-stage outputs of two ``clk_core``
reset synchronisers, one cycle shorter than the overlap at the pins and three edges late. Two edges
of overlap gave one cycle of clear, which dropped ``axi_wvalid`` without a handshake, lost the owed
beats and left the master stopped. The master is now reset only when both ports have been seen low at
three edges in a row, at the fifth such edge; a shorter overlap drains as a core reset alone. The
configuration and status handshakes take the same count. ``rst_ring_n`` is bounded to its ``clk_core``
synchroniser by one ``clk_core`` period, since the 10 ns bound let the two synchronisers see up to ten
edges apart (commits 69cd225, 4d34015).

Configuration write early in a core reset. The ring node could start a transfer before the core's
forced acknowledge had passed its synchroniser. The core answered without loading, and a write of
``CONTROL`` = 1 made about one ring cycle after the reset started was lost. The request synchroniser is
now reset only with both domains, and a request that rises against the forced acknowledge is loaded
once the core has settled (commit 6087c0a).

Vertex-buffer read data. ``tiler_vbuf`` read a block's first pair of records before its grant and
formed the line from the SRAM output cycles later. The odd record is now read only when its line loads
at the next edge (commit 30c131c). The project's models of the three macros now give undefined read
data after an edge without a read (X in four-state, random in two-state simulation), as the kit's
models of this family do. The tile-state banks and combiner lines already took read data at the edge
after the read.

Mesh rate. Over an 8 x 8-tile screen window (10 x 10 tiles covered), the AXI port sat idle while
tile-list lines waited behind block lines in its round robin, the waiting lines held their combiner
SRAMs' read-outs and, behind them, the walk, and a lane with a full chunk stalled the walk for three
cycles. Tile-list lines now go ahead of block lines unless the vertex buffers alone hold back the next
close, lane readiness counts the lane's own issue, the allocator keeps a count of refills owed to each
lane, and the combiner queues admit six waiting entries (commits fc9bf9a, 62d539f). A block's first
table line now loads in the cycle of its grant, which takes an idle AXI cycle off every block change
(commit 5592361).

Bench before and after
----------------------

Runs function-858d8b1 and function-858d8b1-models are ``signoff run signoff/tiler.toml --only bench``
with the bench of commit 8582b29 on the RTL of commit 858d8b1, the first with the new SRAM models and
the second with the old ones. Run function-8582b29 is the same on the RTL of commit 8582b29.

.. list-table::
   :header-rows: 1

   * - defect
     - run that tests it
     - function-858d8b1-models
     - function-8582b29
   * - continuation
     - ``regions``, ``fences16``, ``mixed``
     - fail: header 6 x 5 where 4 x 4 was expected; watchdog with ``prim_ready`` low (both others)
     - pass
   * - both resets
     - ``rst_both``
     - fail: ``axi_wvalid`` dropped before ``axi_wready``, then a region pushed without its header
     - pass
   * - early configuration write
     - ``rst_core_b``
     - fail: STATUS 0 40 ring cycles after a reset that fell 12.2 ns before the write was taken
     - pass
   * - vertex-buffer read data
     - every run (function-858d8b1: all 12 fail on odd vertex slots)
     - pass with the old models
     - pass
   * - mesh rate
     - ``bigring``, window ``mesh``
     - fail: 7,179 cycles for 3,071 primitives, 6,142 allowed
     - pass: 5,975

The three-edge case of both resets passes on the old RTL too: the fabric may leave reset only from
the fourth edge after ``rst_core_n`` rises, and the old master had dropped the beat by then.

Rates at each lane count (``make bench-lanes``, LANES = 2 from function-8582b29), in cycles:

.. list-table::
   :header-rows: 1

   * - LANES
     - ``mesh`` (6,142 allowed)
     - ``spread`` (1,972 allowed)
     - ``cutrows`` (1,972 allowed)
   * - 2, before (858d8b1)
     - 7,179
     - 2,331
     - 1,572
   * - 2
     - 5,975 (1.946 a primitive)
     - 1,960
     - 1,623
   * - 3
     - 5,852
     - 1,956
     - 1,618
   * - 4
     - 5,816
     - 1,960
     - 1,610
   * - 5
     - 5,810
     - 1,970
     - 1,612
   * - 6, before (858d8b1)
     - 6,922
     - 
     - 
   * - 6
     - 5,809 (1.892 a primitive)
     - 1,946
     - 1,594

Every run passes at each lane count. Window ``spread``, which had missed since the RTL freeze, now
passes, so run ``binning`` passes and its pending rows go. The workload run takes 3,669 cycles for
3,072 primitives (3,758 before). The margins are thin at LANES = 2 for ``mesh`` (2.7%) and at LANES =
5 for ``spread`` (2 cycles).

Coverage and mutants
--------------------

Run function-8582b29-covmut (``--only coverage,mutants``) measured both in the repository for the
first time since the freeze, with four survivors. Two of them were the binner's: a bit of
``group_srams`` stuck at 1, and ``ahead_inside`` stuck at 1, which the plan had called invisible at the
ports. The walk's first row is taken before the region cut reaches it, so that test does decide
whether the row is walked. Run ``binning`` now catches both (commits 5f2a39c, a622ab7). Run
function-b69635b is ``--only lock,design,bench,coverage,mutants`` after them:

.. code-block:: text

   coverage  lines 99.75 %, branches 99.19 %
   mutants   28 of 30 caught (1 set aside by rule), 20 of 20 in control (1 proved equivalent), 629 s on 2 jobs
   survivors ring_node.config_request held one ring cycle; write_master.block_due with the vertex
             buffers' term stuck at 1

The second survivor moves a tile-list line by a cycle or two at the AXI master and never idles the
port: every window and close latency of the bench reads within 7 cycles of the RTL with it on
(mesh 5,967 against 5,974), and the documents give no bound that separates the two. The plan gives the
reason for both survivors.

Size
----

Synthesis at LANES = 2 gives 126,598 cells and 16,377.7 um2 (122,200 and 15,892.9 um2 at commit
858d8b1, +3.0% area). The combiner queues take 411 um2 of it.

Run closure-9
-------------

Run closure-9 is ``make signoff`` of the RTL and flow of commit 8582b29 (equal at the commits since) in
an empty build folder, 14 threads a stage, with a CI run beside the first route. The flow is
closure-8's.

.. list-table::
   :header-rows: 1

   * - stage
     - closure-8 (s)
     - closure-9 (s)
   * - synthesis, floorplan
     - 212 + 33
     - 97 + 23
   * - global placement, repair, detailed placement
     - 1,100 + 306 + 92
     - 694 + 195 + 42
   * - chains, clock tree, its repair
     - 76 + 487 + 873
     - 21 + 250 + 351
   * - global route and its repair
     - 1,700
     - 1,063
   * - first detailed route
     - 5,073, beside a 6-thread route
     - 2,216 (6 h 12 min of CPU)
   * - extraction, repair after routing
     - 157 + 536
     - 82 + 374
   * - incremental route, extraction, Vt, final
     - stopped
     - 908 + 83 + 171 + 270
   * - frozen build
     - 
     - 6,871 (1 h 55 min)

The machine was loaded much less than in closure-8, so the two columns do not compare stage by stage.
Global placement ended at -7.2 ps (TNS -19.3 ps) on the combiner's read-out chunk, the clock repair at
+0.3 ps setup and +4.1 ps hold at FF, and the global route at 0 overflow (33.77% of tracks) with
setup -7.0 ps (TNS -75.5 ps, ``axi_wdata`` from the master's data select) and hold +9.7 ps at FF
after 612 hold buffers. The new paths of the mends stayed off the worst list except the allocator's
spare grant into the tail (-5.7 ps at global route).

The first route ended with no marker after seven passes (54,107, 8,488, 5,457, 80, 10, 10, 0).
Extracted, the block read setup -17.7 ps (TNS -421 ps, 305 endpoints, the worst into an append lane's
spare chunk) and hold -2.2 ps. The repair after routing resized 205 cells and added 30 slew buffers
and 38 hold buffers, to +15.1 ps setup and +10.0 ps hold on those parasitics.

The incremental route took the changed nets to no marker in six passes (3,533, 135, 36, 2, 2, 0).
Extracted again, setup read -9.7 ps, and the Vt stage swapped 156 cells on 68 endpoints under its 5 ps
margin to SLVT. The final stage's report:

.. code-block:: text

   slow  setup worst slack     -2.5 ps  TNS       -7.6 ps
   slow  hold  worst slack     13.9 ps  TNS        0.0 ps
   fast  setup worst slack    106.0 ps  TNS        0.0 ps
   fast  hold  worst slack      7.0 ps  TNS        0.0 ps

The four failing endpoints are ``axi_wdata`` outputs behind the master's data select, whose 512 loads
hang on a buffer tree with a 57-load BUFx10 of 155 ps. The repair after routing read them at +15 ps on
the first route's parasitics, and the incremental route took that margin back.

The picture of the final database is ``images/final_closure-9_floorplan.png`` (without wires) and
``images/final_closure-9.png``.

Sign-off of closure-9
---------------------

Run signoff-closure-9a is the frozen level's ``signoff run`` of ``make signoff`` (6 cores, beside the
kit ECO's build), 2,798 s to its last check. 27 checks passed. The main figures:

.. code-block:: text

   slack      setup +4.9 ps at SS, hold +7.0 ps at FF
   power      156.7 mW at the workload, IR drop 1.17%
   clocks     clock slew 31.0 ps; port skew 51.4 ps at SS, band 46.9 ps
   drc        0 on 98 of the die's 486 windows (89,750 markers in 14 rules that stock blocks break too)
   gatesim    24 of 24, synthesis and final netlists
   FAIL  clocks  port_skew/func/SS/clk_core: 0.051353 ns (at most 0.046875),
                 lanes[1].append_lane.spare_chunk[1][11]$_DFFE_PP_/CLK at 0.3634, mean 0.312
   FAIL  record  10 of 20 figures moved by the RTL change (cycles, cell area, power, endpoints)

The register over the band is the last of scan chain 6, which the append lane's clock gate clocks
(``clknet_leaf_8`` of ``lanes[1].append_lane.gate``); every other of the 1,834 port registers is
within the band. It stands in its row of ``signoff/pending`` with that cause; the mend, a chain end on
an ungated register or an ECO that moves it to an earlier leaf, is not made. The record moved because
the RTL did. Run signoff-closure-9 is the same ``signoff run`` again with ``--record`` (8 cores, 2,907
s), with the port skew row in place:

.. code-block:: text

   OPEN  clocks  port_skew/func/SS/clk_core: 0.051353 ns (at most 0.046875) [open: ...]
   SIGNOFF OPEN tiler (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Own checks beside it: scan shift and reset simulation pass; the floorplan check is open under its
utilization row (57.4%); port-register skew misses by 1.7 ps (+31.7 ps at SS on the ``axi_awaddr``
registers that ``axi_awready`` enables, +25.4 ps at FF) and stands in its row. Its cause was not
traced.

Hand-off
--------

``make handoff`` built every view of closure-9's frozen database in 1,754 s, beside run eco-c9-rows:
the LEF and Liberty checks met every item, and the power table reads 108.3 mW at TT (99.0 mW at SS,
125.1 mW at FF) from the workload's activity on the final netlist, before the macros' 46.0 mW
allowance. The kit ECO's views were not built.
