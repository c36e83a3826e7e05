Mends of the fence count and the one-entry read-out
===================================================

Two defects were shown by simulation of the RTL of commit dd5083c, the RTL that closure-9 laid out.
Both were mended at their cause in commit d0c7b1c, each with a bench test that fails on the earlier
RTL, and the block was laid out again from an empty build folder (run closure-10).

Defects and mends
-----------------

Fence count. ``tiler_alloc`` held released chunks in a pending count and added them to the free
count only in a cycle without a grant, while ``HEAD`` moved at once. The threshold check of
``tiler_alloc_region`` reads the free count. A region grant, its spare grants and a block grant run on
consecutive cycles at every region start, and owed spare refills run back to back while the lanes
fill chunks, so a fence could be left out of the check for any number of cycles. At LANES = 6 a
continuation was closed partial with 194 chunks free against a threshold of 159, because 66 chunks
that two fences had freed 14 cycles before its block closed were still pending. The free count now
takes each release at the edge after it, in every cycle, with both outcomes of the grant summed
ahead of the grant's select. The interface states the bound (Fences and the fence threshold): a
fence's chunks count as free for every grant made from the third rising edge of ``clk_core`` after
the edge that samples the pulse. The bound follows from the pipeline (the pin flop, the queue's
registered read, the free count), read in the RTL.

One-entry read-out. A direct eviction, which reads a one-entry line in the cycle it starts, waited
for an empty line buffer. The combiner has one output register for its four SRAMs, so a one-entry
line that waited one cycle behind a block line or another SRAM's line cost its SRAM a cycle. With
one-entry lines in two SRAMs, 32 of them a block in one, that SRAM needs 64 of the block's 68
cycles, and the losses took a block 68, 69 and 73 cycles in turn. The eviction now also starts in
the cycle that the buffer's line is taken, whose word then lands in a buffer that has just emptied.
The AXI master's acceptance already reached the read enable through the read-out of full lines,
with 192 ps of slack at SS on closure-9's final database (``write_master/count[1]`` to the read
enable of combiner SRAM 2). A registered favour for the SRAM with the longest input queue was tried
first in simulation and not kept: it mended the two-SRAM window but took window ``spread`` to 1,973
to 1,977 cycles against 1,972.

Bench before and after
----------------------

The tests are the fence scenario at the end of run ``smallring`` (three fences in consecutive
cycles while a continuation's region and spare grants run, 14 cycles before the primitive that
closes its first block) and rate window ``twosram`` of run ``bigring`` (35 blocks of 48 one-entry
lines in combiner SRAMs 0 and 1, the window over blocks 3 to 32). Each was run with ``make
bench-lanes`` on the bench of commit 4b97d77, with the RTL of commit dd5083c (before) and of commit
d0c7b1c (after).

.. list-table::
   :header-rows: 1

   * - test
     - LANES
     - before (dd5083c)
     - after (d0c7b1c)
   * - ``smallring``, fence scenario
     - 2, 3, 4
     - pass (the spare grants end before the block grant)
     - pass
   * - ``smallring``, fence scenario
     - 5, 6
     - fail: the continuation closed partial (free count 174 and 162 at its block grant)
     - pass (234 and 228)
   * - ``bigring``, window ``twosram`` (1,972 allowed)
     - 2, 6
     - fail: 2,016 cycles
     - 1,931
   * - ``bigring``, window ``twosram``
     - 3, 4, 5
     - not run
     - 1,931
   * - ``binning``, window ``spread`` (1,972 allowed)
     - 2 to 6
     - 1,960, 1,956, 1,960, 1,970, 1,946
     - 1,970, 1,952, 1,970, 1,969, 1,946
   * - ``bigring``, window ``mesh`` (6,142 allowed)
     - 2 to 6
     - 5,975, 5,852, 5,816, 5,810, 5,809
     - 5,968, 5,851, 5,804, 5,824, 5,809

Every other run passes at LANES = 2 and 6 on the new RTL. The bench keeps the twelve runs that
sign-off allows, so the fence scenario joined ``smallring``, which already loads a case file for each
lane count.

Coverage and mutants
--------------------

Run function-4b97d77 is ``make test-function`` (``signoff run --only lock,design,bench,coverage,mutants``,
2 cores) of commit 4b97d77, which holds the mended RTL and the bench with both tests:

.. code-block:: text

   coverage  lines 99.75 %, branches 99.19 %
   mutants   28 of 30 caught, 20 of 20 in control, 737 s on 2 jobs
   survivors ring_node.config_request held one ring cycle; write_master.block_due with the vertex
             buffers' term stuck at 0

The survivors are the two of run function-b69635b (``runs/mends.rst``), for the reasons the plan gives.

Size
----

Synthesis at LANES = 2 gives 126,433 cells and 16,351.0 um2 (126,598 and 16,377.7 um2 at commit
dd5083c, -0.2%): the pending count of the allocator is gone.

Run closure-10
--------------

Run closure-10 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 4b97d77 in an empty build folder,
14 threads a stage, with CI beside the first route. The flow is closure-9's. The first command,
without ``--record``, was stopped in global placement after about 70 s and started again with it,
since the RTL change moves the recorded figures; synthesis and the floorplan were kept by their
stamps.

.. list-table::
   :header-rows: 1

   * - stage
     - closure-9 (s)
     - closure-10 (s)
   * - synthesis, floorplan
     - 97 + 23
     - 119 + 27
   * - global placement, repair, detailed placement
     - 694 + 195 + 42
     - 726 + 132 + 52
   * - chains, clock tree, its repair
     - 21 + 250 + 351
     - 28 + 273 + 424
   * - global route and its repair
     - 1,063
     - 858
   * - first detailed route
     - 2,216
     - 2,364, beside CI
   * - extraction, repair after routing
     - 82 + 374
     - 101 + 346
   * - incremental route, extraction, Vt, final
     - 908 + 83 + 171 + 270
     - 874 + 72 + 171 + 246
   * - frozen build, first command to GDS
     - 6,871 (1 h 55 min)
     - 6,884 (1 h 55 min)

Placement ended at -3.8 ps (TNS -5.5 ps) on ``axi_wdata`` from the master's data select, with
the allocator's new release sum into the free count next at -1.6 ps. The clock repair ended at +0.1 ps
setup and +3.8 ps hold at FF, and the global route at 0 overflow (33.45% of tracks) with setup +9.0 ps
and hold +10.1 ps at FF after 161 hold buffers.

The first route ended with no marker after seven passes (52,991, 8,504, 5,364, 88, 6, 6, 0).
Extracted, the block read setup +3.8 ps and hold +1.6 ps. The repair after routing, to its margins
of 15 ps setup and 10 ps hold, resized 5 cells and added 36 slew buffers and 58 hold buffers on 197
nets, and the incremental route took them to no marker in six passes (1,627, 96, 33, 1, 1, 0).
Extracted again, setup read +14.4 ps and the Vt stage swapped no cell. The final stage's report:

.. code-block:: text

   slow  setup worst slack     14.4 ps  TNS        0.0 ps
   slow  hold  worst slack     21.4 ps  TNS        0.0 ps
   fast  setup worst slack    188.9 ps  TNS        0.0 ps
   fast  hold  worst slack     10.2 ps  TNS        0.0 ps

The worst setup path runs from a combiner queue's head chunk through the tag compare to the head
register's load. The picture of the final database is ``images/final_closure-10_floorplan.png``
(without wires) and ``images/final_closure-10.png``.

Sign-off of closure-10
----------------------

Run signoff-closure-10 is the frozen level's ``signoff run`` of ``make signoff`` with ``--record`` (6
cores, beside the kit ECO's build), 2,690 s to its last check. 25 checks passed:

.. code-block:: text

   slack      setup +11.0 ps at SS (axi_wdata[325] from the master's data select), hold -2.2 ps at FF
   power      156.6 mW at the workload, IR drop 1.17% (VDD) and 0.95% (VSS)
   clocks     port skew 36.2 ps at SS against the band of 46.9 ps
   drc        0 on 98 of the die's 486 windows (89,685 markers in 14 rules that stock blocks break too)
   gatesim    24 of 24, synthesis and final netlists
   FAIL  slack   hold/func/FF: -0.002174 ns, scan_in[11] to combiner/sram[1].unit.tag_chunk[36]/SI;
                 2 of 47032 endpoints miss (SS -2.0 ps and TT -0.3 ps on scan_in[13] to tag_mask[74],
                 and the same in mode shift)
   FAIL  rtl     random: 7 differences from the RTL in 64 random runs of 20000 cycles:
                 axi_wstrb[32] to axi_wstrb[38], each in cycle 0
   FAIL  clocks  nothing fails under the pending row tiler:clocks:port_skew/func/SS/clk_core
   SIGNOFF FAIL tiler (not signed off): 25 passed; failed: rtl, slack, clocks

The register behind the append lane's clock gate that closure-9 left over the band is within it now,
so its row is removed. The hold misses are on the first registers of two scan chains, which the tree
clocks about 54 ps after the register that the scan ports' budget counts from (at FF). The flow's
repair after routing read the block's hold at +10.2 ps at FF and did not see these paths, and the
kit ECO's repair, on its own extraction with the updated kit, read the same ``tag_mask[74]`` path at
-11.0 ps and mended it. A hold buffer on the two scan inputs by an ECO on the frozen database is not
made.

The seven differences of ``rtl`` come from the write master's strobe registers of one data word, which
have no reset and which synthesis merges eight to a word, and they lie in the first cycle only, the
state before the register's first load. In the same run every output, register next state, clock,
reset and macro input is proved equal to the RTL. The same check passes on closure-9's netlist,
which has the same merges, with 0 differences. Run rtl-c10 (``--only rtl`` alone) gave the same seven,
and the cause of the difference between the two netlists was not traced.

Both misses stand in rows of ``signoff/pending``. Run closure-10-rows is ``signoff run
signoff/tiler.toml --only slack,rtl,clocks`` on the same database with the rows in place and without
the stale port skew row (3 cores, 1,974 s):

.. code-block:: text

   OPEN  rtl          6 of 7 items passed
   OPEN  slack        30 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PARTIAL tiler (not signed off): 1 passed; open: rtl, slack

Own checks beside it: scan shift and reset simulation pass; the floorplan check is open under its
utilization row (57.3%); port-register skew misses by 3.8 ps (+33.8 ps at SS on the data registers of
``axi_wdata[6]`` and ``[7]`` and the ``axi_awaddr`` registers, +28.6 ps at FF) and stands in its row.

Hand-off
--------

The views of closure-10 and eco-c10 (``make handoff``, ``make handoff-eco``) are not built. Those
described in ``runs/mends.rst`` are of closure-9.
