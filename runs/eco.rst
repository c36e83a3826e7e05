Late kit update
===============

The late kit update is taken as an ECO on the frozen routed database (``eco/README.rst``). This
record holds the updated kit copies and the ECO runs.

Kit copies
----------

``make kit`` (``scripts/kit_update.py``) writes the copies to ``build/kit``. It marks 4 cells
``dont_use`` in each inverter and buffer library and 22 in the SLVT and-or-invert libraries, in each
of the three corners. The cell ``BUFx2_ASAP7_75t_R`` in the SS Liberty, kit and copy:

.. code-block:: text

   kit   1052:  cell (BUFx2_ASAP7_75t_R) {
         1053:area : 0.0729
   copy  1052:  cell (BUFx2_ASAP7_75t_R) {
         1053:    dont_use : true;
         1054:area : 0.0729

The flow's layer RC, kit and copy, on M2 (10% more capacitance) and M4 (6% more), resistance the same:

.. code-block:: text

   kit   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
         set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
   copy  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.02996E-01
         set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.00800E-01

One net of closure-4's final database, ``combiner/net8569`` (a BUFx10 to 32 sinks), extracted with
the kit's rules (``build/flow/final/tiler.spef``) and with the copy (``build/eco/extract/frozen.spef``):

.. code-block:: text

   kit   *D_NET *118908 0.0146049      resistors summed 5430.76 ohm
   copy  *D_NET *118908 0.0158929      resistors summed 5430.76 ohm

The net's wire capacitance rose 8.8% (units of pF), between the 6% and 10% of the layers that it
uses, and its resistance is the same.

Trial ECO, eco-trial-1
----------------------

The ECO ran once (``make eco``, flow of commit 697cb3d) on closure-4's final database as it stood
before the Vt stage of commit b44a9b4. The two databases share every wire and placement and differ
in the Vt of 404 cells, so the ECO must run again on the final database of record. It took 2 h 3 min
on 8 threads, 104 minutes of it in the reroute.

.. code-block:: text

   banned before   13066
   cells swapped   13066
   cells added        84
   cells resized   13549      (the swaps among them)
   nets rerouted   23599
   banned after        0

   reroute      58,638 -> 11,456 -> 8,646 -> 261 -> 8 -> 1 -> 1 -> 0 violations

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS at SS (ps)
     - hold, worst corner (ps)
   * - frozen wires, updated rules, after the swaps
     - -50.7
     - 
     - +6.1
   * - repair (estimate)
     - +19.3
     - 0
     - +10.0
   * - rerouted and extracted with the updated rules
     - -100.7
     - -3,299
     - +8.4 (FF)

The swaps leave no banned instance, and the reroute ends clean, but setup lost 120 ps against the
repair's own figure. The worst path runs from the intake's ``prim_head`` into the assembler's
``s2_hit_slot``, with an OAI22x1 that takes 210 ps into 9 fF and a BUFx16f reached after 118 ps of
wire. 118 pins miss the slew limit on the flow's report. The ECO was not signed off, and
``make handoff-eco`` did not run.

The same path on closure-4's final database (its own wires and parasitics, Vt stage included) has
+31.1 ps. Its cells are the same but for ``rebuffer21772``, a BUFx2 that the ECO swapped for a
BUFx4. The difference is one net. ``rebuffer16319`` (BUFx24) drives a single pin of the OAI22x1
over a long wire, which loads it with 25.3 fF on the frozen route and 39.6 fF on the ECO's reroute:

.. code-block:: text

                                         frozen            ECO, rerouted
   rebuffer16319/Y load                  25.28 fF          39.63 fF
   _22639_ (OAI22x1) wire and cell       18.9 + 50.3 ps    209.6 ps
   _22639_/Y slew                        141 ps            175 ps
   arrival at s2_hit_slot[13]/D          1,159.6 ps        1,297.9 ps

The ECO's reroute destroys every signal wire, so each long net is drawn again and some come out
longer, on top of the updated rules' 6 to 10% (about 2.5 fF of the 14.3 fF that this net gained). The repair
timed this net on the frozen wire. A fresh global route of closure-3's block read its 200 worst
endpoints 21.9 ps (median) more slack than extraction did, and placement estimates 53.0 ps, so nets
that the repair does not time on a drawn wire carry a similar error. Keeping the wires of unchanged
nets, as an incremental detailed route would, is the cure for the first part; the incremental route
stopped on DRT-1231 in closure-3, which is why the ECO routes every net again.

Guides of the frozen route (stopped)
------------------------------------

From commit 2158e33 the ECO's reroute reads the frozen database's router guides for every net
that it leaves alone (``GUIDE_DB``). It was tried once on eco-trial-1's repaired database, with
closure-4's final database as ``GUIDE_DB``, on 12 threads. The run was lost with its machine at 90%
of the router's first pass, so it decided nothing about slack. At that point it had 34,602
violations after 16 minutes, where eco-trial-1 without the guides had 34,577 at the same point
(58,638 at the end of that pass). The guides do not make the router's first pass any easier, and
whether they keep the long nets short is not known until a run finishes.

The ECO on closure-5r, eco-c5r
------------------------------

``make eco`` ran on closure-5r's final database (RTL of commit c6b551d, flow of commit c473033; ECO
stages of commit 4092d79, 8 threads), with the frozen route's guides for the nets that kept their
wires. The reroute left setup 14.8 ps short at SS, so a Vt stage of commit 8f6d3cf followed it: the
frozen flow's own stage, timed with the updated kit and extraction rules, with the banned cells
kept out of its SLVT twins (``flow/eco_vt.tcl``). Each figure below is from the stage's own report
or log.

.. code-block:: text

   banned before   12757
   cells swapped   12757
   cells added       183      (59 for slew, 114 for hold, 5 for setup, 5 clones)
   cells removed       0
   cells resized   13033      (the swaps among them)
   cells moved         0      (cells of unchanged size stay locked)
   nets rerouted   23058      (nets whose pins changed or moved; every signal net was routed again)
   banned after        0
   Vt stage          35 cells to SLVT on the paths of the 8 endpoints under 5 ps

   reroute      59,335 -> 10,833 -> 8,105 -> 200 -> 7 -> 3 -> 3 -> 0 violations, no antenna
                violation; 7,799 s on 8 threads

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - frozen wires, updated rules, after the swaps
     - -21.4 (735 endpoints)
     - -190.7
     - 
     - +3.4 (worst corner)
   * - repair (estimate on the frozen wires)
     - +40.1
     - 0
     - 
     - +10.0 (worst corner)
   * - rerouted, extracted with the updated rules
     - -14.8
     - -41.7
     - +12.0
     - +7.3
   * - Vt stage, final database (``build/eco/final``)
     - +8.9
     - 0
     - +12.0
     - +7.3

The reroute took 55 ps from the repair's estimate, against 120 ps in eco-trial-1, whose reroute
drew every net from global guides alone. Its worst path then ran from
``combiner/sram[3].unit.line_full`` to ``combiner/tile_line_data[400]`` through a BUFx10 that drives
64 loads with 83 fF; most of the cells on it were RVT, and the Vt stage took them to SLVT.

The Vt stage's own session read the worst hold as -1.0 ps before its swaps, where the final stage's
report reads +7.3 ps at FF and signoff +1.8 ps at SS on the same wires; the two sessions set up
timing differently (the Vt stage reads the constraints with placement estimates before the
parasitics), and the difference was not traced further. The Vt stage changes no hold path on
purpose, and signoff's slack check passes.

The flow's report on the final database has 44 pins over the 320 ps slew limit, worst 385.1 ps,
and no capacitance miss. All 44 are loads of the block slice's enable net (``net22075`` here,
``net21253`` in the frozen database), whose 83 loads stand in a column that the reroute draws as a
long M2 and M3 chain; on the frozen database the same net has 14 pins over at FF (``closure.rst``,
closure-5r). The ECO's repair buffered the net's driver but left the 83 loads on one net, and the
extra 6% to 10% of wire capacitance, with the reroute, raised the far pins' slew. The cure, a second
driver for half of the column, changes the frozen database as well, and waits for its next build.

``make handoff-eco`` built every view of eco-c5r's final database in ``build/handoff/eco``, with the
updated kit's Liberty, and its checks pass as for the frozen set (1,106 ports, the 22 reserve stripes
free, 444 M7 obstructions over the 42 supply straps, every output faster at FF). Power at the
workload's activity, from a SAIF of the bench on the ECO's netlist (all 23,314 register outputs set):

.. code-block:: text

   corner  internal  switching  leakage   total    (mW)
   TT      89.6      15.8       1.94      107.3    (frozen: 106.4)
   SS      83.0      12.3       3.00       98.3    (frozen: 97.5)
   FF      101.7     20.2       1.88      123.8    (frozen: 122.7)

Sign-off of eco-c5r
~~~~~~~~~~~~~~~~~~~

``make signoff-level LEVEL=eco SIGNOFF_FLAGS=--record`` ran on eco-c5r's final database in its build
folder, started at commit 8f6d3cf (run signoff-eco-c5r, 6 jobs, 91 minutes), beside
``make handoff-eco``. It is not a run from a clean checkout. The own checks:

.. code-block:: text

   PASS  eco_scan_shift, eco_reset_x, eco_banned (0 banned instances; 34 banned masters)
   PASS  eco_port_skew   +18.5 ps at SS, +14.6 ps at FF (limit 30 ps)
   OPEN  eco_floorplan   utilization at floorplan 56.2% (row); placed 58.9%, SLVT 1.7%

``signoff run`` with ``signoff/tiler_eco.toml`` (the updated Liberty and extraction rules at every
corner):

.. code-block:: text

   PASS  lock, size, design, structure, placement, grid, equiv, lvs, crossings, power (153.7 mW),
         parasitics, corners, rtl, macros, exceptions, constrained, sdc, routing, goals
   PASS  frozen       4 of 4: outline, pins, pin order and logic as in the frozen database
   PASS  slack        36 of 36: setup +8.9 ps at SS; hold +1.8 ps at SS (scan_in[11] into its
                      chain's first register), +5.1 ps at FF
   PASS  drc          98 of 486 windows; 89,630 markers in the 17 rules that stock blocks break too
   PASS  ir           1.08% (VDD), 0.86% (VSS)
   OPEN  bench, coverage, mutants      window spread of run binning (rows)
   FAIL  gatesim      22 of 24, binning on both netlists
   FAIL  electrical   slew: 32 pins over 320 ps at SS (351.1 ps), 34 at TT, 44 at FF (386.6 ps)
   FAIL  clocks       port_skew: combiner/sram[3].unit.tag_chunk[23] +74.9 ps at SS (at most 46.9)
                      slew at TT: 92.5 ps at assembler/cam.entry[97], 2 of 22,274 pins
   SIGNOFF FAIL tiler_eco (not signed off): 23 passed; failed: gatesim, clocks, electrical;
   open: bench, coverage, mutants

The three failed checks miss for the same causes as on the frozen database (``closure.rst``,
closure-5r); their rows for this level were written while the run went on, after it had read
``signoff/pending``. Run eco-c5r-rows, ``signoff run signoff/tiler_eco.toml --only electrical,clocks,gatesim``
on the same database with the rows of commit 01a23ed, gave all three OPEN under their rows (SIGNOFF PARTIAL,
its best verdict for a part). No whole run has shown this level's verdict with every row in place.

The ECO on closure-5m, eco-c5m (not finished)
---------------------------------------------

Once the frozen database became closure-5m (``runs/closure.rst``), ``make eco`` ran again on it with
the flow of commit f9be53f, beside run signoff-closure-5m, with the reroute on 12 threads. The
mends' 137 hold buffers raised the banned count; the repair ran as in eco-c5r:

.. code-block:: text

   eco_extract  108 s
   eco_repair   740 s
   banned before   12912      (eco-c5r: 12757)
   cells swapped   12912
   cells added       116      (48 for slew, 6 for setup, 56 hold buffers, 6 clones)
   cells resized   13158      (the swaps among them; 313 by the setup repair, 236 of them to a faster Vt)
   nets rerouted   23124

   after the swaps   setup -19.0 ps at SS (TNS -237.1 ps, 740 endpoints), hold +0.4 ps
   repair estimate   setup +40.0 ps, hold +10.0 ps

The reroute was still in its third pass after two hours and 15 minutes, slowed by the sign-off and
hand-off runs beside it, when the work stopped, so the ECO on closure-5m has no final database or
sign-off yet. A second start of ``make eco`` on the same build folder, alone on 12 threads, reached
70% of the reroute's first pass (24,572 violations) in 15 minutes; it did not finish, and the build
folder, closure-5m's databases among its contents, was then lost with the machine. The ECO on
closure-5m waits for the frozen database to be built again from an empty folder (``README.md``,
Status). The ECO level of record stays eco-c5r.

The ECO on closure-7, eco-c7
----------------------------

``make signoff`` of commit 1aef553 in closure-7's build folder ran the kit ECO beside the frozen level's
sign-off, with the incremental route of that commit: every wire stays but those of the nets on a
changed cell, and nets with a cut inside a pin (30 here).

.. code-block:: text

   eco            (kit copy)        178 s
   eco_repair     1,297 s           8 threads, beside the frozen sign-off
   banned before   13972
   cells swapped   13972            (13,957 BUFx2 or BUFx3 to BUFx4; 6,889 of them BUFx2_R, the hold buffers)
   cells added        69
   cells resized   14073
   nets rerouted   24015
   after the swaps  setup -27.3 ps at SS (TNS -408.6 ps), hold +7.6 ps
   eco_route      5,766 s           pin access 15.7 min; 54,972 / 3,041 / 1,391 / 31 / 2 / 1 / 1 / 0 markers
                                    after passes of 30.1, 25.3, 15.3 and 4.7 min, then under a minute each
   eco_route_extract  132 s
   eco_vt         295 s             4 endpoints under 5 ps, 35 cells to SLVT
   final          435 s

The kit ECO took 8,103 s against its budget of 1 h. The swaps sit on every part of the die, so the
incremental route's passes rip up and route as a full route's do; its first pass left as many markers
as the frozen build's first route.

Sign-off of eco-c7: SIGNOFF FAIL. Slack failed on one endpoint, hold -4.6 ps at FF (-3.3 ps at SS) from
``scan_in[5]`` to ``allocator/region.line_words[185]``, the head of a scan chain; the ECO's repair had
found 18 hold endpoints under its 10 ps margin. Electrical is open under the ECO slew row, with 2 pins
over the limit by 1.3 ps (``lanes[0]`` and ``lanes[1]`` ``append_lane.gate.gate/SE``), no longer the
block slice's enable net; bench, coverage, mutants and gatesim are open under their rows, and every
other check passed.

Widened twins in place (study)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BUFx4 has BUFx2's pin A, and the horizontal bars of its Y where BUFx2 has them, 108 nm wider to the
right; BUFx3 lies between. A twin that can grow over free sites keeps its pins where they stood, and the
wires that land on what it keeps of them could stay. On closure-7's final database, in a copy of the
ECO's repair stage (procs ``widen_in_place`` and ``wire_lands``, 4 threads):

.. list-table::
   :header-rows: 1

   * - 
     - eco-c7
     - twins in place
   * - twins that widen in place
     - 
     - 8,323 of 13,972 (two passes; every swapped cell was R0 or MX)
   * - Y pins whose wire lands on the old vertical bar (dropped)
     - 
     - 1,501
   * - nets with their wire kept
     - 0
     - 11,900
   * - nets for the detailed route
     - 24,169
     - 12,229
   * - first pass of the route (8 threads): markers, time
     - 54,972, 30.1 min
     - 35,065, 21.4 min (stopped there)
   * - whole route again, 6 threads beside closure-8's first route
     - 5,766 s on 8 threads, 7 h 43 min of CPU
     - 6,658 s, 6 h 38 min of CPU; 35,065, 1,684, 941, 27 and 0 markers

The repair made the same changes, line for line. An own check of every kept wire against its pins (a
cut on the pin, every M1 shape on it and 18 nm from the twin's obstructions and other pins) found no
fault on the 119,512 routed nets, and flagged the one wire that a test run left on a dropped shape. The
route reaches no marker, but its passes still visit the whole die and it saved only 14% of the CPU
time, so the change does not bring the kit ECO near its hour and is not in the flow; the wires of the
twins that must move, and of the 1,501 dropped Y pins, are what is left to route.

The ECO on closure-9, eco-c9
----------------------------

``make signoff`` of commit 8582b29 ran the kit ECO on closure-9's final database with the flow of
eco-c7, at 8 threads beside the frozen level's sign-off. It took 2,882 s in all, within the hour:

.. code-block:: text

   eco_extract 83 s, eco_repair 424 s, eco_route 1,958 s, eco_route_extract 67 s, eco_vt 137 s, eco 213 s

   banned before   12744        cells resized   12890
   cells swapped   12744        nets rerouted   22214
   cells added        53        banned after        0

   route   53,043 -> 2,802 -> 1,206 -> 17 -> 3 -> 3 -> 0 violations

The swaps read -44.6 ps of setup at SS on the frozen wires with the updated rules; the repair took
that to +15.3 ps with 172 cells resized, 45 slew buffers and 7 hold buffers. After the route and the
Vt stage (381 cells to SLVT on 184 endpoints under its margin), the flow's report reads setup -2.4 ps
at SS on the same ``axi_wdata`` outputs as the frozen database, and hold +8.6 ps at FF. The route of
about as many nets as eco-c7's used 3 h 11 min of CPU against 7 h 43 min, with pin access in 5.2
minutes and its first four passes in 12.0, 8.7, 3.5 and 1.4 minutes (eco-c7: 15.7, then 30.1, 25.3,
15.3 and 4.7). Why it needed so much less was not studied.

Run signoff-eco-c9 is ``make signoff-level LEVEL=eco`` with ``--record`` on eco-c9 (7 cores, beside the
frozen level's second run), since the record moved with the RTL:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/SS: nothing fails under the pending row tiler_eco:electrical:slew/func/SS
           fail pending/slew/shift/SS: nothing fails under the pending row tiler_eco:electrical:slew/shift/SS
   FAIL  slack        35 of 36 items passed
           fail output_setup/func/SS: -0.022054 ns (at least 0), write_master/w_select$_SDFFE_PP0P_/QN
                to axi_wdata[306]; 38 of 664 endpoints miss, by 0.3387 ns in all
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.054256 ns (at most 0.046875),
                lanes[1].append_lane.spare_chunk[1][11]$_DFFE_PP_/CLK at 0.3781, mean 0.3239
           fail port_skew/func/TT/clk_core: 0.04911 ns (at most 0.046875), the same register
   SIGNOFF FAIL tiler_eco (not signed off): 26 passed; failed: slack, clocks, electrical

Gate simulation passed 24 of 24, hold +8.6 ps, 157.9 mW. The append lanes' clock gate SE pins that
eco-c7 missed by 1.3 ps now pass, so the two slew rows are removed. The same ``axi_wdata`` path read
+4.9 ps on the frozen database; the ECO's repair read it at +15 ps on its own estimate and the flow's
report after the route at -2.4 ps, so the 27 ps that the updated kit and the swaps cost on the data
select's buffer tree were not all repaired, and the 20 ps between the flow's report and signoff's was
not traced. The port skew register is the frozen level's (``runs/mends.rst``). Both now stand in rows
of ``signoff/pending``. Own checks: scan shift, reset simulation and banned cells (0 of 12,744 left)
pass, utilization at floorplan is open under its row, and port-register skew misses at +33.8 ps and
stands in its row.

Run eco-c9-rows is ``signoff run signoff/tiler_eco.toml --only slack,electrical,clocks`` on the same
database with the rows in place (12 cores, 1,520 s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
   OPEN  clocks       14 of 16 items passed

The ECO on closure-10, eco-c10
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 4b97d77 ran the kit ECO on closure-10's final
database with the same flow, at 8 threads beside the frozen level's sign-off, in 2,910 s:

.. code-block:: text

   eco_extract 68 s, eco_repair 368 s, eco_route 2,042 s, eco_route_extract 65 s, eco_vt 146 s, eco 221 s

   banned before   12346        cells resized   12443
   cells swapped   12346        nets rerouted   21414
   cells added        42        banned after        0

   route   52,822 -> 2,760 -> 1,285 -> 35 -> 8 -> 8 -> 0 violations

The swaps read -33.8 ps of setup at SS and -11.0 ps of hold on the frozen wires with the updated
rules, the hold on the scan input path to ``combiner/sram[1].unit.tag_mask[74]`` that the frozen
level misses at sign-off. The repair took them to +15.3 ps and +10.3 ps with 117 cells resized (106
of them to another Vt), 34 slew buffers and 8 hold buffers. After the route the Vt stage read -58.3
ps and swapped 68 cells on 14 endpoints, and the flow's report reads setup +1.1 ps at SS and hold
+6.7 ps at FF, with 11 assembler pins over the slew limit of 320 ps (up to 342.9 ps).

Run signoff-eco-c10 is ``make signoff-level LEVEL=eco`` with ``--record`` on eco-c10 (6 cores, after
the frozen level's run), about 2,480 s:

.. code-block:: text

   slack      setup +7.4 ps at SS, hold +9.0 ps at FF
   power      157.8 mW, IR drop 1.17%
   clocks     port skew 37.4 ps at SS against the band of 46.9 ps
   FAIL  electrical  slew/func/SS: 11 pins over; worst assembler/_21492_/B 0.3427 ns (at most 0.32),
                     and the same pins in every mode and corner (9 at TT)
   FAIL  slack       nothing fails under the pending row tiler_eco:slack:output_setup/func/SS
   FAIL  rtl         random: 7 differences, axi_wstrb[32] to axi_wstrb[38], each in cycle 0
   SIGNOFF FAIL tiler_eco (not signed off): 26 passed; failed: rtl, slack, electrical

Gate simulation passed 24 of 24. The ``axi_wdata`` outputs that eco-c9 missed pass (+8.7 ps), so
their row is removed, and the port register of eco-c9's clocks rows is within the band. The slew
misses are the pins that the flow's own report lists, on assembler nets whose load rose with the
updated capacitance, which the ECO's repair did not take below the limit; no stage repairs them
after the route yet. The rtl misses are the frozen level's (``runs/mends_fences.rst``). Both stand
in rows of ``signoff/pending``. Own checks: scan shift, reset simulation and banned cells (0 of
12,346 left) pass, utilization at floorplan (57.3%) is open under its row, and port-register skew
misses at +35.2 ps on the ``axi_wdata[7]`` data registers and stands in its row.

Run eco-c10-rows is ``signoff run signoff/tiler_eco.toml --only slack,electrical,rtl`` on the same
database with the rows in place (8 cores, 758 s):

.. code-block:: text

   OPEN  rtl          6 of 7 items passed
   OPEN  electrical   7 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PARTIAL tiler_eco (not signed off): 1 passed; open: rtl, electrical
