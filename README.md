# tiler

The tiler is the primitive block and tile-list writer of one of the GPU's two
tiling units. It takes transformed vertices and primitives from the geometry
pipe, packs them into primitive blocks of up to 32 primitives and 64 vertices,
bins each block into 32 x 32-pixel tiles, and writes the blocks, the tile
lists and a header for each region into a circular parameter buffer through a
512-bit AXI4 write master. It is built flat on ASAP7 at 0.9375 ns (1066 MHz),
with 14 SRAM macros. The specification is in `doc/plan.rst` and
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Placed tiler, LANES = 2](runs/images/place_lanes2.png)

The picture is the detailed placement of run ci-61895f8 (254 um x 170 um
core): vertex buffers at the west edge, tile-state banks in the middle third,
combiner SRAMs in the east third, and the reserved M7 stripes shaded.

## Status

The RTL is complete at full size and the design has been taken through
placement. It is not signed off: the clock tree, scan stitching, routing,
GDS and the full `signoff` run have not been done yet.

Closed:

- specification, reference model and a top-level bench of 12 runs, all
  passing, with mutants and coverage above the bars
- constraints for the `func` and `shift` modes, and signoff's early run on the
  placed database
- flow through detailed placement at 0.9375 ns with scan flops, clock gates,
  5% OCV and 30 ps uncertainty, within 5% of the period at the slow corner
- `LANES` set to 2 from the measured counts (`runs/trial_size.rst`)

Open:

- The block is about twice the specification's estimate of 50,000 instances
  at every `LANES` setting (103,337 placed cells at `LANES` = 2).
- Two mutants survive. One holds the ring's configuration request for a
  single ring cycle, which the core still captures at the specified clock
  ratio. The other makes the binner count combiner SRAM 0 as used, which adds
  stall cycles and never loses an entry. No rule of the specification that
  the bench can check is broken by either.
- 14 scan inputs miss the slew limit at placement, until the chains are
  stitched. Placement timing is an estimate, without a clock tree or
  parasitics, and the worst path has under 1 ps of slack.
- Clock tree, hold, routing, antennas, DRC, LVS, power, IR drop and the
  rest of sign-off are not run, and no pin order file or other hand-off view
  is written yet.

Known weaknesses, found by probes and unit benches but not yet fixed:

- The top-level bench still passes with the combiner's `walk_ready` forced
  high. Only a unit bench, which is not in the repository, catches that.
- The combiner reads a full line out in 10 cycles per SRAM, against the 8
  that the plan's drain limit assumes. Its tile-line output comes through a
  4:1 mux rather than its own register.
- The scan port budgets (40% of the chain's period) are the project's own
  choice. The specification gives none.
- The phase of the reserved M7 stripes (12k + 4 um to 12k + 8 um from the die
  origin) must be agreed with the top level.
- The power grid's via cut pitches have not been run through the DRC deck.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.9375 ns | worst slack +0.8 ps at placement, slow corner | ci-61895f8 |
| cycles per primitive | at most 2.0 | 1.24 (3,814 / 3,072) | bench workload, commit 61895f8 |
| cycles per new vertex | at most 2.0 | 1.17 (3,814 / 3,271) | bench workload, commit 61895f8 |
| instances | about 50,000 | 103,550 placed | ci-61895f8 |
| utilization | 52% at start | 52.2% placed | ci-61895f8 |
| SLVT share | at most 35% | 0.1% | ci-61895f8 |
| signal layers | M1 to M7, a third of M7 reserved | met (floorplan check) | ci-61895f8 |
| lines and branches covered | 90% | 99.7%, 99.1% | signoff coverage, commit 61895f8 |
| mutants caught | 85%, 70% in control | 93%, 100% | signoff mutants, commit 9de3da8 |
| setup at SS, hold at SS and FF | met | not run after routing | |
| static IR drop | at most 3% per rail | not run | |

## Running

The project needs the installed `signoff` command (the project's sign-off),
Yosys, OpenROAD, Verilator, GNU make and Python 3. The test that CI runs is

    make test

It runs `signoff run signoff/tiler.toml --only lock,design,bench,mutants,goals`,
the flow through detailed placement with its own checks, and
`signoff run signoff/tiler.toml --early` on the placed database. It takes
about an hour (58 minutes in run ci-61895f8), 40 minutes of it in global
placement. `make place` builds the
placed database alone, in `build/flow`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `tiler` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | the bench, the reference model and the cases that it generates |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | synthesis, scan, floorplan, grid and placement scripts |
| `scripts/` | the flow's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run records and the layout picture |
