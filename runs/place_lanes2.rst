Placement at LANES = 2 from the committed flow
==============================================

Run ci-61895f8 is ``.ci/run`` on a clean clone of commit 61895f8, with an empty
``HOME`` and ``NUM_CORES`` = 4. It took 58 minutes, 40 of them in global
placement, and passed every step of ``make test``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after repair
     - detailed placement
   * - worst slack, slow corner
     - -99.7 ps
     - +0.15 ps
     - +0.8 ps
   * - TNS, slow corner
     - -9,550 ps
     - 0
     - 0
   * - placed cells (taps and fill excluded)
     - 
     - 
     - 103,550
   * - cell area
     - 
     - 
     - 15,114 um2
   * - utilization (cells, taps, macros)
     - 
     - 
     - 52.2%
   * - SLVT share of cells
     - 
     - 
     - 0.1%

The core is 254.340 um by 169.560 um. Synthesis gave 103,630 cells (19,227
flops, 10,613 buffers, 7,516 inverters, 3 clock gates and 14 macros), and every
flop was swapped to a scan flop. The slack is at the slow corner with 5% OCV,
10% on the SRAM macros and 30 ps uncertainty, with ideal clocks and placement
estimates of the wires. ``check_floorplan.tcl`` passed every item on the placed
database, including the keep-outs, the pin edges, the 22 reserved M7 stripes,
and no scan flop off ``scan_en``.

The worst path runs from the configuration's enable through the allocator's
32-bit count of blocks in the region, whose increment synthesis built as a
chain of OR3 gates::

     2    1.42   22.12   39.82  455.36 v allocator/_11807_/Y (OR3x1_ASAP7_75t_L)
     ...
     1    0.59   19.69   28.36  878.13 ^ allocator/_11822_/Y (AND3x1_ASAP7_75t_L)
                                  0.76   slack (MET)

It meets, but with no margin for the clock tree and wires. The count can be
narrowed, or its carry taken from a prefix adder, once the tree is built.

Unchecked and open
------------------

- 14 scan inputs of the vertex buffers' table register miss the 320 ps slew
  limit (593 ps). They hang on one tie cell until the chains are stitched.
- No clock tree, hold analysis, routing or congestion map was run. The
  ``congestion`` target exists but was not part of this run.
- Figures from place-lanes2 in ``trial_size.rst`` came from the scripts before
  they were committed; this run replaces them.
