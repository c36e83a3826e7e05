# tiler

The tiler is the primitive block and tile-list writer of one of the GPU's two
tiling units. It takes transformed vertices and primitives from the geometry
pipe, packs them into primitive blocks of up to 32 primitives and 64 vertices,
bins each block into 32 x 32-pixel tiles, and writes the blocks, the tile
lists and a header for each region into a circular parameter buffer through a
512-bit AXI4 write master. It is built flat on ASAP7 at 0.9375 ns (1066 MHz),
with 14 SRAM macros, in a frozen outline of 260.874 um x 174.690 um. The
specification is in `doc/plan.rst` and `doc/interface.rst`, the review of the
plan in `doc/design_review.rst`, and the guide for the top level in
`doc/integration.rst`.

![Placed tiler, run closure-3](runs/images/place_closure-3.png)

The picture is the placed block of run closure-3 (RTL of commit 7b9d5fd, flow
of commit c3d01be): vertex buffers at the west edge, tile-state banks in the
middle third, combiner SRAMs in the east third, the reserved M7 stripes
shaded, and the narrow box of the block-line slice in the middle of the die.
The routed block of the earlier RTL is in
`runs/images/final_signoff-4cfdbb6.png`.

## Status

The block is not signed off. RTL freeze is declared at commit a194e93. Since
then the RTL changed three times, each time for a reason from a report or a
failing test: register slices on the block-line and header-line runs to the
AXI master and a shorter assembler count (the timing report of run
signoff-4cfdbb6), a first combiner read in the cycle its read-out starts
(bench window `spread`), and an AXI data register that `axi_awready` no
longer enables (the global-route timing of run closure-2, commit 7b9d5fd).
`runs/closure.rst` records all three.

The last `make signoff` ran in a clean checkout of commit 4cfdbb6 (run
signoff-4cfdbb6, `runs/first_pass.rst`) on the RTL of commit 61895f8, and gave
SIGNOFF FAIL with 22 checks passed and 6 failed. Since then:

- Run closure-2 (RTL of commit 0b86d17) was routed in detail with no
  violation left, and measured -49.95 ps of setup at SS with the routed
  parasitics. Its repair after routing reached -21.2 ps, the worst path being
  the one that commit 7b9d5fd removes, before its incremental detailed route
  stopped on a pin without an access point. The flow now handles both faults
  that stopped that stage. Closure-2 has no final database.
- Run closure-3 (RTL of commit 7b9d5fd) reached global routing at -5.7 ps of
  setup at SS (TNS -78.6 ps), against -30.5 ps (TNS -5.3 ns) for closure-2,
  and routed in detail with no violation. With its routed parasitics setup
  read -44.4 ps, and the repair after routing met setup at SS (+0.007 ps) and
  brought hold to +10.0 ps with 332 hold buffers. Its incremental reroute
  stopped improving at 2,901 violations, and the extracted final database
  reads -19.9 ps of setup at SS and +4.7 ps of hold at FF. That database is
  not clean, so there is no `make signoff` of this RTL yet.

The rows of `signoff/pending` hold each miss of run signoff-4cfdbb6 or of the
bench with its figure and the change made since.

| check | latest result | run |
|---|---|---|
| lock, design | pass (make test-function: PARTIAL, bench, coverage and mutants open on their rows) | commit ed2135a |
| bench | every run but `binning` passes; `binning` misses window `spread` (2,331 cycles against 1,972) after three attempts | commit 7b9d5fd |
| coverage | 99.74% of lines, 99.17% of branches, on a copy without window `spread` (signoff cannot run it while `binning` fails) | commit 7b9d5fd |
| mutants | 29 of 30, 19 of 20 in control, on the same copy; the two survivors cannot be seen at a port (plan) | commit 7b9d5fd |
| early (lock, sdc, constrained, exceptions, taps) | pass (PARTIAL, its best verdict) | closure-1, placed |
| floorplan, scan and layout checks | pass, and each planted fault fails | closure-1, placed |
| scan shift and reset simulations | pass on the chained netlist of closure-2 (before the tree), with the shared harness | closure-2 |
| detailed route | no violation after 5 passes, no antenna violation | closure-2 |
| drc of the grid alone, M5 up | no M7.W.2; 100 markers in via-width classes that stock blocks share | closure-1 |
| equiv, rtl, structure, crossings, gatesim, slack, electrical, drc, lvs, power, ir | not run on the frozen RTL | last: signoff-4cfdbb6 |

Known misses and weaknesses:

- Window `spread` of bench run `binning` puts one entry a line in two of the
  four combiner SRAMs. The busier SRAM needs 64 and the AXI port 67 of a
  block's 68 cycles at the required rate, so the window fails at 2,331 cycles
  against 1,972 (plan, combiner section). A simulated combiner with no cost of
  its own still took 2,126.
- While that window fails, signoff cannot measure coverage or mutants in the
  repository. Both were measured on a copy with only that window left out.
- Two mutants survive: the ring's configuration request held one ring cycle,
  and the binner's test of a row below the region. The plan explains why no
  port can see either.
- Setup with the routed parasitics came out about 20 ps worse than the global
  route's estimate in closure-2, so the repair after routing has to find that
  much again.
- The repair after routing keeps every buffer, since the incremental global
  router could not join the guides around a removed one.
- The clock stage's clean-up removes any buffer left without loads, not only
  clock buffers.
- The project's model of the register file keeps its read data over an idle
  read cycle, where the kit's model drives X.
- The scan port budgets (40% of the chain's period) are the project's own
  choice. The specification gives none.
- The phase of the reserved M7 stripes (12k + 4 um to 12k + 8 um from the die
  origin) must be agreed with the top level. The abstract LEF shows the
  stripes free, since the top keeps them for its own routes.
- The block is over twice the specification's estimate of 50,000 instances
  (about 120,000 cells after placement).
- The late kit update's ECO, `make handoff` and the ECO's sign-off are written
  but not run, since no final frozen database exists yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.9375 ns | setup -44.4 ps routed; -19.9 ps at SS (TNS -514 ps), hold +22.0 ps at SS and +4.7 ps at FF on the final database, whose reroute left 2,901 violations | closure-3 |
| cycles per primitive | at most 2.0 | 1.22 (3,758 / 3,072) | bench workload, commits 0b86d17 and 7b9d5fd |
| cycles per new vertex | at most 2.0 | 1.15 (3,758 / 3,271) | bench workload, commits 0b86d17 and 7b9d5fd |
| instances | about 50,000 | 119,192 synthesised, 119,864 placed | closure-3 |
| outline | 260.874 um x 174.690 um die | met (45,572 um2) | closure-2 |
| utilization | 52% at start | 55.1% at floorplan, 55.6% placed | closure-3 |
| SLVT share | at most 35% | 0.4% placed | closure-3 |
| signal layers | M1 to M7, a third of M7 reserved | met on the global routes (M7 5.4% used); the detailed routes stay on M2 to M7, and the reserve was not checked on them | closure-3 |
| port registers | within 30 ps of the mean arrival | +34.3 ps at SS (the intake's `vertex_spare` registers) and +26.6 ps at FF, placement parasitics on the global-route database; +24.8 ps at SS in closure-2 | closure-3 |
| lines and branches covered | 90% | 99.74%, 99.17% (copy without window `spread`) | commits 0b86d17 and 7b9d5fd |
| mutants caught | 85%, 70% in control | 97%, 95% (same copy) | commits 0b86d17 and 7b9d5fd |
| static IR drop | at most 3% per rail | 0.90% (VDD), 0.89% (VSS) on the earlier grid and outline | signoff-4cfdbb6 |
| banned cells after the kit update | none | not run | |

## Running

The project needs the installed `signoff` command (the project's sign-off),
Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog, GNU make and Python 3.
The test that CI runs is

    make test

It runs `signoff run signoff/tiler.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement with its own checks and their planted
faults, and `signoff run signoff/tiler.toml --early` on the placed database.
The goals wait for `make signoff`, since the die area among them is measured
on the final database. The flow runs on 8 threads, fixed in the Makefile and
recorded in each stage's stamp. CI takes about 65 minutes (estimate from the
stages of run closure-1), 41 to 48 of them in global placement, most of that
in the resizer's passes inside the timing-driven placement. That step is
what stands between CI and its aim of 20 minutes.

`make signoff` rebuilds both levels from a clean checkout: the frozen
database to GDS in `build/flow`, and the late kit update's ECO on it in
`build/eco`. At each level it runs the project's own checks beside
`signoff run` (`signoff/tiler.toml`, then `signoff/tiler_eco.toml`), and
compares the own checks with the rows of `signoff/pending` that have no colon
in their key. The ECO level adds the count of banned cells, and its own rows
carry the prefix `eco_`. A level fails on a check that failed without a row,
a check without a result, or a row whose check passes, and the target fails
if either level does. The stages save a database each and are redone only
when the content of their inputs changes.

| target | what it builds or checks |
|---|---|
| `make synth`, `floorplan`, `place` | netlist, floorplan with grid and pins, placed database |
| `make chains`, `cts`, `route`, `final` | scan chains, clock tree with repair, routed database, final database, DEF, netlist, SPEF and GDS |
| `make scan-shift` | a shift through all 17 chains of the final netlist in Icarus |
| `make reset-x` | a four-state simulation in which no control output is unknown after both resets |
| `make check-floorplan` | macros, pins, utilization, M7 reserve, SLVT share and scan flops of a database |
| `make port-skew` | port registers within 30 ps of their clock's mean arrival, with the final parasitics |
| `make grid-drc` | the kit's deck on the power grid from M5 up, markers counted by rule, before any routing |
| `make signoff` | all of the above and the signoff run, at both levels |
| `make kit`, `eco` | the late kit update's copies of Liberty and extraction data, and the ECO on the final database (`eco/`) |
| `make banned`, `banned-fault` | the count of banned cells on the ECO's database, and its rejection of the frozen one |
| `make handoff`, `handoff-eco` | the views for the top level of the frozen and of the ECO's database |

Each own check has a fault target (`scan-shift-fault`, `reset-x-fault`,
`check-floorplan-fault`, `check-layout-fault`, `port-skew-fault` and
`own-verdict-fault`) that plants a fault in a copy and must see the check
fail.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `tiler` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | the bench, the reference model and the cases that it generates |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | synthesis, scan, floorplan, grid, placement, clock tree, routing and GDS scripts |
| `scripts/` | the project's own checks and their faults |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface and design review |
| `eco/` | the late kit update: what it changes, and that it needs no patch |
| `runs/` | run records, the sign-off figures and the layout pictures |
