Late kit update
===============

The late kit update is taken on the frozen routed database, which the frozen RTL and flow scripts
rebuild unchanged. It needs no change to the RTL or to the testbench, so this folder holds no patch and
make applies none.

The update changes only which cells may be used and how much capacitance the wires carry. The ECO swaps
every banned instance for a twin with the same function and the same pins, and its repair adds buffers
and changes sizes and Vt. None of these changes the function of the netlist, so the bench and the
equivalence check still apply to the ECO's netlist as they stand, against the frozen synthesis.

Build
-----

``make kit`` writes the updated copies of the kit's Liberty, layer RC and extraction rules to
``build/kit``. ``make eco`` runs the ECO on ``build/flow/final/tiler.odb`` and writes the database, DEF,
netlist, SPEF and GDS to ``build/eco/final``. Its stages, each saving its output in ``build/eco``:

- ``eco_extract``: the frozen wires extracted with the updated rules;
- ``eco_repair`` (``flow/eco_kit.tcl``): the swaps, then repair of slew, capacitance, setup and hold at
  SS and FF on those parasitics, only new and resized cells placed;
- ``eco_route``: every signal net routed again, on the frozen route's guides where a net kept its wire;
- ``eco_route_extract`` and ``eco_vt`` (``flow/eco_vt.tcl``): the frozen flow's Vt stage on the rerouted
  wires, with the updated kit, and with the banned cells kept out of its SLVT twins;
- ``eco`` (``flow/eco_finish.tcl``): filler, the check that outline, pins and macros are as frozen and that
  no banned instance is left, the final views and the flow's own timing report. ``make banned`` counts the banned instances there and
fails on any, and ``make banned-fault`` shows that the count rejects the frozen database.

============================================  ==========================================
banned cells                                  replaced by
============================================  ==========================================
INVxp33, INVxp67, every Vt                    INVx1 of the same Vt
BUFx2, BUFx3, every Vt                        BUFx4 of the same Vt
SLVT and-or-invert cells with over 4 inputs   the LVT cell of the same name
============================================  ==========================================

The and-or-invert cells are found by counting input pins, in the Liberty for the kit update and in
the database's masters for the count. Besides the 21 AOI and OAI cells with five to nine inputs, this
takes in A2O1A1O1Ixp25, a five-input and-or-invert.

The wire update raises capacitance per unit length by 10% on M1 to M3 and by 6% on M4 to M7, with
resistance unchanged. The ECO is signed off with ``signoff/tiler_eco.toml``, which keeps the
specification's limits and reads the updated Liberty and extraction rules at every corner.
