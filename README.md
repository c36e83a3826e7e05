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

![Final tiler, run closure-9](runs/images/final_closure-9_floorplan.png)

The picture is the final database of run closure-9 (RTL and flow of commit
8582b29) without its wires, drawn by `flow/final_image.tcl`, the script of `make final-image`
(`flow/final_image.tcl`, which also reduces it to 1,000 pixels and 256 colours
with ImageMagick): vertex buffers at the west edge, tile-state banks in the
middle third, combiner SRAMs in the east third, the reserved M7 stripes shaded,
and the narrow box of the block-line slice in the middle of the die. The routed
block is in `runs/images/final_closure-9.png`.

## Status

The block is not signed off, and release 1.0 has not been made. HEAD's RTL
mends five defects that simulation showed in the RTL that closure-7 and
closure-8 laid out (`runs/mends.rst`). Run closure-9 is `make signoff` of that
RTL and flow (commit 8582b29) from an empty build folder, with both levels'
sign-off run again to renew the record (`runs/mends.rst`, `runs/eco.rst`):

- Frozen build, synthesis to GDS, in 6,871 s (1 h 55 min) on a lightly
  loaded machine, and the kit ECO on it (eco-c9) in 2,882 s (48 min).
- Frozen level, run signoff-closure-9: SIGNOFF OPEN. 27 checks pass, among
  them bench, coverage, mutants and gatesim (24 of 24). Setup +4.9 ps at SS,
  hold +7.0 ps at FF, 156.7 mW. Open under its row: one port register 51.4
  ps from the clock's mean against signoff's band of 46.9 ps, the last
  register of scan chain 6, which the append lane's clock gate clocks.
- ECO level, run signoff-eco-c9: SIGNOFF FAIL, on three checks. Slack: 38
  `axi_wdata` outputs miss setup at SS by up to 22.1 ps, from the write
  master's data select (+4.9 ps on the frozen database). Clocks: the same
  port register at 54.3 ps (SS) and 49.1 ps (TT). Electrical: only the two
  slew rows, which nothing failed under any more and which are removed. The
  slack and clocks items now stand in their rows, and run eco-c9-rows
  (`--only slack,electrical,clocks` with the rows in place) reads slack and
  clocks OPEN and electrical PASS.
- Own checks at both levels: scan shift, reset simulation and banned cells
  pass; utilization at floorplan (57.4%) is open under its row; port-register
  skew misses the own 30 ps by 1.7 ps (+31.7 ps at SS, frozen) and 3.8 ps
  (+33.8 ps, ECO), on the `axi_awaddr` registers, and stands in its rows.

Release 1.0 needs `make signoff` from a clean checkout of its commit within
5 h 30 min: the frozen build within 3 h 30 min and the kit ECO within 1 h.
The flow is changed at the causes of its length, stage by stage
(`runs/closure.rst`, closure-7 and closure-8). Stage times in seconds, 14
threads (the kit ECO 8), each beside other runs (closure-9 on a machine
that was far less loaded):

| stage | closure-7 (1aef553) | closure-8 (02ea8e0) | closure-9 (8582b29) |
|---|---|---|---|
| synthesis, floorplan | 207 + 44 | 212 + 33 | 97 + 23 |
| global placement | 3,110 | 1,100 | 694 |
| repair, detailed placement, chains | 515 + 132 + 58 | 306 + 92 + 76 | 195 + 42 + 21 |
| clock tree, its repair | 473 + 963 | 487 + 873 | 250 + 351 |
| global route and its repair | 3,065 | 1,700 | 1,063 |
| first detailed route | 4,496 | 5,073, beside a 6-thread route | 2,216, beside CI |
| extraction, repair, incremental route, extraction, Vt, final | 171 + 612 + 1,957 + 99 + 297 + 497 | 157 + 536, then stopped | 82 + 374 + 908 + 83 + 171 + 270 |
| frozen build | 16,700 (4 h 38 min) | | 6,871 (1 h 55 min) |
| kit ECO | 8,103 (2 h 15 min) | | 2,882 (48 min), beside the frozen sign-off |
| sign-off, frozen and ECO levels (6 cores each) | 6,682 and 5,493 | | 2,798 for the frozen level, then 2,907 and about 2,910 with `--record` (8 and 7 cores, side by side) |

Closure-8's changes: the synthesis buffer trees are removed before global
placement, whose first timing-driven pass spent 26 minutes of one thread
taking them apart; the clock stage orders the scan chains by clock leaf once
the tree is built and gives each SRAM a clock buffer of its own; the clock
repair keeps 15 ps of hold, so the global route's repair finds 334 hold
endpoints instead of 1,041; the supply stacks sit on the track grid again.
The kit ECO's length in eco-c7 was its route: its swaps touch 24,015 nets
over the whole die. Keeping the wires of twins that widen in place halves those
nets (12,229); that route ran to no marker in 6,658 s on 6 threads beside
closure-8's first route (6 h 38 min of CPU against eco-c7's 7 h 43 min), so it
does not yet bring the ECO near its hour, and the change is not in the flow.
Closure-8's first route read setup +0.2 ps and hold +3.6 ps on extraction
(closure-7 -17.3 and -4.9 ps), and the repair after it changed 102 nets
(closure-7 1,144).

Closure-9, on a machine far less loaded, built the frozen database in 1 h
55 min and the kit ECO in 48 min, both within their budgets. Its `make
signoff` did not end in both verdicts in one pass: each level's sign-off ran
again with `--record`, because the main figures had moved with the RTL, so
the whole took about 3 h 40 min. The budgets are not yet shown on a loaded
machine or in one clean run.

Since RTL freeze (commit a194e93) the RTL changed five times, each for a
reason from a report or a failing test (`runs/closure.rst`, `runs/mends.rst`): register slices
on the block-line and header-line runs to the AXI master and a shorter
assembler count (run signoff-4cfdbb6), a first combiner read in the cycle its
read-out starts (bench window `spread`), an AXI data register that
`axi_awready` no longer enables (run closure-2, commit 7b9d5fd), and two
copies of that register with a registered select, so that `axi_wready` no
longer enables it either, with two changes that let sign-off match every
register to the RTL (run signoff-closure-4, commit c6b551d), and the mends of
five defects that simulation showed (commit 8582b29): the continuation of a
region closed partial, the AXI master in a reset of both domains, a
configuration write early in a core reset, the vertex buffer's use of SRAM
read data after the read, and the append rate over a dense screen window.

The table holds the latest result of each check at each level, from run
closure-9 (RTL and flow of commit 8582b29). Runs signoff-closure-9 and
signoff-eco-c9 are the second `signoff run` of each level on its database,
with `--record`, since the figures of the first moved with the RTL.

| check | frozen (closure-9, run signoff-closure-9) | ECO (eco-c9, run signoff-eco-c9) |
|---|---|---|
| size, design, structure, equiv, placement, grid, lvs, macros, power, parasitics, corners, rtl | pass | pass |
| lock | pass | pass |
| frozen (outline, pins, pin order, logic against the frozen database) | not applicable | pass |
| crossings, exceptions, constrained, sdc, routing, goals | pass | pass |
| bench, coverage, mutants | pass: 99.75% of lines, 99.19% of branches, 28 of 30 mutants, 20 of 20 in control | pass |
| gatesim | pass: 24 of 24 | pass: 24 of 24 |
| slack | pass: setup +4.9 ps at SS, hold +7.0 ps at FF | fail: setup -22.1 ps at SS on 38 `axi_wdata` outputs, now under its row |
| drc | pass on 98 of the die's 486 windows; 89,750 markers in 14 rules that stock blocks break too, not judged | pass on the same windows |
| ir | pass: 1.17% (VDD), 0.95% (VSS) | pass: the same |
| electrical | pass | pass in every item; failed only on the two slew rows with nothing under them, now removed |
| clocks | open under its row: port skew 51.4 ps at SS (band 46.9 ps), one register behind an append lane's clock gate; clock slew 31.0 ps | fail: the same register at 54.3 ps (SS) and 49.1 ps (TT), now under their rows |
| record | renewed (`runs/signoff.csv`) | renewed |
| scan shift, reset simulation | pass | pass |
| port-register skew (own, 30 ps) | open under its row: +31.7 ps at SS, +25.4 ps at FF, `axi_awaddr` registers | open under its row: +33.8 ps at SS, +26.8 ps at FF |
| floorplan checks (own) | open: utilization at floorplan 57.4% | open: the same |
| banned cells (own) | not applicable | pass: 0 of 12,744 left |
| verdict | SIGNOFF OPEN; own checks pass or open | SIGNOFF FAIL (slack, clocks, electrical on stale rows); with the rows, slack and clocks OPEN and electrical PASS (run eco-c9-rows); own checks pass or open |

Runs signoff-c7 and signoff-eco-c7 on closure-7, the RTL of commit c6b551d,
are in `runs/closure.rst` and `runs/eco.rst`.

Known misses and weaknesses:

- Rate margins are thin on HEAD's RTL: the mesh window of run `bigring`
  takes 5,975 cycles against 6,142 at LANES = 2 (1.946 a primitive), and
  window `spread` 1,970 against 1,972 at LANES = 5 (`runs/mends.rst`).
- Two mutants survive: the ring's configuration request held one ring cycle,
  and the vertex buffers' term of the AXI master's line order, which moves a
  tile-list line by a cycle or two. The plan explains why no port, and no
  bound that the specification gives, can see either.
- The router's first three passes of an incremental route still visit the
  whole die, so a route of a few changed nets costs about as long a pass as a
  full route (run incr-c6, closure-7).
- The kit ECO's swaps to BUFx4 touch over 22,000 nets over the whole die.
  Its route took 5,766 s of eco-c7's 8,103 s and 1,958 s of eco-c9's 2,882 s,
  and why the second needed less than half the CPU was not studied.
- Without the synthesis buffer trees, a 2-round global route of the placement
  leaves 2 gcells one track over at the block slice's west edge; the flow's
  50 rounds leave none (closure-8).
- The SRAMs' own clock buffers put their clock pins 19 ps before to 55 ps
  after the flops' mean on the placement estimate (the combiner SRAMs, with
  both ports on one buffer, the latest); a second placement of the buffers
  made it worse and was not kept (closure-8).
- The resizer's count of hold buffers (RSZ-0032) is wrong whenever it also
  reports RSZ-0064; counts in the records are read from the database.
- The repair after routing keeps every buffer, since the incremental global
  router could not join the guides around a removed one.
- The clock stage's clean-up removes any buffer left without loads, not only
  clock buffers.
- Hold is +7.0 ps at FF at the frozen level and +8.6 ps at the ECO level
  (closure-9). Flat timing at the top can read hold a few picoseconds worse
  than the block alone.
- The kit ECO's repair reads the `axi_wdata` outputs at +15 ps on its own
  estimate and the flow's report after its route at -2.4 ps, while signoff
  reads -22.1 ps (eco-c9). The difference was not traced.
- The own port-register skew check (30 ps) misses by 1.7 ps on closure-9 and
  3.8 ps on eco-c9, on the `axi_awaddr` registers (6.7 ps on closure-7), for
  a reason not found in the clock stage.
- Scan chain 6 ends on a register behind an append lane's clock gate, which
  signoff counts as a port register and finds 51.4 ps from the mean.
- The own port-register skew check takes only the functional ports'
  registers; signoff also counts each scan chain's first and last register,
  which the clock stage now holds with them.
- The scan port budgets (40% of the chain's period) are the project's own
  choice. The specification gives none.
- The phase of the reserved M7 stripes (12k + 4 um to 12k + 8 um from the die
  origin) must be agreed with the top level. The abstract LEF shows the
  stripes free, since the top keeps them for its own routes.
- The block is over twice the specification's estimate of 50,000 instances
  (about 120,000 cells after placement).

## Targets and results

| target | specification | frozen (closure-9) | ECO (eco-c9, on closure-9) |
|---|---|---|---|
| clock | 0.9375 ns | met: setup +4.9 ps at SS, hold +7.0 ps at FF (signoff-closure-9) | missed: setup -22.1 ps at SS on 38 `axi_wdata` outputs; hold +8.6 ps (signoff-eco-c9) |
| cycles per primitive | at most 2.0 | 1.19 (3,669 / 3,072), bench workload; 1.946 on the mesh window at LANES = 2 (run function-b69635b, and signoff-closure-9 for the workload) | unchanged: equiv passes against the frozen synthesis |
| cycles per new vertex | at most 2.0 | 1.12 (3,669 / 3,271); 1.832 on the mesh window | unchanged: equiv passes against the frozen synthesis |
| instances | about 50,000 | 126,584 synthesised; 132,401 cells on the final database | 132,454 cells |
| outline | 260.874 um x 174.690 um die | met (45,572.1 um2) | met, as frozen |
| utilization | 52% at start | 57.4% at floorplan, 59.0% placed on the final database | 57.4%, 59.9% |
| SLVT share | at most 35% | 1.6% (2,065 cells) | 1.9% (2,573 cells) |
| signal layers | M1 to M7, a third of M7 reserved | met: 1,349 M7 shapes, none in the 22 reserved stripes | met: 2,052 M7 shapes, none in the stripes |
| port registers | within 30 ps of the mean arrival | +31.7 ps at SS, +25.4 ps at FF (own check, functional ports); 51.4 ps with the chain heads and tails against signoff's band of 46.9 ps | +33.8 ps, +26.8 ps (own check); 54.3 ps (signoff) |
| lines and branches covered | 90% | 99.75%, 99.19% | the same RTL |
| mutants caught | 85%, 70% in control | 93%, 100% | the same RTL |
| static IR drop | at most 3% per rail | 1.17% (VDD), 0.95% (VSS) | 1.17% (VDD), 0.95% (VSS) |
| power at the workload | no limit; reported | 156.7 mW (signoff) | 157.9 mW (signoff) |
| banned cells after the kit update | none | not applicable | 0 of 12,744 |

The figures are from runs signoff-closure-9 and signoff-eco-c9 and the own
checks beside them. `make handoff` built every view of closure-9's frozen
database in 1,754 s, with its LEF and Liberty checks passing; its power table
gives 108.3 mW at TT before the macros' 46.0 mW allowance. The ECO's views
(`make handoff-eco`) are not yet built.

## Running

The project needs the installed `signoff` command (the project's sign-off),
Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog, GNU make and Python 3.
The test that CI runs is

    make test

It runs `signoff run signoff/tiler.toml --only lock,design,bench,coverage,mutants`,
every bench run again at LANES = 6 (`make test-lanes`), the flow through detailed placement with its own checks and their planted
faults, and `signoff run signoff/tiler.toml --early` on the placed database.
The goals wait for `make signoff`, since the die area among them is measured
on the final database. The floorplan check on the placed database may miss
only items that rows `floorplan/ITEM` of `signoff/pending` hold open (now the
utilization at floorplan), and the test fails if those rows would also take
the misses of the check's planted fault. The frozen flow's stages run one at a time on
14 threads, and the kit ECO's beside the frozen sign-off on 8, fixed in the
Makefile and recorded in each stage's stamp. CI sets
`QUICK_PLACE=1`, which places without the placer's timing-driven and
routability-driven passes (`flow/global_place_quick.tcl` wraps the stage's
script) and repairs without the setup repair (`flow/repair_quick.tcl`):
those passes took 41 to 48 of CI's 68 minutes, and the setup repair on the
quickly placed block 764 to 879 s, while CI checks that the scripts run and
that the checks catch their faults, not the placement's quality or its
slack. A run of `.ci/run` in a fresh clone of commit 71ac209 with an empty
HOME passed in 997 s (17 minutes, against the aim of 20) beside a flow
build, with global placement at 158 s and the repair after it at 179 s, and
one of commit 4932233 in 922 s beside a sign-off run. At commit 23e6618,
with 14 threads a stage, it passed in 1,369 s (23 minutes) beside a
global route and a detailed route of 22 threads together.

`make signoff` rebuilds both levels from a clean checkout: the frozen
database to GDS in `build/flow`, and the late kit update's ECO on it in
`build/eco`. Once the frozen GDS and the gate-level models are built, the
frozen level's sign-off runs beside the ECO's build, and the ECO's sign-off
follows; each level's gate simulations have a folder of their own. At each level it runs the project's own checks beside
`signoff run` (`signoff/tiler.toml`, then `signoff/tiler_eco.toml`), and
compares the own checks with the rows of `signoff/pending` that have no colon
in their key: a row named after a check holds the whole check open, and a row
`CHECK/ITEM` one item that the check's log lists as missed. The ECO level adds the count of banned cells, and its own rows
carry the prefix `eco_`. A level fails on a check that failed without a row,
a check without a result, or a row whose check passes, and the target fails
if either level does. The stages save a database each and are redone only
when the content of their inputs changes.

| target | what it builds or checks |
|---|---|
| `make synth`, `floorplan`, `place` | netlist, floorplan with grid and pins, placed database |
| `make chains`, `cts`, `route`, `final` | scan chains, clock tree with repair, routed database, final database, DEF, netlist, SPEF and GDS |
| `make bench-lanes LANES=N TESTS="..."` | the named bench runs built at another lane count, failing unless each ends with BENCH PASS |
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
