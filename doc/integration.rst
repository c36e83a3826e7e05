Tiler integration
=================

The tiler is delivered to the top level as a hard block with a die of 260.874 um x 174.690 um. Signals
use M1 to M7, and the supplies are M9 straps. The geometry pipe abuts its west edge, the AXI write
channels to the memory fabric leave from the east edge, and fences, the register ring, clocks, resets
and scan enter from the south edge. The north edge has no pins. Ports, registers and the memory image
are specified in the Tiler interface, and sizes and budgets are derived in the Tiler plan.

Pins
----

Every pin lies on the die edge. Pin shapes are 0.5 um deep and 0.024 um wide, at the centre of a
routing track.

=====  ==================================================  =====  =====  =================================
edge   ports                                               pins   layer  span
=====  ==================================================  =====  =====  =================================
west   ``vtx_*``, ``prim_*``                               357    M4     between the two vertex buffers
east   ``axi_*``                                           640    M4     whole edge
south  ``scan_en``, ``test_mode``, ``scan_in[16:0]``       19     M5     west third
south  ``rst_ring_n``, ``clk_ring``, ``ring_in_*``,        71     M5     middle third, ``clk_core`` at the
       ``clk_core``, ``fence_valid``, ``rst_core_n``,                    middle of the edge
       ``ring_out_*``
south  ``scan_out[16:0]``                                  17     M5     east third
=====  ==================================================  =====  =====  =================================

The pin order file, ``tiler_pins.txt``, is written from the database of each hand-off set and is the
reference for the top's pin placement. It has one line per pin:

=========  ======================================================================
column     content
=========  ======================================================================
``pin``    port name, bus bits one a line
``edge``   ``west``, ``south``, ``east`` or ``north``
``layer``  routing layer of the pin shape
``x_um``   centre of the pin shape, from the die's lower left corner
``y_um``
``order``  position along the edge, from 1, counted from south to north on the
           west and east edges and from west to east on the south edge
=========  ======================================================================

Clocks
------

============  ==========  ==========  ===========================================================
clock         ``func``    ``shift``   use
============  ==========  ==========  ===========================================================
``clk_core``  0.9375 ns   10 ns       all logic but the ring node
``clk_ring``  10 ns       10 ns       register ring node and the ring side of both crossings
============  ==========  ==========  ===========================================================

``clk_core`` is the fabric's memory clock divided by eight, and the top must bring that divided clock to
the port, so that the AXI budgets count from the clock that the fabric uses. ``clk_ring`` is asynchronous
to it. Both are constrained with 30 ps of setup and 8 ps of hold uncertainty. The ``clk_core`` tree
starts at the pin in the middle of the south edge and is balanced over the die. The insertion delay at
each corner is given by the timing views, and the top balances its own tree against it.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and may change at any time. Each is synchronised by two
flops in its own domain and staged by a third, so that the handshake flops of every port enter reset one
cycle before the logic behind them and leave it one cycle after. A reset must be held low over at
least three rising edges of its clock (2.8 ns for ``clk_core``, 30 ns for ``clk_ring``), with the clock
running. The timing of each edge after a change is given in the Tiler plan, section Resets.

At power-up both resets are held low together with both clocks running. The AXI master is then reset at
once, without draining, so the fabric must be held in reset with the block. The same applies whenever both
resets are low together over at least three rising edges of ``clk_core``. The fabric must then be in reset
from the third such edge at the latest until the fourth rising edge of ``clk_core`` after ``rst_core_n``
rises, and it can leave reset at that edge. After release:

1. ``rst_ring_n`` rises. A ring word is taken from the fourth rising edge of ``clk_ring`` after the pin is
   seen high, and earlier words are dropped.
2. ``rst_core_n`` rises. A stream beat can transfer from the fifth rising edge of ``clk_core`` after the
   pin rises. Either reset may rise first.
3. Software writes ``RING_BASE``, ``RING_SIZE``, ``FENCE_THRESHOLD`` and ``REGION_SIZE`` through the
   ring, then sets ``enable`` in ``CONTROL``. Until then the core stays idle.

A core reset alone leaves the fabric running. The AXI master finishes every burst that the fabric has
accepted with ``axi_wstrb`` 0, takes every response and only then leaves reset, so the fabric must not
be reset with it. The geometry pipe is reset with the core, and the core stays idle until ``CONTROL`` is
written again. A ring reset alone clears ``enable``, and the core finishes its open region and then
stops. Every case is specified in the Tiler interface, section Resets.

Port budgets
------------

Every input goes into a flop near its pin and every output comes from a flop, apart from
``axi_awready`` and ``axi_wready``, which drive only the AXI master's valid, pointer, counter and select
flops, and ``axi_wdata`` and ``axi_wstrb``, which leave through a 2:1 mux of two registers whose select
is a flop, so their clock-to-output is longer than the other outputs' (the Liberty views carry it). Delays
outside the block count from the mean clock arrival at the block's registers, which the SDC names as a
``-reference_pin``. Every minimum delay is 0.

=================================================  ============  ===========  ========  ================
ports                                              clock         outside      load      inside (setup)
=================================================  ============  ===========  ========  ================
``vtx_valid``, ``vtx_data``, ``prim_valid``,       ``clk_core``  375 ps in                532 ps
``prim_data``, ``prim_last``
``vtx_ready``, ``prim_ready``                      ``clk_core``  375 ps out   5 fF        532 ps
``axi_awready``, ``axi_wready``, ``axi_bvalid``,   ``clk_core``  470 ps in                437 ps
``axi_bresp``
``axi_aw*``, ``axi_w*`` outputs, ``axi_bready``    ``clk_core``  470 ps out   10 fF       437 ps
``fence_valid``                                    ``clk_core``  420 ps in                487 ps
``ring_in_*``                                      ``clk_ring``  4 ns in                  5.97 ns
``ring_out_*``                                     ``clk_ring``  4 ns out     5 fF        5.97 ns
``scan_in[15:0]``, ``scan_out[15:0]``              ``clk_core``  40% of the   5 fF out
                                                                 period
``scan_in[16]``, ``scan_out[16]``                  ``clk_ring``  40% of the   5 fF out
                                                                 period
=================================================  ============  ===========  ========  ================

Every input, the clocks, resets and test pins included, is assumed to be driven by a
``BUFx4_ASAP7_75t_L``. In ``shift`` the stream, AXI, fence and ring ports keep their functional budgets,
and the scan ports take 4 ns of the 10 ns period. The reset ports are bounded to each first flop by one
period of that flop's clock (0.9375 ns on ``clk_core``, 10 ns on ``clk_ring``) and have no hold check. The
sign-off configuration holds the same budgets and drivers as limits, so a top that needs a longer outside
delay or a weaker driver changes those limits, and the block is then signed off again.

Test
----

=============  ==========  ===============  ================================================================
port           ``func``    ``shift``        function
=============  ==========  ===============  ================================================================
``scan_en``    0           1                every scan flop takes its scan input
``test_mode``  0           1                opens every clock gate and passes the reset ports straight
                                            to the logic
``scan_in``    ignored     chain input      17 chains, 0 to 15 on ``clk_core`` and 16 on ``clk_ring``
``scan_out``   unused      chain output
=============  ==========  ===============  ================================================================

The top must hold ``scan_en`` and ``test_mode`` at 0 in functional operation, and both resets high while
shifting, since ``test_mode`` takes the synchronisers out of the reset path. No chain crosses a clock
domain, so none needs a lockup latch. Every scan flop passes its inverted output on, so a chain of odd
length inverts the data that it shifts. The flow's scan chain report lists each chain in order. Only
``func`` and ``shift`` are constrained, so capture is not timed at speed.

M7 reserve
----------

The top owns the middle third of every 12 um of M7 over the block, measured from the die's west edge: x
from ``12k + 4`` to ``12k + 8`` um over the full die height, which gives 22 stripes from 4 um to 260 um.
Each stripe holds 62.5 tracks at the 0.064 um M7 pitch. Inside the block the stripes are routing
blockages, and no block wire, pin or via landing lies in them. The abstract leaves them free, so the
top's router sees them as open tracks, and shows the block's own M7 wiring and supply straps outside
them as obstructions. The positions hold with the block placed in ``R0`` or ``MX``. In ``MY`` or ``R180``
the stripes lie at ``x = 12k + 0.874`` to ``12k + 4.874`` um from the block's new west edge.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``, at 0.7 V nominal. Its supply pins
are its M9 straps, 1.6 um wide, running north-south over the die: ``VDD`` centred at ``x = 12k + 2`` um
and ``VSS`` at ``x = 12k + 10`` um, from y = 1.071 um to about 173.7 um. The top connects to these
straps on M9, and the block has no other supply pins.

The static drop limit of 3% (21 mV) on each rail is shared by the levels, since their drops add. The
block's own drop is measured from its M9 straps, each held at the supply over its whole length, down to
the cells, with the workload's power and the macros at their full-rate figures (5 mW for each
``fakeram7_64x256`` and 3 mW for each other macro).

=====  ==========================  ===============================
rail   drop in the block           left for the levels above
=====  ==========================  ===============================
VDD    1.17% (8.2 mV)              1.83% (12.8 mV)
VSS    0.95% (6.6 mV)              2.05% (14.4 mV)
=====  ==========================  ===============================

The drops are from run signoff-closure-10, the frozen database of closure-10, at a power of 156.6 mW
(1.17% and 0.95% again on eco-c10).
Each hand-off set is taken with the drop of its own sign-off run.

Hand-off views
--------------

``make handoff`` writes the views of the frozen database into ``build/handoff/frozen``, and
``make handoff-eco`` those of the ECO database into ``build/handoff/eco``, with the updated kit's Liberty
and the ECO's sign-off configuration. Each set holds:

===============================  ==================================================================
file                             content
===============================  ==================================================================
``tiler.gds``                    the streamed layout
``tiler.lef``                    abstract: outline, pins, M9 supply pins and obstructions, with the
                                 M7 reserve free
``tiler.v``                      netlist, without filler and tap cells
``tiler_SS.spef``,               parasitics. The kit has one set of extraction rules, so both
``tiler_FF.spef``                files come from the same extraction.
``tiler_MODE_CORNER.lib``        timing view of ``func`` or ``shift`` at SS or FF
``sdc/tiler_MODE_CORNER.sdc``    the mode's constraints as resolved at that corner
``sdc/model_MODE_CORNER.sdc``    the same without driving cells, from which the timing view is written
``constraints/``                 the constraint sources of both modes
``tiler_pins.txt``               pin order file
``tiler_power.csv``              power by rail at TT, and power with leakage at SS and FF
``signoff/``                     the sign-off configuration of the database and its limits
===============================  ==================================================================

======  =====================  ========================================
corner  conditions             used for
======  =====================  ========================================
SS      0.63 V, 100 C          setup and hold, timing views
TT      0.70 V, 25 C           power and static drop
FF      0.77 V, 0 C            hold, timing views, leakage
======  =====================  ========================================

Each timing view is written in an OpenROAD session with only its own corner loaded, because with several
loaded the fast view takes the slow clock-to-output and hides hold misses at the top. The views are
written without a driving cell on any port, so their arcs hold none of the assumed ``BUFx4_ASAP7_75t_L``
and the top times its own drivers into the block's pins. ``VDD`` and ``VSS`` appear in the views as
input pins without arcs. ``make handoff`` checks that the abstract leaves every reserve stripe free,
shows the block's M7 straps as obstructions and has every port, and that each pair of timing views has
every port, claims its own corner's supply and gives every output a shorter clock-to-output at FF than
at SS.

The power table takes its activity from a SAIF of the bench's workload run on the database's own
netlist, which ``make handoff`` simulates first (``scripts/workload_activity.py``, about 20 minutes).
The power step fails where the SAIF sets under half of the register outputs. Set empty,
``HANDOFF_ACTIVITY`` gives a vectorless table instead, with inputs toggling in 10% of cycles, and the
table's ``activity`` column says so. Its ``current_ma`` adds the macros' full-rate figures to the
power from Liberty, which already holds the macros' own Liberty power, so the current is an upper
figure.

Estimates
---------

The SRAM macros have only a typical view. It serves every corner, with a 10% derate on the macros' cell
delays. The following figures rest on it and are estimates:

- setup and hold on paths that start or end at a macro, at SS and FF.
- the macros' share of power at every corner, and their leakage at SS and FF.
- the macros' full-rate figures in the static drop and in ``current_ma``.

The timing views' port arcs pass through no macro, since every port is registered next to its pin.

Open items
----------

The items below are open for the frozen database of closure-10 (RTL of commit d0c7b1c) and for the
kit ECO's database eco-c10 made on it. Each names the run that gave its figure; every one has its row
in ``signoff/pending``. The views of closure-10 and eco-c10 are not built.

==============================  ===================================================  ==============================
item                            last figure                                          run
==============================  ===================================================  ==============================
sign-off, frozen                SIGNOFF FAIL on slack, rtl and a stale clocks row;   signoff-closure-10,
                                with the rows slack and rtl read OPEN and clocks     closure-10-rows
                                passes
sign-off, ECO                   SIGNOFF FAIL on electrical, rtl and a stale slack    signoff-eco-c10,
                                row; with the rows electrical and rtl read OPEN      eco-c10-rows
                                and slack passes
hold on two scan inputs         frozen: -2.2 ps at FF to the first registers of      signoff-closure-10
                                two chains; ECO: mended, +9.0 ps
rtl random runs                 7 differences in cycle 0 on ``axi_wstrb[32]`` to     signoff-closure-10,
                                ``[38]`` at both levels                              signoff-eco-c10
slew                            ECO: 11 assembler pins up to 342.9 ps against 320    signoff-eco-c10
port-register skew              own check of the functional ports +33.8 ps (ECO      signoff-closure-10,
                                +35.2 ps) against 30; signoff's band holds           signoff-eco-c10
utilization                     57.3% at floorplan against the own check's 56%,      signoff-closure-10
                                outline frozen
release                         no ``make signoff`` of both levels has passed
==============================  ===================================================  ==============================

Hold is -2.2 ps at FF on the frozen database (two scan inputs) and +9.0 ps on the ECO's.
Hold inside the block is measured alone; the top's flat timing may read it a few picoseconds worse.
