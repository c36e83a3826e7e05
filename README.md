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

![Final tiler, run closure-7](runs/images/final_closure-7_floorplan.png)

The picture is the final database of run closure-7 (RTL of commit c6b551d,
flow of commit 1aef553) without its wires, drawn by `make final-image`
(`flow/final_image.tcl`, which also reduces it to 1,000 pixels and 256 colours
with ImageMagick): vertex buffers at the west edge, tile-state banks in the
middle third, combiner SRAMs in the east third, the reserved M7 stripes shaded,
and the narrow box of the block-line slice in the middle of the die. The routed
block is in `runs/images/final_closure-7.png`.

## Status

The block is not signed off, and release 1.0 has not been made. The latest
whole runs of both levels are `make signoff` of commit 1aef553 in closure-7's
build folder, not from a clean checkout (`runs/closure.rst`, closure-8;
`runs/eco.rst`, eco-c7):

- Frozen level, run signoff-c7: SIGNOFF OPEN, the first whole run to show it.
  24 checks pass, and nothing fails outside the rows of bench window
  `spread` (bench, coverage, mutants, gatesim). Setup +12.1 ps at SS, hold
  +3.6 ps at FF, 152.9 mW. Two own checks miss: utilization at floorplan
  (open under its row) and port-register skew, +36.7 ps at SS against the
  own 30 ps (signoff's band of 46.9 ps passed at 43.3 ps).
- ECO level, run signoff-eco-c7, on the kit ECO eco-c7: SIGNOFF FAIL. Hold
  misses by 4.6 ps at FF on one endpoint, from `scan_in[5]` into its chain's
  first register (+15.8 ps at SS on the frozen database). Slew is open under
  its row (2 pins at 321.3 ps). Clocks failed only because nothing failed
  under its two rows any more, and those rows are removed. The own port skew
  check missed as at the frozen level.

Closure-7's grid has the supply stacks on the track grid with the SRAM vias
that break M4.W.3; signoff's drc ran on 98 of the die's 486 windows and met
none of them. HEAD (commit ddc08c8 on) draws those vias with one cut.

Release 1.0 needs `make signoff` from a clean checkout of its commit within
5 h 30 min: the frozen build within 3 h 30 min and the kit ECO within 1 h.
The flow is changed at the causes of its length, stage by stage
(`runs/closure.rst`, closure-7 and closure-8). Stage times in seconds, 14
threads (the kit ECO 8), each beside other runs:

| stage | closure-7 (1aef553) | closure-8 (02ea8e0) |
|---|---|---|
| synthesis, floorplan | 207 + 44 | 212 + 33 |
| global placement | 3,110 | 1,100 |
| repair, detailed placement, chains | 515 + 132 + 58 | 306 + 92 + 76 |
| clock tree, its repair | 473 + 963 | 487 + 873 |
| global route and its repair | 3,065 | 1,700 |
| first detailed route | 4,496 | 5,073, beside a 6-thread route |
| extraction, repair, incremental route, extraction, Vt, final | 171 + 612 + 1,957 + 99 + 297 + 497 | 157 + 536, then stopped |
| frozen build | 16,700 (4 h 38 min) | |
| kit ECO | 8,103 (2 h 15 min) | |
| sign-off, frozen and ECO levels (6 cores each) | 6,682 and 5,493 | |

Closure-8's changes: the synthesis buffer trees are removed before global
placement, whose first timing-driven pass spent 26 minutes of one thread
taking them apart; the clock stage orders the scan chains by clock leaf once
the tree is built and gives each SRAM a clock buffer of its own; the clock
repair keeps 15 ps of hold, so the global route's repair finds 334 hold
endpoints instead of 1,041; the supply stacks sit on the track grid again.
The kit ECO's length is its route: its swaps touch 24,015 nets over the
whole die. Keeping the wires of twins that widen in place halves those
nets (12,229); that route ran to no marker in 6,658 s on 6 threads beside
closure-8's first route (6 h 38 min of CPU against eco-c7's 7 h 43 min), so it
does not yet bring the ECO near its hour, and the change is not in the flow.
Closure-8's first route read setup +0.2 ps and hold +3.6 ps on extraction
(closure-7 -17.3 and -4.9 ps), and the repair after it changed 102 nets
(closure-7 1,144).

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

The table holds the latest result of each check at each level, for the RTL
of commit c6b551d that closure-7 laid out. On HEAD's RTL, run function-b69635b
(`signoff run signoff/tiler.toml --only lock,design,bench,coverage,mutants`)
passes every check that it runs: all twelve bench runs, window `spread`
included, 99.75% of lines and 99.19% of branches, 28 of 30 mutants and 20 of
20 in control. Gate-level simulation and the layout checks wait for the
layout of that RTL.

| check | frozen (closure-7, run signoff-c7) | ECO (eco-c7, run signoff-eco-c7) |
|---|---|---|
| size, design, structure, equiv, placement, grid, lvs, macros, power, parasitics, corners, rtl | pass | pass |
| lock | not applicable: the run's worktree has no lock beside it (passed in run signoff-closure-5m) | the same |
| frozen (outline, pins, pin order, logic against the frozen database) | not applicable | pass |
| crossings, exceptions, constrained, sdc, routing, goals | pass | pass |
| slack | pass: setup +12.1 ps at SS, hold +3.6 ps at FF | fail: hold -4.6 ps at FF on one endpoint (`scan_in[5]` to its chain's first register); setup +5.5 ps at SS |
| drc | pass on 98 of the die's 486 windows; 88,983 markers in 14 rules that stock blocks break too, not judged | pass on the same windows |
| ir | pass: 1.08% (VDD), 0.86% (VSS) | pass: 1.08% (VDD), 0.86% (VSS) |
| electrical | pass: worst slew 302.7 ps at SS | open under the rows of items slew/func/SS and slew/shift/SS: 2 pins at 321.3 ps at SS, the append lanes' clock gate SE pins |
| clocks | pass: clock slew worst 27.1 ps, port-register skew 43.3 ps (band 46.9 ps) | pass in every item (clock slew 29.0 ps, port skew 44.3 ps); failed on two rows with nothing under them, now removed |
| bench | open: every run but `binning`, which misses window `spread` | open, the same |
| coverage, mutants | open: cannot run while `binning` fails; 99.75% of lines, 99.18% of branches, 29 of 30 mutants (19 of 20 in control) on a copy without window `spread` (run function-c473033-nospread) | open, the same |
| gatesim | open: 22 of 24, `binning` fails on both netlists | open, the same |
| scan shift, reset simulation | pass | pass |
| port-register skew (own, 30 ps) | fail: +36.7 ps at SS, +33.9 ps at FF, stream input registers | fail, as at the frozen level |
| floorplan checks (own) | open: utilization at floorplan 56.2% | open: the same |
| banned cells (own) | not applicable | pass: 0 of 13,972 left |
| verdict | SIGNOFF OPEN; own checks fail on port skew | SIGNOFF FAIL (slack; clocks on the stale rows) |

Runs signoff-c7 and signoff-eco-c7 are one `make signoff` of commit 1aef553
in closure-7's build folder, from its Vt stage on; HEAD's flow rebuilds
neither database.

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
- The kit ECO's swaps to BUFx4 touch 24,015 nets over the whole die, so its
  route takes as long as a full route (5,766 s of its 8,103 s, eco-c7).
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
- Hold is thin at the frozen level (+3.6 ps at FF, `axi_awready` into the
  AXI master) and misses at the ECO level (-4.6 ps at FF from `scan_in[5]`,
  +15.8 ps at SS on the frozen database; the ECO swaps every BUFx2 hold
  buffer for a BUFx4, and the cause was not traced further). Flat timing at
  the top can read hold a few picoseconds worse than the block alone.
- The own port-register skew check (30 ps) misses on closure-7 by 6.7 ps: its
  clock stage aimed the port leaves at a mean 10 ps later than a fresh
  session reads on the same database, for a reason not found.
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

| target | specification | frozen (closure-5m) | ECO (eco-c5r, on closure-5r) |
|---|---|---|---|
| clock | 0.9375 ns | met: setup +10.1 ps at SS, hold +1.2 ps at FF (signoff-closure-5m) | met: setup +8.9 ps at SS, hold +1.8 ps at SS and +5.1 ps at FF (signoff-eco-c5r) |
| cycles per primitive | at most 2.0 | 1.22 (3,758 / 3,072), bench workload, run function-b079ae6; on HEAD's RTL 1.19 (3,669 / 3,072), and 1.946 on the mesh window, run function-b69635b | unchanged: equiv passes against the frozen synthesis |
| cycles per new vertex | at most 2.0 | 1.15 (3,758 / 3,271), same run; on HEAD's RTL 1.12 (3,669 / 3,271), and 1.832 on the mesh window | unchanged: equiv passes against the frozen synthesis |
| instances | about 50,000 | 122,186 synthesised; 129,012 cells on the final database | 129,036 cells |
| outline | 260.874 um x 174.690 um die | met (45,572.1 um2) | met, as frozen |
| utilization | 52% at start | 56.2% at floorplan, 58.1% placed on the final database | 56.2%, 58.9% |
| SLVT share | at most 35% | 1.5% (1,962 cells) | 1.7% (2,235 cells) |
| signal layers | M1 to M7, a third of M7 reserved | met: 1,550 M7 shapes, none in the 22 reserved stripes | met: 2,696 M7 shapes, none in the stripes |
| port registers | within 30 ps of the mean arrival | +17.2 ps at SS, +14.9 ps at FF (own check, functional ports); 26.3 ps with the chain heads and tails (signoff) | +18.5 ps, +14.6 ps (own check) |
| lines and branches covered | 90% | 99.75%, 99.18% (copy without window `spread`, run function-c473033-nospread); on HEAD's RTL 99.75%, 99.19% (run function-b69635b) | the same RTL |
| mutants caught | 85%, 70% in control | 97%, 95% (same copy); on HEAD's RTL 93%, 100% (same run) | the same RTL |
| static IR drop | at most 3% per rail | 1.08% (VDD), 0.86% (VSS) | 1.08% (VDD), 0.86% (VSS) |
| power at the workload | no limit; reported | 152.8 mW (signoff) | 153.7 mW (signoff); 107.3 mW at TT in the hand-off table, before the macros' 46.0 mW allowance |
| banned cells after the kit update | none | not applicable | 0 of 12,757 |

The frozen figures are from run signoff-closure-5m and the own checks beside
it. `make handoff` built every view of closure-5m with its checks passing;
its power table gives 106.4 mW at TT before the macros' 46.0 mW allowance,
the same as closure-5r's to the digit, which was not traced
(`runs/closure.rst`).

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
