Closure of the frozen RTL
=========================

Runs closure-1 and closure-2 took the RTL of commit 0b86d17 (the frozen RTL with the changes below)
from synthesis through placement, the clock tree, repair and global routing, on 8 threads. Closure-2
differs only in the placement box of the block slice (commit 96809d8) and the scan stitching's
handling of synchronisers (commit abd13ac). Neither reached detailed routing or ``make signoff``. The
figures of the earlier layout come from run signoff-4cfdbb6 (``first_pass.rst``).

RTL changes for timing
----------------------

The two worst setup paths of run signoff-4cfdbb6 were a handshake across the die and a count behind a
wide compare.

.. code-block:: text

   Startpoint: vertex_buffers/block_line_valid$_SDFFE_PP0P_
   Endpoint: write_master/line_data[0][343]$_DFFE_PP_
                                   -27.51   slack (VIOLATED)
   Startpoint: intake/prim_head[11]$_DFFE_PP_
   Endpoint: assembler/s2_count[0]$_DFFE_PP_
                                   -20.16   slack (VIOLATED)

The block lines now pass a two-entry register slice (``block_slice``) held to the middle of the die, so
valid, data and ready each cross about half the die in a cycle. The header lines get a second slice,
since the allocator sits in the middle of the die and its ready came back from the east edge in the
same cycle. The tile-list lines leave the combiner within about 60 um of the master and need none.
The assembler's stage 1 now registers which indices are new, and stage 2 counts them from flops, so the
count no longer follows the 64-entry compare in the same cycle. The bench's cycle counts did not change
with the assembler change; the slices moved the workload from 3,844 to 3,758 cycles.

The slices add 2,174 flops. The cell area with scan flops went from 15,740.9 um2 to 17,148.9 um2 at the
floorplan, and the utilization in the frozen outline from 52.0% to 55.1%.

Combiner rate for one-entry lines
---------------------------------

Window ``spread`` of bench run ``binning`` puts each block's entries in two of the four combiner SRAMs,
one entry a line. Cycle counts on each SRAM and on the AXI port showed the cause: an entry that pushes
out another tile's line cost its SRAM three cycles in series (tag compare, one-word read, write).

.. list-table::
   :header-rows: 1

   * - attempt
     - window ``spread`` (cycles, 1,972 allowed)
     - kept
   * - before (commit a194e93)
     - 2,739
     - 
   * - first word read in the cycle the read-out starts, from the head's copy of the tag
     - 2,312
     - yes
   * - wait for the line buffer instead of starting a slower read-out
     - 2,315
     - no
   * - write one cycle later through a register, and back-to-back one-word lines into the buffer
       (AXI ready taken straight into the tag logic, not timing-clean)
     - 2,126
     - no
   * - with the slices of the section above
     - 2,331
     - 

Even the third attempt, which stands for a combiner with no cost of its own, misses, because each
normal block needs 67 of its 68 cycles on the AXI port, and the blocks whose every tile fills a chunk
wait about 59 cycles a block for the lanes' spare chunks. The plan's combiner section gives the rate
table. The window stays in the run and fails, with its row in ``signoff/pending``.

Bench, coverage and mutants
---------------------------

Every bench run passes apart from window ``spread``. Run ``binning`` gained a drain window (2,285 cycles
against 2,340 at the AXI port's rate), entries queued across walks, which fail with the combiner's
``walk_ready`` forced high, and close latencies behind a busy combiner SRAM 0. Run ``mixed`` gained
primitives whose indices differ in single bits.

While ``binning`` fails, signoff measures neither coverage nor mutants in the repository. Both were
measured on a copy with only the ``rate_window(b, 4, "spread")`` call of ``model/gen_cases.py`` removed
and the cases generated again, where every bench run passed:

.. code-block:: text

   coverage  lines 99.743 % (1165 of 1168), branches 99.169 % (597 of 602)
   mutants   29 of 30 caught (1 set aside by rule), 19 of 20 in control logic (2 proved equivalent)
   survivors ring_node.config_request held one ring cycle; binner.ahead_inside stuck at 1

The plan explains why no port can see either survivor. Before the bench changes of this run, the same
copy gave 27 of 30, with an assembler compare bit and the binner's combiner SRAM 0 wait also surviving.

Power grid
----------

The M6-to-M9 via stacks of run signoff-4cfdbb6 landed 1.6 um wide on M7 under the M9 straps, which
broke M7.W.2 (at most 640 nm across an M7 shape) 395 times. The grid now has 0.544 um M7 straps under
the M9 straps, outside the reserve, and connects M6 to M7, M7 to M8 and M8 to M9. ``make grid-drc``
runs the kit's deck on the grid from M5 up before any routing:

.. code-block:: text

   2 'V5.M6.AUX.2'
   28 'V6.M7.AUX.2'
   70 'V7.M8.AUX.2'
   100 markers

All three are via-width classes that stock blocks also break, which signoff counts and does not
judge. No M7.W.2 marker is left. The rails on M1 and M2 were not run through the deck here.

Placement
---------

The outline is the frozen one (258.714 um x 172.530 um core). Global placement took 2,856 s on 8
threads, 48 minutes, nearly all of it in the resizer's passes inside the timing-driven iterations.

.. code-block:: text

   placed cells (taps and fill excluded)  121520
   cell area                              17508.3 um2
   utilization (cells, taps, macros)      55.8 %
   SLVT share of cells                    0.2 %
   WNS at the slow corner                 -18.8 ps
   TNS at the slow corner                 -278.1 ps

The worst paths after placement run from the core reset's synchroniser to the enables of the block
slice's output register, through the AXI master's hold and ready. The placer keeps every cell that is
not in the slice's group out of the group's box, so the box of 52 um x 86 um in the middle of the die
held only the slice's 1,087 flops, pressed against its east edge at about 152 um from the west edge of
the core, and their input muxes sat just outside. The box should be narrowed to the flops and their
muxes.

The pictures of both placements are ``images/place_closure-1.png`` and ``images/place_closure-2.png``.

Run closure-2 holds the slice's 1,087 flops and the 1,087 gates that feed only them (507 um2) in a box
of 13 um x 69 um at 0.55 to 0.60 of the core's width. Global placement took 2,473 s.

.. list-table::
   :header-rows: 1

   * - after detailed placement
     - closure-1
     - closure-2
   * - utilization
     - 55.8%
     - 55.5%
   * - cell area (um2)
     - 17,508.3
     - 17,371.4
   * - WNS at SS (ps)
     - -18.8
     - -26.1
   * - TNS at SS (ps)
     - -278.1
     - -31.6
   * - failing endpoints
     - 
     - 3

The three failing endpoints of closure-2 read vertex buffer 0 into the block-line register, and are
left to the repair after the tree. The scan stitching of closure-2 first stopped, because the column
split put the two stages of ``ring_core.acknowledge_sync`` in neighbouring chains. The second stage
now moves into its first stage's chain.

Clock tree and repair
---------------------

The clock stage now also moves the leaf buffers of port registers that lie more than 15 ps from the
mean arrival. On this tree 7 leaves at the east and west edges moved, for example:

.. code-block:: text

   port register leaf clkbuf_leaf_104_clk_core_regs: 36.9 ps below, target 275.6 ps, on clkbuf_7_35__f_clk_core_regs, off by +3.3 ps
   port registers: 1282, without a clk_core arrival: 0, leaf buffers moved: 7

After the repair, with placement parasitics, ``check_port_skew`` reads the worst port register +14.5 ps
from the mean at SS and +13.5 ps at FF (limit 30 ps). Run signoff-4cfdbb6 had 36.5 ps at SS after
extraction; the routed figure of this run is not measured yet.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - time (s)
   * - clock tree, before repair
     - -285.0
     - -347.2
     - +30.8
     - -228.2
     - 
   * - repair after the tree
     - -0.2
     - +19.1
     - +148.4
     - -12.8 (one endpoint)
     - 924

The slack before the repair is against port budgets that still count from the ideal clock.

Global routing
--------------

The first global route gave M2 an adjustment of 0.5 and M3 0.3 (0.2 above), to move routes off M2,
which carried 52.8% of its tracks in run signoff-4cfdbb6 before a detailed route that started with
46,164 violations. The router did not converge: after the first pass it ran its extra iterations, the
later ones about four minutes each, and was stopped at iteration 20 of 50.

.. code-block:: text

   M2         Horizontal    1289570        614322          52.36%
   M3         Vertical      1671353       1143902          31.56%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 20/50

The adjustments went back to 0.25 on every layer, the setting that routed run signoff-4cfdbb6 with no
overflow.

Run closure-2 through global routing
------------------------------------

The clock stage of closure-2 moved 22 port-register leaves. Global routing at an adjustment of 0.25
needed 8 extra iterations and ended with no overflow. Closure-1's placement, with the same setting,
ran all 50 extra iterations in 7,584 s and stopped with overflow:

.. code-block:: text

   M4              975697        424409           43.50%            11 /  1 / 566
   M6              714284        146227           20.47%             8 /  0 / 590
   Total          5269852       2095971           39.77%            29 / 21 / 1562
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Closure-2's global route:

.. code-block:: text

   M2              927409        522197           56.31%             0 /  0 /  0
   M3             1229672        586621           47.71%             0 /  0 /  0
   M4              975697        372753           38.20%             0 /  0 /  0
   M7              476257         26504            5.57%             0 /  0 /  0
   Total          5270453       1857071           35.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1326500 um

.. list-table::
   :header-rows: 1

   * - closure-2 stage
     - setup SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - time (s)
   * - clock tree, before repair
     - -264.0
     - -102,418
     - -329.0
     - +27.5
     - -212.1
     - 391
   * - repair after the tree
     - -46.9
     - -829
     - +19.5
     - +45.3
     - +9.1
     - 956
   * - global route, before repair
     - -103.6
     - -58,660
     - -15.5
     - 
     - 
     - 
   * - global route, after repair
     - -30.5
     - -5,268
     - +13.8
     - +123.6
     - +9.1
     - 1,662

With the global routes' parasitics estimated, ``check_port_skew`` reads the worst port register +24.8 ps
from the mean at SS and +19.7 ps at FF (limit 30 ps).

Two paths limit setup, and both need a change beyond repair:

.. code-block:: text

   Startpoint: vertex_buffers/buffer0.memory
   Endpoint: vertex_buffers/block_line_data[287]$_DFFE_PP_
                                   -46.91   slack (VIOLATED)     after the tree's repair
   Startpoint: axi_awready (input port clocked by clk_core)
   Endpoint: write_master/w_data[294]$_DFFE_PP_
                                   -30.47   slack (VIOLATED)     after the global route's repair

- The vertex buffer's read data (240 ps from the clock, 47 fF on the SRAM pin) runs to the block-line
  register, which the placer draws toward the slice box about 110 um east. The box should move west,
  or the register's cone be held near the SRAM.
- ``axi_awready`` reaches the enables of the 512 write-data flops in the same cycle, because a data
  beat may leave in the cycle its address is accepted. Taking the port off the enables is an RTL change
  that this report is the reason for (run closure-3 below).

Detailed routing and the repair after it
----------------------------------------

Closure-2's global route was routed in detail later on the same database (commit c3d01be's flow,
7,119 s on 8 threads beside another run). The first pass left 58,781 violations, nearly all on M2 and
M3 (18,360 M2 end-of-line keep-outs, 8,118 M2 rechecks, 5,287 M2 shorts, 5,440 M3 spacing), where M2
carries 56% of its tracks. The search-and-repair passes cleared them:

.. code-block:: text

   iteration   0       1       2      3     4    5
   violations  58,781  11,299  8,563  241   7    0
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1093680 um.
   Total number of vias = 1570434.

With the routed block's parasitics (OpenRCX with the kit's rules, extracted in a session of its own),
setup at SS was -49.95 ps with TNS -9,711 ps, about 20 ps worse than the global route's estimate, and
hold +4.3 ps. The worst endpoint was a write-data pin of tile-state bank 7.

The repair stage after routing (``5_3_eco``) stopped twice in the incremental global router before
it could run to the end:

- GRT-0703 (no segment joins the pin position) in its first move: the detailed router's saved guides
  do not reach every pin's gcell. The stage now loads the global route's own guides first
  (``flow/write_guides.tcl``).
- GRT-0703 again when a buffer was removed, because the guides of the two nets around it could not be
  joined. Repair after routing now keeps every buffer (``-skip_buffer_removal``).

The third attempt repaired setup to -21.2 ps (TNS -204 ps, 23 endpoints, the worst on the write-data
register behind ``axi_awready``) with 184 cells resized (166 by Vt) and 2 buffers, and hold to +10.0 ps
with 260 hold buffers. Its incremental detailed route then stopped on DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin vertex_buffers/table_words\[121\]$_SDFFCE_PP0P_/SE does not have access point

The stage then destroyed every signal wire and routed again on the guides, a full detailed route. That
run was stopped to give its threads to closure-3, so closure-2 has no final database. The stage now
first destroys only the wires of the nets whose pins the log names and routes again, up to four
rounds, before it falls back to rerouting everything.

Run closure-3: the AXI data register off axi_awready
----------------------------------------------------

The path from ``axi_awready`` to the write-data flops could not be met by repair, and counting a beat
owed from the cycle after its address is accepted, as planned above, would have held each line a cycle
longer in the master's two-entry buffer and cost a third of the port's rate. The data register instead
loads the oldest buffered line in every cycle that it holds no beat (commit 7b9d5fd). The accepted
address then only sets ``axi_wvalid`` and moves the pointers, so ``axi_awready`` reaches a handful of
flops, and the 576 enables see only ``axi_wready``, as the plan's port budget assumes. The beat that
leaves is the same line as before; only the data seen while ``axi_wvalid`` is low changes.

The bench gives the same figures as before the change (every run passes but window ``spread``, 2,331
cycles, workload 3,758 cycles), and on the copy without that window coverage stays at 99.74% of lines
and 99.17% of branches, with 29 of 30 mutants caught and 19 of 20 in control.

Run closure-3 took this RTL through global routing with the flow of closure-2 (8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - time (s)
   * - synthesis (119,192 cells, 21,785 flops)
     - 
     - 
     - 
     - 
     - 196
   * - placement (55.6%, 119,864 cells)
     - -4.7
     - -12.1
     - 
     - 
     - 3,426
   * - clock tree and its repair (28 port leaves moved)
     - -1.0
     - -1.0
     - +16.9
     - +9.8
     - 1,004
   * - global route, before repair
     - -196.8
     - -79,437
     - -34.9
     - 
     - 
   * - global route, after repair
     - -5.7
     - -78.6
     - +22.0
     - +8.1
     - 1,606

Global routing needed 9 extra iterations and ended with no overflow, 35.96% of tracks used (M2 56.07%,
M7 5.36%) and 1,349 mm of wire. Against closure-2, setup at global route moved from -30.5 ps (TNS
-5,268 ps) to -5.7 ps (TNS -78.6 ps). The worst paths left are inside the combiner's SRAM 0 and 1
units (head chunk to head mask, read pointer to tag chunk), each under 6 ps.

.. image:: images/place_closure-3.png
   :width: 100%

Closure-3's detailed route took 7,339 s on 8 threads, mostly beside closure-2's stages, and ended with
no violation and no antenna violation:

.. code-block:: text

   iteration   0       1       2      3     4    5   6   7
   violations  57,609  11,276  9,001  265   15   1   1   0
   Total wire length = 1115468 um.
   Total number of vias = 1578778.

The repair stage after routing then ran on closure-3's routed database with the parasitics that
OpenRCX extracted from it. Setup at SS read -44.4 ps (TNS -2,954 ps, 297 endpoints), about 39 ps
worse than the global route's estimate, and hold +1.9 ps. The repair met setup at SS and brought hold
to +10.0 ps:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS     | StTNS  | EnTNS   | Viol
      0 |       0 |       0 |        0 |      0 |     0 | +0.0% | -44.421 | -606.4 | -2954.0 |  297
  final |       0 |      42 |        1 |      0 |     5 | +0.0% |   0.007 |    0.0 |     0.0 |    0
   [INFO RSZ-0032] Inserted 332 hold buffers.

   cells added       363
   cells resized      45
   cells moved         0
   nets rerouted     898

Its incremental detailed route stopped twice on DRT-1231, each time on the scan-enable pin of a flop
(``lanes[1].append_lane.stage_mask[19]`` and ``ring_core.config_width[2]``). Each round destroyed the wires of the named pin's net and routed again. The
third round ran to the router's 64th iteration but stopped improving after the first repair pass, so
the stage (5,242 s) left 2,901 violations:

.. code-block:: text

   iteration   0      1      2 to 64
   violations  6,435  2,901  2,901
   Viol/Layer     M2    V2    M3    V3    M4    V4    M5    M6
   Short         515    25   474     0   217     8    76    55
   eolKeepOut    552     0   268     0   138     0    36     9
   Metal Spacing  77     0   146     0    21     0     4     2

The final stage then extracted the block: setup -19.9 ps at SS (TNS -514 ps), hold +22.0 ps at SS and
+4.7 ps at FF, about 20 ps of setup lost against the repair's own estimate for the new and rerouted
nets. That database and its GDS are not clean and were not signed off. Two causes are open: the
router's state after the two stopped rounds in the same session, and new cells placed under wires of
nets that keep their routes. Closure-4 found a third.

Closure-4: repair after routing, routed again
---------------------------------------------

Closure-4 reran the repair after routing on closure-3's routed database (RTL of commit 7b9d5fd), with
the flow of commits a7d2a58 and b44a9b4 and the stages up to ``5_2_route`` from closure-3.

First, closure-3's stalled database was routed once more in a fresh session, with every kept wire.
Pin access and 80% of the first pass went through with no violation, and then the router stopped on
DRT-1231 at the same scan-enable pin as in closure-3 (``ring_core.config_width[2]``). The router works
out every pin's access points afresh in each session, and an incremental route keeps wires that end
on the points of the session that drew them. Where new cells shift the points of an untouched
instance, a kept wire ends on a point that no longer serves its pin, so the stopped sessions of
closure-3 were a symptom. The repair stage (``5_3_eco``) now ends after the incremental global route,
and a stage of its own (``5_3_eco_route``) destroys every signal wire and routes the block again on
its guides. Since that rerolls every net, setup is repaired to a margin of 20 ps on every failing
endpoint, the gap between closure-3's repair and its extraction.

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin  | Area  | WNS     | StTNS  | EnTNS   | Viol
      0 |       0 |       0 |        0 |      0 |    0 | +0.0% | -44.421 | -606.4 | -2954.0 | 1035
  final |       0 |     193 |        3 |      0 |   11 | +0.0% |  20.057 |    0.0 |     0.0 |    0
   [INFO RSZ-0032] Inserted 333 hold buffers.

   cells added       366
   cells resized     191
   nets rerouted    1388

The route took 6,072 s on 8 threads and ended with no violation and no antenna violation:

.. code-block:: text

   iteration   0       1       2      3    4   5   6   7
   violations  58,202  11,546  9,127  282  5   2   2   0
   Total wire length = 1115735 um.
   Total number of vias = 1580274.

Extracted, the block read -20.0 ps at SS (TNS -1,070 ps), 40 ps short of the repair's own figure.
The worst paths end in the combiner's ``tile_line_data`` register, behind a BUFx10 that drives 32
sinks over about 30 um. On the rerouted block that net reaches ``combiner/_67659_/B`` with 40.8 ps of
wire delay and a slew of 125 ps, and the OA211x2 there then takes 98 ps. Read again in a session of
its own on closure-3's first route and its parasitics, the same path gives -20.6 ps, with 35.8 ps and
111 ps at the same pin and the same cells on its last four stages. So the repair after routing
counted this path at +20 ps or more without a change that survived on it. Why its view of this path
was about 40 ps optimistic was not found. One possible cause is the timing after in-place swaps, which read
wrong in the Vt stage below.

A cell of another Vt has the same outline and pins in the kit's LEF, and differs only in its implant
layers, so a Vt swap needs no routing. The new stage ``5_4_vt`` swaps every LVT or RVT logic cell on
the worst path to each endpoint under 5 ps for its SLVT twin, on the database and in one pass.
The resizer's own Vt move hands every touched net to the global router's estimate, and without a
started global route it stopped the session on signal 11. Timing read in the same session after the
swaps was wrong (-453.7 ps, where a fresh session read -16.7 ps), so the final stage's extraction
judges the result.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - routed, closure-3
     - -44.4
     - -2,954
     - +1.9
     - 
   * - repair after routing (estimate)
     - +20.1
     - 0
     - +10.0
     - 
   * - rerouted and extracted
     - -20.0
     - -1,070
     - +21.2
     - +3.4
   * - 404 cells swapped to SLVT, final database
     - -16.7
     - -320
     - +21.2
     - +3.4

The paths left start at the port ``axi_wready`` (input delay 470 ps) and end in the AXI master's
``w_data`` register. The port reaches the data register's enables through an OR2x6 and two BUFx12f,
and the last of them drives 84 fF with a slew of 272 ps at its far sinks. Commit 7b9d5fd took
``axi_awready`` off those enables. ``axi_wready`` needs the same: a data register that loads from
flops alone, with the port's handshake kept out of its enables. That is an RTL change, with this
report as its reason, and was not made in this run.

Sign-off of closure-4
---------------------

``make signoff-level LEVEL=frozen SIGNOFF_FLAGS=--record`` ran on closure-4's final database in the
build folder of commit b44a9b4 (run signoff-closure-4). It is not a run from a clean checkout, and
the late kit update's level did not run. The own checks: the scan shift through all 17 chains, the
four-state reset simulation and ``check_floorplan`` pass; the port-register skew fails at SS:

.. code-block:: text

   FAIL  clk_core  slow   1282 port registers, mean 313.6 ps, worst +37.2 ps (limit 30 ps)
           +37.2 ps  intake/vertex_spare[148]$_DFFE_PP_ (vtx_valid)
   PASS  clk_core  fast   1282 port registers, mean 193.2 ps, worst +29.2 ps (limit 30 ps)

``signoff run`` gave SIGNOFF FAIL:

.. code-block:: text

   PASS  lock, size, design, grid, placement, equiv, lvs, parasitics, corners,
         exceptions, constrained, sdc, macros, power (151.2 mW)
   OPEN  bench, coverage, mutants, gatesim      window spread of run binning
   OPEN  slack        setup/func/SS -20.6 ps, axi_wready to write_master/w_data[104]; 45 endpoints
   OPEN  electrical   slew: 86 pins over 320 ps at SS (worst 374.9 ps), 125 at FF (415.2 ps)
   FAIL  clocks       slew/func/TT and slew/shift/TT: 123.8 ps (at most 60), 17 of 21,785 pins
   FAIL  rtl          2,580 of 22,244 registers' next states differ from the RTL
   FAIL  structure, crossings, drc     nothing fails under their rows: rows removed
   PASS  routing      6 of 6 items, 5,011 s into the run
   PASS  ir           1.08% (VDD), 0.86% (VSS)
   PASS  goals        4 of 4 items, die area 45,572.1 um2
   SIGNOFF FAIL tiler (not signed off): 17 passed; failed: rtl, structure, crossings, drc, clocks;
   open: bench, coverage, mutants, gatesim, slack, electrical

The checks that failed only on their rows now pass. Structure takes ``axi_awaddr[5:0]`` as listed
constant outputs, and crossings takes the shift-mode entry for ``rst_core_n`` as listed with a reason
(signoff notes that it does not verify it). The drc deck ran on 98 of the die's 486 windows, which
signoff draws, and found no M7.W.2 marker there, with 89,801 markers in 17 rules that stock blocks
also break. Their rows are gone from ``signoff/pending``, and the clock slew and the RTL comparison
have rows of their own.

The worst clock slew miss is at a clock pin in ``ring_core``, at TT only. The reroute after the
repair routes the clock nets again with every other net, and no routed database of this RTL was
signed off before it, so when these misses arose is not known. The RTL comparison is new since run
signoff-4cfdbb6, when it passed: the registers that it cannot match or prove are nearly all in the
combiner's ``line_words`` and ``capture_word`` and in ``block_slice.out_data[515:512]``, all written
since that run. The synthesis netlist and the final netlist are proved equal, and the gate-level runs
agree with the RTL on every bench run but ``binning``. Neither was analysed further here.

Closure-5: the misses of closure-4 at their causes
--------------------------------------------------

Each miss of run signoff-closure-4 was traced to its cause on closure-4's databases before the next
run, and every fix goes into closure-5, which starts again from synthesis (RTL of commit c6b551d,
flow of commit 2122d51).

.. list-table::
   :header-rows: 1

   * - miss in signoff-closure-4
     - cause
     - fix
   * - setup -20.6 ps at SS, 45 endpoints
     - ``axi_wready`` reaches the 576 enables of the AXI master's data and strobe register
     - two copies of the register and a registered select (RTL)
   * - slew, 86 pins at SS and 125 at FF
     - the block slice's enable net (124 sinks behind one BUFx16f, 68 of the 86 pins at SS) met
       320 ps on the repair's global routes, from 445 ps, and read 375 ps once routed again; a
       scan-enable trunk and one net each in the intake and the combiner hold the other pins
     - 20% slew margin in the repair after routing
   * - clock slew at TT, 17 register pins
     - a leaf of 21 sinks in two groups 25 um apart (cluster diameter 40 um), 4.7 kohm of wire and
       124 ps at the far group (11 of the 17 pins); the other six, at 79 to 93 ps, were not traced
     - cluster diameter 20 um
   * - RTL comparison, 2,580 registers
     - synthesis recoded ``capture_word`` one-hot, and without a reset the comparison had no start
       state to match it to the RTL (772 differ, 1,792 unmatched); ``block_line_mask[3:0]`` was
       written 4'hF into unreset flops, which synthesis tied (8 unmatched)
     - ``capture_word`` kept binary; only the mask's upper half is stored (RTL)
   * - port-register skew +37.2 ps at SS
     - the tree held every port register within 15 ps of the mean on placement estimates, and the
       routed clock nets moved the intake's
     - moving the port registers' leaves again on the first route's parasitics, in a stage ahead of
       the repair after routing (below)
   * - repair after routing 40 ps optimistic
     - the repair times the nets that it changes on global routes, and the reroute draws every net
       again
     - setup margin 20 ps at global route and 40 ps after routing

All 12 bench runs give the same results and the same window figures on the changed RTL as before
(binning still fails at window spread, 2,331 cycles), with identical logs. The AXI master alone was
compared with its old version in a miter from an all-zero start. Without a reset on the select,
ABC's ``dprove`` proved the two equal at every port, and Yosys's ``equiv_induct`` proved all 2,429
points; a bounded ``sat`` run to 25 cycles timed out and is undecided. The committed version clears
the select with the master. It differs only in ``axi_wdata`` and ``axi_wstrb`` while a clear is
held, when ``axi_wvalid`` is low and the data are not read, and there its strobes are unknown in a
four-state simulation where the old register held zero. In the AXI master alone, synthesis gives
2,214 flops against 1,693, and ``axi_wready`` reaches 9 flop pins (valid, count, credit, pointer
and select) in place of 520 enables.
The estimate errors were measured on closure-3's block, where a fresh global route and extraction of
the first detailed route time the same netlist:

.. list-table::
   :header-rows: 1

   * - estimate against extraction
     - all endpoints, median (ps)
     - 200 worst endpoints, median (ps)
   * - placement
     - +24.0
     - +53.0
   * - global route
     - -0.7
     - +21.9

A positive figure is slack that the estimate gives and extraction does not. Moved on that block's
extracted parasitics, the 28 leaves that the tree stage had moved land between 1 and 14 ps early.
The first detailed route, whose wires the repair only extracts, now stops after two iterations, and
both detailed routes take 12 threads.

Run closure-5
~~~~~~~~~~~~~

Closure-5 ran ``make final`` from synthesis on the RTL of commit c6b551d with the flow of commit
2122d51 on 8 threads (12 for the detailed routes). The AXI master's second data register adds
367.7 um2 of cells at the floorplan (17,516.6 um2 with scan flops, 56.0% of the fixed core, against
55.3% for closure-4), and 1,803 port registers where closure-4 had 1,282, since both copies feed the
``axi_wdata`` ports.

.. list-table::
   :header-rows: 1

   * - stage
     - closure-4 (closure-3's stages)
     - closure-5
   * - placed, utilization
     - 57.2%
     - 56.4% (122,626 cells, 17,759.5 um2)
   * - placed, WNS / TNS at SS (ps)
     - 
     - -4.1 / -11.6
   * - tree and its repair, setup at SS / hold at FF (ps)
     - -1.0 / +9.8
     - -0.1 / -3.8
   * - global route before its repair, WNS / TNS (ps)
     - -196.8 / -79,437
     - -63.7 / -17,821
   * - global route after its repair, setup at SS / hold at FF (ps)
     - -5.7 / +8.1
     - +8.1 / +10.0
   * - first detailed route
     - 7,339 s, 0 violations left
     - 4,705 s, 9,156 violations left (three passes)
   * - first route extracted, WNS / TNS at SS (ps)
     - -44.4 / -2,954
     - -30.6 / -482

The repair at global route, now to a 20 ps margin, resized 1,413 cells (1,275 of them by Vt),
inserted 5 buffers and 331 hold buffers, and left 12 endpoints under the margin, all at
``axi_wdata`` ports, whose paths now start at the select flop of the AXI master's two copies.
Global routing ended with no overflow (1,316,138 um, M2 at 56.3%).
``-droute_end_iter 2`` runs the router's 0th, 1st and 2nd optimization iterations, three passes
(57,587, 10,672 and 9,156 violations), one more than the comment in ``flow/detail_route.tcl``
assumes; 4,705 s against 7,339 s for the whole route of closure-3 on 8 threads.

The repair after routing first moved the port registers' leaves on the extracted parasitics: 23
leaves, each landing within 15 ps of the mean arrival. The repair after the moves then stopped at
its first ``repair_design`` on EST-0104 (inconsistent parasitics state), since the moves rewire
clock nets whose parasitics come from the SPEF. The move was taken out (commit bdb5357), and the
stage ran again without it (735 s):

.. code-block:: text

   repair_design   178 slew violations at the 20% margin, 212 buffers in 161 nets
   Iter | Removed | Resized | Inserted | Cloned | Pin  | Area  | WNS     | StTNS  | EnTNS   | Viol
  final |       0 |     247 |        8 |      0 |   10 | +0.0% |  40.033 |    0.0 |     0.0 |    0
   [INFO RSZ-0032] Inserted 213 hold buffers.

   cells added       458
   cells resized     283
   nets rerouted    1819

The move then got a stage of its own (``5_3_leaves``, commit 8af71e2, 301 s) that writes the moved
database for the repair, which reads the same SPEF in a fresh session. ``make final`` ran both again
from the first route: the stage moved the same 23 leaves, and the repair after it (573 s) ran
through. The moved port registers' neighbours needed hold again, so it took 364 hold buffers where
213 had served without the move:

.. code-block:: text

   first route, extracted, after the move   setup -30.6 ps, hold -27.7 ps at SS
   repair_design   178 slew violations at the 20% margin, 212 buffers in 161 nets
  final |       0 |     234 |        3 |      0 |    9 | +0.0% |  40.062 |    0.0 |     0.0 |    0
   [INFO RSZ-0032] Inserted 364 hold buffers.    (hold +10.0 ps)

   cells added       822
   cells resized     270
   nets rerouted    2469

The reroute of the database without the move ran for 26 minutes and was stopped for this one. The
reroute from the repaired database with the move (``5_3_eco_route``) had not run at the end of this
work, so closure-5 has no final database yet. The next ``make final`` starts there.

Run closure-5r
~~~~~~~~~~~~~~

The build folder of closure-5 was lost with its machine before the reroute had run, so closure-5r
ran ``make final`` again from synthesis in an empty folder, on commit c473033. Its flow differs from
closure-5's only in comments and in the own checks' benches, and every stage repeated closure-5's
figures exactly:

.. list-table::
   :header-rows: 1

   * - stage
     - closure-5r
     - time (s)
   * - synthesis
     - 
     - 148
   * - global placement, repair, detailed placement
     - 122,626 cells, 17,759.5 um2, 56.4%; WNS -4.1 ps, TNS -11.6 ps
     - 2,389 + 272 + 73
   * - scan chains, clock tree, its repair
     - setup -0.1 ps at SS, hold -3.8 ps at FF
     - 36 + 261 + 923
   * - global route and its repair
     - setup +8.1 ps at SS, hold +15.2 ps at SS and +10.0 ps at FF
     - 1,640
   * - first detailed route
     - 57,587, 10,672 and 9,156 markers after its three passes
     - 4,858
   * - extraction, port-register leaves, repair after routing
     - 822 cells added, 270 resized, 2,469 nets to route again
     - 157 + 382 + 834
   * - reroute of every signal net on its guides
     - 59,311, 10,911, 8,534, 280, 8 and 0 markers after its six passes; no antenna violation
     - 5,910
   * - extraction and Vt swaps
     - 2 endpoints under the 5 ps margin, 12 cells swapped to SLVT
     - 124 + 301
   * - final database, flow's extraction
     - setup +9.0 ps at SS; hold +17.3 ps at SS and +3.1 ps at FF; 14 pins over the 320 ps slew
       limit (worst 323.2 ps), all on net21253
     - 443

A second ``make``, started by mistake on the same folder while the first was at the scan chains,
ran the chains, the clock tree and its repair a second time beside the first. Each of its
databases had the same SHA-256 as the first run's, and its global route was stopped after nine
minutes. Both runs wrote the logs of those four stages, and the stage times above are the first
run's, from its own output.

Sign-off of closure-5r
~~~~~~~~~~~~~~~~~~~~~~

``make signoff-level LEVEL=frozen SIGNOFF_FLAGS=--record`` ran on closure-5r's final database in
its build folder, started at commit 4092d79 (run signoff-closure-5r, 6 jobs, 99 minutes), with ``make eco``
and ``make handoff`` beside it. It is not a run from a clean checkout; every stage's stamp matched
the commit's files, so no stage ran again. The own checks:

.. code-block:: text

   PASS  scan_shift, reset_x, port_skew (+17.0 ps at SS, +14.0 ps at FF, limit 30 ps)
   OPEN  floorplan    utilization at floorplan 56.2%, band 51% to 56% (row)

``signoff run`` gave SIGNOFF FAIL:

.. code-block:: text

   PASS  lock, size, design, structure, grid, equiv, placement, crossings, lvs, power (152.8 mW),
         parasitics, corners, rtl, macros, exceptions, constrained, sdc, routing, goals
   PASS  slack        36 of 36: setup +9.0 ps, hold +3.1 ps (closure-4: setup -20.6 ps)
   PASS  drc          98 of the die's 486 windows; 89,134 markers in the 17 rules that stock
                      blocks break too, not judged
   PASS  ir           1.08% (VDD, 7.6 mV), 0.86% (VSS, 6.0 mV)
   OPEN  bench, coverage, mutants, gatesim      window spread of run binning (rows)
   OPEN  electrical   slew/func/FF, slew/shift/FF: 14 pins over 320 ps, worst 323.2 ps (row)
   FAIL  clocks       port_skew/func/SS/clk_core: 76.8 ps (at most 46.9), 1 of 1,835 port registers
                      port_skew/func/TT/clk_core: 55.3 ps
                      slew/func/TT, slew/shift/TT: 83.4 ps (at most 60), 2 of 22,274 pins (row)
   SIGNOFF FAIL tiler (not signed off): 22 passed; failed: clocks;
   open: bench, coverage, mutants, gatesim, electrical

Against closure-4, slack and the RTL comparison now pass, the slew misses fell from 86 pins at SS
and 125 at FF to 14 at FF only, and the clock slew misses from 17 pins to 2. The rest were traced
on the final database with the flow's timer and extraction:

- Slew. All 14 pins are loads of net21253, the block slice's enable net: one BUFx24 at
  (141.0, 76.1) um drives 83 loads in a column 17 um tall at x 153 to 158 um. The reroute drew it
  as 86 um of wire, 27 um on M2, 46 um on M3, 11 um on M4 and 2 um on M5, so its far pins see
  97.5 ps of wire delay and 294 ps of slew at SS, and 107.1 ps and 321.5 ps at FF, where the loads'
  pin capacitance takes the net from 76.6 to 87.1 fF. The repair after routing had met it with a
  20% margin on the global route.
- Port-register skew. Signoff counts the head of each scan chain as a port register through its
  ``scan_in`` port. The head of chain 14, ``combiner/sram[3].unit.tag_chunk[23]``, sits on a leaf of
  39 registers of the east combiner SRAM's control that arrives 72 to 78 ps after the mean, so it is
  76.8 ps late at SS. The flow's port-register leaves stage, and the own check, take only the
  functional ports' registers.
- Clock slew. The worst pin, ``assembler/cam.entry[97]``, hangs straight on a branch net of the
  CAM's gated clock (``clknet_3_5_0``, a BUFx12 at (142.5, 95.3) um driving nine leaf buffers over
  133 um), not on a leaf. The other pin was not traced.

Each has a row in ``signoff/pending``. Run c5r-clocks, ``signoff run signoff/tiler.toml --only clocks`` on the
same database with the rows of commit 6332f48, gave clocks OPEN under its rows. Their fixes (a second driver for the column of net21253, the
chain heads and tails in the port-register leaves stage, and registers moved off branch nets onto a
nearby leaf) change the frozen database, so the kit ECO and both levels' sign-off would run again
(about five hours); they wait for the next build of the frozen database.

Closure-5m: the three traced misses mended on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three layout misses of signoff-closure-5r are mended at their causes by two new stages on
closure-5r's Vt-swapped database (``5_4_vt``), in the same build folder, with the flow of commit
f9be53f. ``5_5_moves`` (``flow/mend_moves.tcl``) reads the routed parasitics and makes each edit
on the database:

- every net whose load pins' slew comes within 85% of the 320 ps limit at either corner gets a
  copy of its driver, on the driver's input net, at the centre of the half of its loads farther
  from the driver, which it then drives;
- every register hung straight on a clock branch net goes to a leaf net below the same branch,
  so that it keeps its clock gate, choosing the leaf nearest its own arrival within 40 um;
- every port register, the scan chains' heads and tails included, more than 30 ps from the mean
  arrival of the ungated flops goes to a leaf of the register tree within 80 um nearest that mean.

A clock move is taken only where each setup path through the register keeps a 10 ps margin at
both corners after the shift, and hold loses at most 60 ps. ``5_5_mend`` (``flow/mend.tcl``) then
repairs hold with a 10 ps margin in a session of its own (the repair stops on EST-0104 in the
session that rewired clock nets), places the new cells with every other cell locked, and routes the
changed nets. The ECO's repair starts from the guides that this stage writes.

.. code-block:: text

   5_5_moves (419 s)
   slew: combiner/net10135 (BUFx24, 45 loads, worst 280.4 ps): 23 far loads to mend_split_1
   slew: net8083 (BUFx10, 96 loads, worst 310.1 ps): 48 far loads to mend_split_2
   slew: net21253 (BUFx24, 83 loads, worst 323.2 ps): 42 far loads to mend_split_3
   slew: net21254 (BUFx24, 90 loads, worst 315.8 ps): 45 far loads to mend_split_4
   branch net clknet_1_1__leaf_lanes[0].append_lane.gate.gated_clk: line_write_mask[10]
          278.3 ps -> clknet_leaf_4 (311.0 ps)
   branch net clknet_3_1_0_assembler/cam.clk: cam.entry[76]  284.9 ps -> clknet_leaf_97 (318.1 ps)
   branch net clknet_3_6_0_assembler/cam.clk: cam.entry[663] 264.1 ps -> clknet_leaf_62 (302.6 ps)
   branch net clknet_3_5_0_assembler/cam.clk: cam.entry[97]  284.6 ps -> clknet_leaf_73 (324.1 ps)
   port register +77.4 ps: combiner/sram[3].unit.tag_chunk[23]
          clknet_leaf_740 (390.2 ps) -> clknet_leaf_719 (312.9 ps), target 312.9 ps
   nets split: 4, registers on branch nets: 4, port registers (1836) beyond 30 ps: 1

   5_5_mend (6,277 s on 12 threads)
   hold before the repair -27.8 ps (156 endpoints under 10 ps); 137 hold buffers, +10.0 ps
   cells added 159, resized 0, moved 0; nets to route 331

The route of the changed nets alone stopped 20% into its first pass on DRT-1231, a scan-enable pin
of ``combiner/sram[0].unit.line_words[225]`` without an access point, as incremental routes of this
block have each time they were tried. The stage then routed every signal net again on its guides:
58,678, 10,978, 8,653, 250, 18, 1, 1 and 0 markers after its eight passes, no antenna violation.
Since that changes every wire, ``5_6_extract`` and ``5_6_vt`` run the Vt stage once more on the new
parasitics (86 s and 228 s): no endpoint was under its 5 ps margin, and no cell was swapped. The
final stage (354 s) and the flow's report on the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - closure-5r
     - closure-5m
   * - setup at SS
     - +9.0 ps
     - +10.1 ps
   * - hold at SS, at FF
     - +17.3 ps, +3.1 ps
     - +8.9 ps, +1.2 ps
   * - pins over the 320 ps slew limit
     - 14 at FF, worst 323.2 ps
     - none

The worst hold path at FF is the scan link from ``allocator/region.line_words[68]`` into
``assembler/cam.entry[97]``, one of the registers moved to a leaf. The repair read at least
+10.0 ps on it from parasitics extracted before the move, which hold no wire from the new leaf
buffer to this clock pin; routed, that wire takes 7.8 ps at FF.

Sign-off of closure-5m
~~~~~~~~~~~~~~~~~~~~~~

``make signoff-level LEVEL=frozen SIGNOFF_FLAGS=--record`` ran on closure-5m's final database in its
build folder, started at commit f9be53f (run signoff-closure-5m, 6 jobs, 91 minutes), with ``make eco``
beside it. Every stage's stamp matched the commit's files. The own checks gave scan_shift, reset_x
and port_skew PASS, and floorplan OPEN on its row (utilization at floorplan 56.2%). ``signoff run``:

.. code-block:: text

   PASS  lock, size, design, structure, grid, equiv, placement, crossings, lvs, rtl, power (152.8 mW),
         macros, parasitics, corners, exceptions, constrained, sdc, routing, goals
   PASS  slack        36 of 36: setup +10.1 ps at SS, hold +1.2 ps at FF (+8.9 ps at SS)
   PASS  drc          98 of the die's 486 windows; 89,551 markers in the 17 rules that stock
                      blocks break too, not judged
   PASS  ir           1.08% (VDD, 7.6 mV), the worse rail
   OPEN  bench, coverage, mutants, gatesim      window spread of run binning (rows)
   FAIL  electrical   13 of 14: every slew, capacitance and fanout item passes; fails only
                      because nothing fails under the row tiler:electrical:slew/*
   FAIL  clocks       16 of 18: clock slew (worst 35.4 ps at TT) and port-register skew
                      (26.3 ps from the mean) pass; fails only because nothing fails under
                      the rows tiler*:clocks:slew/* and tiler*:clocks:port_skew/*
   SIGNOFF FAIL tiler (not signed off): 22 passed; failed: clocks, electrical;
   open: bench, coverage, mutants, gatesim

So every layout miss of closure-5r is gone at this level, and what failed were the rows written
for them. The frozen row for slew was removed, and the clock rows now name the ECO's level alone
(``tiler_eco:``), whose signed-off database (eco-c5r) was built on closure-5r. Run c5m-rows,
``signoff run signoff/tiler.toml --only electrical,clocks`` on the same database with those rows (its
own ``--out``), gave electrical PASS (13 of 13) and clocks PASS (16 of 16).

``make handoff`` then built every view of closure-5m in ``build/handoff/frozen``; the LEF checks (all
1,106 ports, the 22 reserve stripes free, 376 M7 obstructions over the 42 supply straps) and the
Liberty checks (every port at both corners, 663 outputs faster at FF) pass. Its power table gives
106.4 mW at TT, 97.5 mW at SS and 122.7 mW at FF before the macros' 46.0 mW allowance, equal to
closure-5r's to every printed digit although 159 cells were added; that was not traced. Against
signoff-closure-5r, setup rose from +9.0 to +10.1 ps and hold at FF fell from +3.1 to +1.2 ps, on
the scan link into the moved ``assembler/cam.entry[97]`` (above).

Bench, coverage and mutants on the RTL of commit c6b551d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run function-b079ae6 is ``signoff run signoff/tiler.toml --only lock,design,bench,coverage,mutants``
on commit b079ae6 (RTL of commit c6b551d, the AXI master's two data registers): SIGNOFF PARTIAL,
with 15 of 16 bench items passing and ``binning`` failing at window ``spread`` as before, so coverage
and mutants cannot run. Run function-c473033-nospread is the same command on a scratch clone of
commit c473033 with only the ``rate_window(b, 4, "spread")`` call of ``model/gen_cases.py`` replaced
by ``pass`` and the ``binning`` case generated again. Every bench run passes there, and signoff then
fails only the three pending rows, since nothing fails under them on that copy:

.. code-block:: text

   coverage  lines 99.745 % (1175 of 1178), branches 99.182 % (606 of 611)
   mutants   29 of 30 caught (1 set aside), 19 of 20 in control logic (2 proved equivalent), 356 s
   survivors ring_node.config_request held one ring cycle; binner.ahead_inside stuck at 1

The two data registers add 10 lines and 9 branches, all covered, and the survivors are the two that
the plan explains.

Hand-off of closure-5r
----------------------

``make handoff`` built every view of closure-5r's final database in ``build/handoff/frozen``, beside run
signoff-closure-5r. Its checks pass: the abstract has all 1,106 ports, leaves the 22 reserve stripes free
and covers the 42 M7 supply straps with 361 obstructions, and each timing view has every port and a
shorter clock-to-output at FF than at SS for all 664 outputs in ``func`` (663 in ``shift``). The power
table takes the workload's activity from a SAIF of the bench on the final netlist, which sets all 23,314
register outputs:

.. code-block:: text

   corner  internal  switching  leakage   total    (mW, macros' own Liberty power included)
   TT      89.2      15.3       1.93      106.4
   SS      82.6      11.9       2.91       97.5
   FF      101.2     19.6       1.87      122.7

With the macros' full-rate allowance of 46.0 mW, TT gives 152.4 mW, beside signoff's 152.8 mW.

Not run
-------

``make signoff`` from a clean checkout: from an empty build folder it takes the frozen build (about
7 h 20 min here since the mend stages, whose route fell back to routing every net: 5 h 10 min to
closure-5r's Vt stage, then 419 s, 6,277 s, 314 s and the final stage), the kit ECO (about 2 h 30
min) and both sign-off levels (about 1 h 30 min each), over 10 hours in all. Since commit 0bcafc3 the
frozen level's sign-off runs beside the ECO's build, which leaves about 11 hours. The build folder
that held closure-5m was lost with the machine after the records above were taken; a clean
``make signoff`` of commit 0bcafc3 was started in an empty folder and brought to commit 8a481b4
during placement. Commit 973d8e8 moves the mends ahead of the repair after routing, on the first
route's parasitics, so that the repair's hold pass and its reroute serve them; that drops the mend
stage's route of every net (6,277 s) and the second Vt stage. No database has been built with that
order yet; its figures will be recorded here as run closure-6.
