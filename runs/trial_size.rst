Trial synthesis and first placement: setting LANES
===================================================

The specification plans ``LANES`` at 4 and lets it be set from 2 to 6 to come
nearest 50,000 placed instances. The first synthesis of the full RTL gave more
than twice that at every setting, so ``LANES`` is set to 2, the setting with
the fewest cells.

Counts
------

Synthesis used ``flow/synth.tcl`` with the Makefile's settings (``make synth
BUILD=build/sweep/lanesN LANES=N``) on the RTL of commit 09651ed. Placement used
the same flow (``make place``), with scan flops swapped in, at 52% utilization.
Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - LANES
     - synthesised cells
     - flops
     - placed cells
     - slow-corner WNS at placement
   * - synth-first
     - 2a2e655 (working tree)
     - 4
     - 112,865
     - 21,083
     - 
     - 
   * - place-lanes4
     - working tree between 2a2e655 and 09651ed
     - 4
     - 114,750
     - 21,234
     - 114,469
     - -2.0 ps
   * - sweep-lanes2
     - 09651ed
     - 2
     - 103,626
     - 19,226
     - 
     - 
   * - sweep-lanes4
     - 09651ed
     - 4
     - 108,910
     - 19,836
     - 
     - 
   * - sweep-lanes6
     - 09651ed
     - 6
     - 129,570
     - 21,790
     - 
     - 
   * - place-lanes2
     - 09651ed
     - 2
     - 103,626
     - 19,226
     - 103,337
     - -4.3 ps

A later run at ``LANES`` = 4 (place-lanes4-final, RTL of 890ae3b with the flow scripts as they
stood just before 61895f8) placed 108,874 cells with
a worst slack of -23.3 ps, so ``LANES`` = 2 stays the nearer setting. Its
global route for congestion, with the clock nets left out, used 29.8% of the
tracks (46.8% of M2, 46.0% of M3, 4.0% of M7) and overflowed twice on M7, at
the pin edges of the vertex buffers::

    M7              524115         20858            3.98%             0 /  1 /  2
    Total          5329795       1585974           29.76%             0 /  1 /  2

LANES = 6 was not placed, because its synthesised count is already the
furthest from 50,000. The place-lanes4 and place-lanes2 runs used the flow
scripts as they stood before they were committed in c21bf02, so the release
figures come from the rerun of the committed flow, recorded in
``place_lanes2.rst``.

Where the cells go
------------------

At ``LANES`` = 4 the combiner takes 36,374 cells (7,485 flops), the binner
15,415, the assembler 13,780 (its 64-entry CAM about 9,500), the allocator
10,815, the AXI master 8,332, the vertex buffers 6,694, the lanes and crossbar
12,707, and the intake 3,207. ASAP7 has no flop with an enable, so every
enabled register bit costs a flop and about two gates. The combiner's input
queues, line tags and four 512-bit line buffers are most of its flops, and
they do not shrink with the lane count (35,993 cells at ``LANES`` = 2).

Removing a stored block offset from every combiner entry, narrowing the line
strobes to word masks and sharing the header register took synthesis at
``LANES`` = 4 from 114,750 to 108,910 cells (commit 09651ed) with the workload
unchanged. A queue depth below 8 slowed dense binning by up to 153 cycles on
the ``mixed`` run, so the depth stayed.

Outcome
-------

``LANES`` is 2. The peak is then two appends a cycle, and the workload run
takes 3,814 cycles for 3,072 primitives and 3,271 vertices (1.24 cycles a
primitive, against 3,761 at ``LANES`` = 4). The bench, coverage (99.7% of
lines, 99.1% of branches) and mutants (27 of 30, 20 of 20 in control) passed
at ``LANES`` = 2 on a scratch copy of the repository with the default changed.

Open: the block is about twice the specification's estimate of 50,000
instances at any ``LANES``. The estimate of 0.13 um2 an instance holds
(15,064 um2 for 103,337 placed cells), so the gap is in the count. The
combiner is the first place to look for a smaller structure.
