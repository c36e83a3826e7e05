# tiler

The tiler is the primitive block and tile-list writer of one of the GPU's two
tiling units. It takes transformed vertices and primitives from the geometry
pipe, packs them into primitive blocks of up to 32 primitives and 64 vertices,
bins each block into 32 x 32-pixel tiles, and writes the blocks, the tile
lists and a header for each region into a circular parameter buffer through a
512-bit AXI4 write master. It is built flat on ASAP7 at 0.9375 ns (1066 MHz),
with 14 SRAM macros. The specification is in `doc/plan.rst` and
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Routed tiler, run signoff-4cfdbb6](runs/images/final_signoff-4cfdbb6.png)

The picture is the routed block of run signoff-4cfdbb6 (254 um x 170 um
core), supplies and filler left out: vertex buffers at the west edge,
tile-state banks in the middle third, combiner SRAMs in the east third, and
the reserved M7 stripes shaded.

## Status

RTL freeze is declared at commit a194e93. From there on an RTL change needs a
reason from a report, a review or a failing test.

The first pass to GDS (run signoff-4cfdbb6, `runs/first_pass.rst`) used the RTL
of commit 61895f8. Commit a194e93 changed the binner and the combiner after
the second review of the plan (design review R17 and R18), so the frozen RTL
has not been laid out yet: the next pass takes it to GDS.

`make signoff` ran in a clean checkout of commit 4cfdbb6 (run
signoff-4cfdbb6, `runs/first_pass.rst`), from synthesis to GDS and through
every check in both modes at the slow and fast corners, in 79 minutes for
the signoff run. Its verdict was SIGNOFF FAIL, with 22 checks passed and 6
failed. It is not signed off.
The rows of `signoff/pending` hold each miss with its figure.

| check | result in run signoff-4cfdbb6 |
|---|---|
| lock, design, size, bench, coverage, mutants | pass |
| equiv, rtl | pass (11 of 60,042 compare points rest on 20,000 random cycles) |
| placement, grid, parasitics, corners, lvs, power | pass (LVS traces metal to the cells' pins; ASAP7 has no device deck) |
| antenna, rebuilt, frozen | not applicable |
| structure | fail: `axi_awaddr[5:0]`, always 0 for 64-byte lines, were missing from the list of constant outputs (listed since) |
| crossings | fail: the shift-mode entry for the reset ports names `rst_ring_n`, which the functional reset entry has already taken |
| gatesim | fail: the 36 runs from random starts pass on both netlists; the 12 from all ones stop in the bench's ring monitor at 4.1 ns, before the ring reset has acted (the bench waits for the resets since commit a194e93) |
| drc | fail: 395 markers of M7.W.2, the M7 landings of the M6-to-M9 via stacks under the 1.6 um M9 straps |
| electrical | fail: 94 pins over the 320 ps slew limit at SS after routing (worst 343.5 ps, in the combiner) |
| slack | fail: setup at SS -27.5 ps, 110 endpoints, TNS -0.80 ns; hold met at every corner (worst +0.7 ps) |
| clocks, sdc, constrained, exceptions | pass (clock-pin slew at TT at most 60 ps, port registers within signoff's bar) |
| macros, ir, routing, goals | pass (no router marker, no open or short) |
| record | figures written to `runs/signoff.csv` by `--record`, not compared |

The project's own checks on the final database: the shift through all 17
chains and the four-state reset simulation pass, and `check_floorplan` passes
(53.7% utilization with 109,339 cells, no signal wire in the M7 reserve,
SLVT share 0.8%). Port registers lie up to 36.5 ps from the mean clock arrival at the slow corner
(`axi_awaddr` registers), against the plan's 30 ps; 18.4 ps at the fast
corner.

Known misses and weaknesses, from the bench, probes and unit benches, not yet fixed:

- Blocks whose entries fall in only two of the four combiner SRAMs, about one
  entry a line, run at 2.95 cycles a primitive against the required 2.0
  (window `spread` of bench run `binning`: 2,739 cycles against 1,972 allowed
  over 29 blocks of 32 two-tile groups). The same 32 groups spread over all
  four SRAMs meet the rate (1,969 cycles). The plan's drain figure assumes
  lines that fill, and the design has no fix for this pattern yet. While
  that run fails, signoff cannot measure coverage or mutants; both were last
  measured at commit a194e93, before the window was added.
- Three mutants survive. One holds the ring's configuration request for a
  single ring cycle, which the core still captures at the specified clock
  ratio. One makes the binner count combiner SRAM 0 as used, which adds stall
  cycles and never loses an entry. The third makes the binner treat a row
  below the region as inside it; only the first block after a region change
  can reach such a row, and the specification gives no bound for that.
- The top-level bench still passes with the combiner's `walk_ready` forced
  high, and it does not measure the combiner's own throughput. Only unit
  benches, which are not in the repository, catch those.
- The project's model of the register file keeps its read data over an idle
  read cycle, where the kit's model drives X.
- The scan port budgets (40% of the chain's period) are the project's own
  choice. The specification gives none.
- The phase of the reserved M7 stripes (12k + 4 um to 12k + 8 um from the die
  origin) must be agreed with the top level.
- The block is about twice the specification's estimate of 50,000 instances
  (103,630 cells from synthesis, about 110,000 after the tree and repair).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.9375 ns | setup -27.5 ps at SS (110 endpoints), hold met at SS and FF | signoff-4cfdbb6 |
| cycles per primitive | at most 2.0 | 1.25 (3,844 / 3,072) | bench workload, commit a194e93 |
| cycles per new vertex | at most 2.0 | 1.18 (3,844 / 3,271) | bench workload, commit a194e93 |
| instances | about 50,000 | 103,630 synthesised, 109,339 routed | signoff-4cfdbb6 |
| utilization | 52% at start | 52.2% at floorplan, 53.7% routed | signoff-4cfdbb6 |
| SLVT share | at most 35% | 0.8% | signoff-4cfdbb6 |
| signal layers | M1 to M7, a third of M7 reserved | met, no signal wire in the reserve | signoff-4cfdbb6 |
| clock-pin slew | at most 60 ps, typical corner | met (signoff clocks check) | signoff-4cfdbb6 |
| port registers | within 30 ps of the mean arrival | 36.5 ps at SS, 18.4 ps at FF | signoff-4cfdbb6 |
| lines and branches covered | 90% | 99.7%, 99.1% | signoff coverage, commit a194e93 |
| mutants caught | 85%, 70% in control | 93%, 95% | signoff mutants, commit a194e93 |
| static IR drop | at most 3% per rail | 0.90% (VDD), 0.89% (VSS), at 144 mW | signoff-4cfdbb6 |

## Running

The project needs the installed `signoff` command (the project's sign-off),
Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog, GNU make and Python 3.
The test that CI runs is

    make test

It runs `signoff run signoff/tiler.toml --only lock,design,bench,coverage,mutants,goals`,
the flow through detailed placement with its own checks and their planted
faults, and `signoff run signoff/tiler.toml --early` on the placed database.
It takes about an hour (58 minutes in run ci-61895f8), 40 minutes of it in
global placement.

`make signoff` rebuilds the level from a clean checkout to GDS in
`build/flow` and runs the project's own checks beside
`signoff run signoff/tiler.toml`. It then compares the own checks with the
rows of `signoff/pending` that have no colon in their key, and fails on a
check that failed without a row, a check without a result, or a row whose
check passes. The stages save a database each and are redone only when the
content of their inputs changes.

| target | what it builds or checks |
|---|---|
| `make synth`, `floorplan`, `place` | netlist, floorplan with grid and pins, placed database |
| `make chains`, `cts`, `route`, `final` | scan chains, clock tree with repair, routed database, final database, DEF, netlist, SPEF and GDS |
| `make scan-shift` | a shift through all 17 chains of the final netlist in Icarus |
| `make reset-x` | a four-state simulation in which no control output is unknown after both resets |
| `make check-floorplan` | macros, pins, utilization, M7 reserve, SLVT share and scan flops of a database |
| `make port-skew` | port registers within 30 ps of their clock's mean arrival, with the final parasitics |
| `make signoff` | all of the above and the signoff run |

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
| `runs/` | run records, the sign-off figures and the layout pictures |
