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

![Final tiler, run closure-10](runs/images/final_closure-10_floorplan.png)

The picture is the final database of run closure-10 (RTL and flow of commit
4b97d77) without its wires, drawn by `flow/final_image.tcl`, the script of `make final-image`
(`flow/final_image.tcl`, which also reduces it to 1,000 pixels and 256 colours
with ImageMagick): vertex buffers at the west edge, tile-state banks in the
middle third, combiner SRAMs in the east third, the reserved M7 stripes shaded,
and the narrow box of the block-line slice in the middle of the die. The routed
block is in `runs/images/final_closure-10.png`.

## Status

The block is not signed off, and release 1.0 has not been made. HEAD's RTL
mends two more defects that simulation showed in the RTL that closure-9 laid
out: chunks freed by fences were left out of the threshold check while grants
ran back to back, and a one-entry read-out waited for an empty line buffer,
which missed the rate with one-entry lines in two combiner SRAMs
(`runs/mends_fences.rst`). Run closure-10 is `make signoff SIGNOFF_FLAGS=--record`
of that RTL and flow (commit 4b97d77) from an empty build folder:

- Frozen build, synthesis to GDS, in 6,884 s (1 h 55 min), and the kit ECO
  on it (eco-c10) in 2,910 s (49 min), beside the frozen level's sign-off.
- Frozen level, run signoff-closure-10: SIGNOFF FAIL, on three checks. 25
  pass, among them bench, coverage, mutants, gatesim (24 of 24), drc, ir and
  power (156.6 mW). Setup +11.0 ps at SS. Slack: hold -2.2 ps at FF and -2.0
  ps at SS on two paths from scan inputs to the first registers of their
  chains. Rtl: seven differences in the first cycle of a random run on
  `axi_wstrb[32]` to `[38]`, whose strobe registers have no reset and are
  merged by synthesis, with every output and register proved equal. Clocks:
  only the port skew row of closure-9, under which nothing fails any more
  (port skew 36.2 ps, band 46.9 ps), now removed. The slack and rtl items
  now stand in their rows, and run closure-10-rows (`--only slack,rtl,clocks`
  with the rows in place) reads slack and rtl OPEN and clocks PASS.
- ECO level, run signoff-eco-c10: SIGNOFF FAIL, on three checks. 26 pass.
  Setup +7.4 ps at SS and hold +9.0 ps at FF: the kit ECO's repair mended the
  scan-input hold, and the `axi_wdata` outputs that eco-c9 missed pass, so
  slack failed only on their row, now removed. Electrical: 11 assembler pins
  over the 320 ps slew limit, up to 342.9 ps, which the updated kit's
  capacitance raised. Rtl: the frozen level's seven differences. Both now
  stand in their rows, and run eco-c10-rows (`--only slack,electrical,rtl`
  with the rows in place) reads rtl and electrical OPEN and slack PASS.
- Own checks at both levels: scan shift, reset simulation and banned cells
  pass; utilization at floorplan (57.3%) is open under its row; port-register
  skew misses the own 30 ps (+33.8 ps at SS, frozen; +35.2 ps at the ECO
  level) on the `axi_wdata[6]` and `[7]` data registers and the `axi_awaddr`
  registers, and stands in its rows.

Release 1.0 needs `make signoff` from a clean checkout of its commit within
5 h 30 min: the frozen build within 3 h 30 min and the kit ECO within 1 h.
The flow is changed at the causes of its length, stage by stage
(`runs/closure.rst`, closure-7 and closure-8). Stage times in seconds, 14
threads (the kit ECO 8), each beside other runs (closure-9 and closure-10
on a machine that was far less loaded):

| stage | closure-7 (1aef553) | closure-8 (02ea8e0) | closure-9 (8582b29) | closure-10 (4b97d77) |
|---|---|---|---|---|
| synthesis, floorplan | 207 + 44 | 212 + 33 | 97 + 23 | 119 + 27 |
| global placement | 3,110 | 1,100 | 694 | 726 |
| repair, detailed placement, chains | 515 + 132 + 58 | 306 + 92 + 76 | 195 + 42 + 21 | 132 + 52 + 28 |
| clock tree, its repair | 473 + 963 | 487 + 873 | 250 + 351 | 273 + 424 |
| global route and its repair | 3,065 | 1,700 | 1,063 | 858 |
| first detailed route | 4,496 | 5,073, beside a 6-thread route | 2,216, beside CI | 2,364, beside CI |
| extraction, repair, incremental route, extraction, Vt, final | 171 + 612 + 1,957 + 99 + 297 + 497 | 157 + 536, then stopped | 82 + 374 + 908 + 83 + 171 + 270 | 101 + 346 + 874 + 72 + 171 + 246 |
| frozen build | 16,700 (4 h 38 min) | | 6,871 (1 h 55 min) | 6,884 (1 h 55 min) |
| kit ECO | 8,103 (2 h 15 min) | | 2,882 (48 min), beside the frozen sign-off | 2,910 (49 min), beside the frozen sign-off |
| sign-off, frozen and ECO levels (6 cores each) | 6,682 and 5,493 | | 2,798 for the frozen level, then 2,907 and about 2,910 with `--record` (8 and 7 cores, side by side) | 2,690 and about 2,480, with `--record` |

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
the whole took about 3 h 40 min. Closure-10's `make signoff`, with
`--record` given from the start, ended in both verdicts in one pass, in
3 h 22 min from the restart, but both levels failed, so the run is not a release. The
budgets are not yet shown on a loaded machine.

Since RTL freeze (commit a194e93) the RTL changed six times, each for a
reason from a report or a failing test (`runs/closure.rst`, `runs/mends.rst`,
`runs/mends_fences.rst`): register slices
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
read data after the read, and the append rate over a dense screen window, and
the mends of two more (commit d0c7b1c): chunks freed by fences left out of the
threshold check while grants ran back to back, and a one-entry read-out that
waited for an empty line buffer, which missed the rate with one-entry lines in
two combiner SRAMs (bench window `twosram`).

The table holds the latest result of each check at each level, from run
closure-10 (RTL and flow of commit 4b97d77). Runs signoff-closure-10 and
signoff-eco-c10 are each level's `signoff run` with `--record`, and runs
closure-10-rows and eco-c10-rows the failing checks again with their rows.

| check | frozen (closure-10, run signoff-closure-10) | ECO (eco-c10, run signoff-eco-c10) |
|---|---|---|
| size, design, structure, equiv, placement, grid, lvs, macros, power, parasitics, corners, ir, drc, gatesim | pass | pass |
| lock, crossings, exceptions, constrained, sdc, routing, goals | pass | pass |
| frozen (outline, pins, pin order, logic against the frozen database) | not applicable | pass |
| bench, coverage, mutants | pass: 99.75% of lines, 99.19% of branches, 28 of 30 mutants, 20 of 20 in control | pass |
| slack | fail: hold -2.2 ps at FF on two scan inputs to the first registers of their chains, open under its rows (closure-10-rows); setup +11.0 ps at SS | setup +7.4 ps at SS, hold +9.0 ps at FF; failed only on the `axi_wdata` row of eco-c9, now removed |
| rtl | fail: 7 differences in cycle 0 on `axi_wstrb[32]` to `[38]`, every output and register proved equal; open under its row | fail: the same; open under its row |
| electrical | pass | fail: 11 assembler pins over the 320 ps slew limit (up to 342.9 ps); open under its rows |
| clocks | failed only on closure-9's port skew row, now removed; passes without it (closure-10-rows), port skew 36.2 ps against 46.9 ps | pass: port skew 37.4 ps |
| record | renewed (`runs/signoff.csv`) | renewed |
| scan shift, reset simulation | pass | pass |
| port-register skew (own, 30 ps) | open under its row: +33.8 ps at SS, +28.6 ps at FF | open under its row: +35.2 ps at SS |
| floorplan checks (own) | open: utilization at floorplan 57.3% | open: the same |
| banned cells (own) | not applicable | pass: 0 of 12,346 left |
| verdict | SIGNOFF FAIL (slack, rtl, stale clocks row); with the rows, slack and rtl OPEN and clocks PASS | SIGNOFF FAIL (rtl, electrical, stale slack row); with the rows, rtl and electrical OPEN and slack PASS |

Runs signoff-closure-9 and signoff-eco-c9 on closure-9 are in `runs/mends.rst`
and `runs/eco.rst`. Runs signoff-c7 and signoff-eco-c7 on closure-7, the RTL of commit c6b551d,
are in `runs/closure.rst` and `runs/eco.rst`.

Known misses and weaknesses:

- Rate margins are thin on HEAD's RTL: the mesh window of run `bigring`
  takes 5,968 cycles against 6,142 at LANES = 2 (1.943 a primitive), and
  window `spread` 1,970 against 1,972 at LANES = 2 and 4 (`runs/mends_fences.rst`).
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
- Hold misses by 2.2 ps at FF at the frozen level on two scan inputs to the
  first registers of their chains, which the flow's repair read at +10.2 ps;
  the kit ECO's repair mended them, and the ECO level reads +9.0 ps
  (closure-10). Flat timing at the top can read hold a few picoseconds worse
  than the block alone.
- Signoff's rtl check finds seven differences in the first cycle of a random
  run on `axi_wstrb[32]` to `[38]` at both levels of closure-10, whose strobe
  registers have no reset and are merged eight to a word by synthesis; the
  same check passed on closure-9's netlist, and the cause was not traced.
- The kit ECO leaves 11 assembler pins over the 320 ps slew limit (eco-c10),
  which the flow's own report lists; no stage repairs them after the route.
- The kit ECO's repair reads setup at +15.3 ps on its own estimate, the Vt
  stage after the route at -58.3 ps before its swaps, and signoff +7.4 ps
  (eco-c10; -22.1 ps on eco-c9). The differences were not traced.
- The own port-register skew check (30 ps) misses by 3.8 ps on closure-10 and
  5.2 ps on eco-c10, on the `axi_wdata[7]` data registers (1.7 ps on
  closure-9, on the `axi_awaddr` registers), for a reason not found in the
  clock stage.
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

| target | specification | frozen (closure-10) | ECO (eco-c10, on closure-10) |
|---|---|---|---|
| clock | 0.9375 ns | setup met at +11.0 ps at SS; hold missed by 2.2 ps at FF on two scan inputs (signoff-closure-10) | met: setup +7.4 ps at SS, hold +9.0 ps at FF (signoff-eco-c10) |
| cycles per primitive | at most 2.0 | 1.19 (3,669 / 3,072), bench workload; 1.943 on the mesh window and 2.081 on window `twosram` at LANES = 2 (run function-4b97d77, and signoff-closure-10 for the workload) | unchanged: equiv passes against the frozen synthesis |
| cycles per new vertex | at most 2.0 | 1.12 (3,669 / 3,271); 1.830 on the mesh window, 1.958 on `twosram` | unchanged: equiv passes against the frozen synthesis |
| instances | about 50,000 | 126,419 synthesised; 131,667 cells on the final database | 131,709 cells |
| outline | 260.874 um x 174.690 um die | met (45,572.1 um2) | met, as frozen |
| utilization | 52% at start | 57.3% at floorplan, 58.8% placed on the final database | 57.3%, 59.6% |
| SLVT share | at most 35% | 1.4% (1,868 cells) | 1.5% (2,030 cells) |
| signal layers | M1 to M7, a third of M7 reserved | met: 1,075 M7 shapes, none in the 22 reserved stripes | met: 1,776 M7 shapes, none in the stripes |
| port registers | within 30 ps of the mean arrival | +33.8 ps at SS, +28.6 ps at FF (own check, functional ports); 36.2 ps with the chain heads and tails against signoff's band of 46.9 ps | +35.2 ps (own check); 37.4 ps (signoff) |
| lines and branches covered | 90% | 99.75%, 99.19% | the same RTL |
| mutants caught | 85%, 70% in control | 93%, 100% | the same RTL |
| static IR drop | at most 3% per rail | 1.17% (VDD), 0.95% (VSS) | 1.17% (VDD), 0.95% (VSS) |
| power at the workload | no limit; reported | 156.6 mW (signoff) | 157.8 mW (signoff) |
| banned cells after the kit update | none | not applicable | 0 of 12,346 |

The figures are from runs signoff-closure-10 and signoff-eco-c10 and the own
checks beside them. The hand-off views of closure-10 and eco-c10 are not
built (`make handoff`, `make handoff-eco`); those of closure-9's frozen
database were built in 1,754 s, with 108.3 mW at TT before the macros' 46.0
mW allowance (`runs/mends.rst`).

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
