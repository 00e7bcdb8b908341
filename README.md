# RQU Requantization Unit

The RQU drains 64x64 FP32 accumulator tiles from a matrix engine's
accumulator banks at one 64-element row per cycle and writes each row back
as two MX blocks of 32 channels with a shared E8M0 scale, in MXFP8 E4M3,
MXFP8 E5M2, MXINT8 or MXFP4. It is built in ASAP7 with OpenROAD-flow-scripts
for a 0.943 ns core clock at SS, as eight hardened `rqu_tile` partitions
(eight channels each) beside the `rqu_top` spine. The specification is in
`doc/specification.rst`, the ports and protocols in `doc/interface.rst`, the
constraints in `doc/constraints.rst`, the grid in `doc/power_grid.rst`, the
integration notes in `doc/integration.rst` and the review findings in
`doc/design_review.rst`.

![Routed top level of release 1.1, run R6: the drain port and stage 1 at the south end (green), its distribution to the tiles (yellow), row pipe, block combiners and row packer, supply nets left out](runs/pictures/rqu_top_routed_r6.png)

## Status

Release 1.0 is **signed off**: `signoff run` gives **SIGNOFF PASS** for
`rqu_tile` and for `rqu_top` in `func` and `shift`, with `--record` and
with `--release`, and every one of the project's own checks passes, all on
release run R2 at commit c6dbcd8 (`runs/release_r2.rst`). Its tile timing
views carry no wire delay or load (below), so its hand-off must not be
used for chip timing.

Release 1.1, the same RTL and tile in a top on a narrower spine (die at
most 65,000 um2, 64,995 um2 reached), is **signed off** on release run R6:
one `make signoff RUN=R6` at commit bf1cb71 from an empty build folder
(13:05 to 18:52:29 UTC on 2026-12-24) exited 0 with SIGNOFF PASS for
`rqu_tile` (27 passed) and `rqu_top` (29 passed) with `--record`, every own
check passing and a hand-off of 33 files with its stand-alone SDC files;
`signoff run --release` then passed on both levels from the same build
(tile 28 passed, top 30 passed; `runs/release_r6.rst`). Every figure of the
release 1.1 column below is R6's, read from that build. Commits after
bf1cb71 change the records, the documents and the census script
`scripts/drain_input_cells.tcl` only. `signoff/pending` is empty.

Release 1.2 writes every element whose code is 0 with sign 0 (0x00 in
MXFP8, 0x0 in MXFP4), made as a functional ECO on release 1.1 (below). It is
**not released yet**: its release run, one `make signoff` from an empty
build folder, has not been made. Its flow passed once on trial run X1, on a
copy of R6's build: the tile ECO and both ECO configurations' sign-off gave
SIGNOFF PASS for `rqu_tile_eco1` (27 passed) and `rqu_top_eco1` (29 passed)
with `--record` and then with `--release` (28 and 30 passed), with every
own check passing (`runs/eco1_x1.rst`).

The tile's timing views of release 1.0 and of runs up to R3 were written
without the extraction: `extract_parasitics` does not pass its result to
the timer, and the view script did not read it back. Since commit 13c0822
the views read it back, and `make view-check` holds each of their 1,236
arcs a corner to the tile's own nominal timing within 0.5 ps (0.00 ps on
R5 and R6). The views leave out the derates, which the top applies to their
delay arcs but not to their constraints: at most 10.5 ps of hold at FF and
23.4 ps of setup at SS on R5's and R6's tile (constraints document, section 6.1).

## Targets and measured figures

The figures of release 1.0 come from its release run R2 (commit c6dbcd8),
those of release 1.1 from its release run R6 (commit bf1cb71), each from
its own build alone.

| Target | Limit | Release 1.0 (R2) | Release 1.1 (R6) | Source |
|---|---|---|---|---|
| Row rate | 64 cycles a tile | 64 | 64 | bench `test=workload` |
| Latency | at most 13 cycles | 10 | 10 | every bench run |
| Coverage | 90% lines and branches | tile 100/100%, top 100/99.0% | tile 100/100%, top 100/99.0% | `signoff` coverage |
| Mutants | 85% all, 70% control | tile 29 of 30 at release, top 30 of 30 | tile 29 of 30 at release, top 30 of 30 | `signoff` mutants |
| Tile setup / hold | 0 or better | +13.0 ps SS / +4.1 ps FF | +13.0 ps SS / +4.1 ps FF | tile sign-off |
| Tile views | each arc at the tile's nominal timing within 0.5 ps | no wires | 0.00 ps at SS, FF, TT on 1,236 arcs; derates left out: 10.5 ps hold (FF), 23.4 ps setup (SS) | `make view-check` |
| Top setup / hold | 0 or better | +59.8 ps SS / +1.0 ps FF | +28.7 ps SS / +3.8 ps FF (`shift`) | top sign-off |
| Top slew / capacitance | 0.32 ns / Liberty limit | 0.315 ns / 15.2 fF | 0.3152 ns / 15.7 fF of 23.04 | top sign-off `electrical` |
| Port register skew, clk at SS | at most 47.2 ps | 29.3 ps | 35.2 ps | top sign-off `clocks` |
| Clock slew | at most 60 ps | 55.7 ps (TT) | 33.3 ps (TT) | top sign-off `clocks` |
| Stage 1 from its pin | at most 30 um | 22.5 um after global placement | 26.2 um after global placement, 26.8 um placed | `make top-check` |
| Tile outline | at most 4,778 um2 | 4,777.6 um2, 61.53% | 4,777.6 um2, 61.53% | tile sign-off |
| Top outline | at most 82,350 um2; own goal 65,000 um2 | 82,348 um2 (281.88 x 292.14 um) | 64,995 um2 (222.48 x 292.14 um) | top sign-off `goals` |
| Instances | about 197,000 planned | 173,820 without taps and fill | 173,090 (top 14,594, tile 19,812) | `scripts/slvt_share.tcl` |
| SLVT share | at most 32% | 0.44% of the unit | 0.43% (tile 0.37%, top 1.08%) | `scripts/slvt_share.tcl` |
| IR drop, sum of levels | 2.4% at 1.0x, 3% at 1.25x | VDD 1.338% / 1.673%, VSS 1.329% / 1.661% | VDD 1.101% / 1.376%, VSS 1.750% / 2.187% | `scripts/ir_sum.py` |
| Top IR drop (share 2.0%) | | VDD 1.206%, VSS 1.182% | VDD 0.969%, VSS 1.603% at the stage-1 band | top sign-off `ir` |
| Bumps | 45 um checkerboard | 6 x 6, 18 per net | 5 x 6, 15 per net | `flow/rqu_top/bump_sources.tcl` |
| Power over the workload | reported | tile 13.83 mW, unit 135.16 mW | tile 13.83 mW, unit 134.27 mW | `signoff` power |
| Scan chains | shift through every chain | all 40 pass | all 40 pass | `scripts/scan_shift.py` |
| Flat timing | positive | func, shift, capture pass | func (27), shift (43), capture (51) pass, 0 failed | `flow/rqu_top/flat_timing.tcl` |
| Flat hold, stage 1 to tile | positive | +49.6 ps at FF | +34.9 ps at FF | `flow/rqu_top/flat_timing.tcl` |
| Cells on the drain inputs | reported | about 4,400 | 4,118 after the ECO (4,101 port and hold cells after the tree) | `scripts/drain_input_cells.tcl` |
| Routing and DRC | no violation | 0 at both levels | 0 at both levels | `signoff` routing and drc |
| `make signoff` time | inside one session | 2 h 29 min | 5 h 47 min (R6; build 4 h 39 min) | `scripts/stage_times.py` |

The SIG_W sizing and the first routed tile are recorded in
`runs/rqu_tile_synthesis.rst` and `runs/rqu_tile_trial.rst`, runs T1 and T2
of the top in `runs/rqu_top_routed.rst`, run T3 in `runs/rqu_top_t3.rst`,
the causes of the T3 misses and their trial in `runs/rqu_top_t4.rst`, the
trial build R0 and run R1 in `runs/release_r1.rst`, the release run R2 in
`runs/release_r2.rst`, the outline trials N1 and N2 of the narrower spine in
`runs/rqu_top_n1.rst`, the release run R3 with its fixes in
`runs/release_r3.rst`, the view fault, release run R5 and its rerun R5b
in `runs/release_r5.rst`, and the release run R6 of release 1.1 in
`runs/release_r6.rst`.

## Release 1.0

Release 1.0 is the layout of run R2, built by one `make signoff` at commit
c6dbcd8, with `signoff run --release` passing on both levels from the same
build. It is rebuilt from a clean checkout of that commit, with `build/` an
empty folder, by

```
git checkout c6dbcd8
make signoff RUN=R2
```

`make handoff` of that commit collected the tile's GDS, abstract, Liberty
at SS, FF and TT, netlist, SPEF and the project's SDC files, the top's GDS,
netlist, SPEF and SDC files, the grid scripts and a manifest of checksums
naming run R2 into `build/handoff`. Its SDC files source the sign-off
tool's helper, which chip integration does not have; the hand-off of later
commits writes stand-alone SDC files instead (below). The grid note
`doc/power_grid.rst` gives release 1.0's figures.

## Release 1.1

Release 1.1 keeps the RTL and the tile of release 1.0 and narrows the top's
spine from 141.48 to 82.08 um, so the die goes from 82,348 to 64,995 um2.
The outline script sizes the spine as the wider of the south pin span (every
second free track of M3, M5 and M7) and the stage-1 band, and prints both
(specification, section 10.5). The bumps become 5 x 6, 15 per net. The
project's own goal on the die, 65,000 um2, is in `signoff/rqu_top.toml`.
The hand-off now holds one stand-alone SDC file for each level, mode and
corner (`make handoff-sdc`, integration notes, section 7.1), and the top's
ECO stage repeats its round on sign-off's extraction of the round before
until hold is at the flow's 5 ps margin with no slew or capacitance miss.
The tile's timing views read the tile's extraction back before they are
written, and `make view-check` compares them arc by arc with the tile's
own timing. The top's first ECO round moves any clock gate of the drain
port whose registers lie more than 30 ps after the drain port's mean
arrival at SS one buffer up the tree. The testbench is locked for this
release and is unchanged.

Release 1.1 is the layout of run R6, built by one `make signoff` at commit
bf1cb71 at 8 threads a level, with `signoff run --release` passing on both
levels from the same build. It is rebuilt from a clean checkout of that
commit, with `build/` an empty folder, by

```
git checkout bf1cb71
make signoff RUN=R6
```

which collects its hand-off into `build/handoff`, with the manifest naming
run R6. Where R6's inputs were those of the runs before it, it gave their
results: the tile's sign-off figures equal R5's (`runs/signoff.csv` was
unchanged by its `--record`), and the top's ECO printed R5b's figures.

The review rows of the narrower spine (design review, section 3) are
covered by R6 as follows.

| Row | Finding | Covered by (R6) | Status |
|---|---|---|---|
| D1 | On a spine sized by the pins alone, stage 1's top registers lie 31.4 to 31.9 um from their pins | `make top-check`: farthest register 26.16 um after global placement, 26.84 um placed, 0 over 30 um | closed |
| D2 | With 15 bumps a net, the VSS drop at the band is estimated at 1.8 to 1.9% of the top's 2.0% | top sign-off `ir`: VSS 1.603% at the band, VDD 0.969%; IR sum VSS 1.750% / 2.187%; no reinforcement | closed |
| D3 | About 2,180 wires cross just above the band | global route: no overflow, 2,068 guides across the cut, 52% of 3,953 usable tracks (`runs/pictures/rqu_top_congestion_r6.png`) | closed |

## Release 1.2

Release 1.2 writes every element whose magnitude code C is 0 with sign 0 in
E4M3, E5M2 and FP4, because the consumer of the write port finds zero
elements by comparing each element with 0 (specification, section 5.8;
interface, section 5). INT8, the shared scale, NaN blocks, rate, latency,
ports and the register map are unchanged. It is a functional ECO on release
1.1 (specification, section 12). The RTL, testbench, constraints, flow
scripts and sign-off configurations of release 1.1 stay as they are, so
`make` rebuilds R6's databases, and `rtl/` is locked beside `tb/`.
`eco/eco1/` holds the patch (the encoder term, the model's rule with its unit
tests and the vector generator's new rows), the script that applies it to a
copy of the tree under `build/eco1/tree`, the tile's ECO stage and its build
rules. On the routed release 1.1 tile, the sixteen sign registers' D inputs
are gated by 33 new cells with every start cell locked, and only the changed
nets are routed again. The top's database is release 1.1's, and only its GDS
is merged again with the patched tile. Both levels are signed off from the
patched tree's root with `signoff/rqu_tile_eco1.toml` and
`signoff/rqu_top_eco1.toml`, which include the same locked limits.

Its flow passed on trial run X1 at commit 15a7083, on a copy of R6's build
folder, so its start databases are R6's own files (`runs/eco1_x1.rst`). The
following table gives X1's figures beside release 1.1's.

| Figure | Release 1.1 (R6) | Release 1.2 trial (X1) |
|---|---|---|
| Tile setup / hold | +13.0 ps SS / +4.1 ps FF | +12.5 ps SS / +4.0 ps FF |
| Sixteen sign registers, worst setup at SS | 407.1 ps | 307.4 ps |
| Tile cells added / removed / resized / moved | | 33 / 0 / 0 / 0 |
| Tile nets rerouted (goal 399, 2%) | | 195 of 19,951 |
| Filler and decap cells given way | | 51 of 19,999 |
| Tile cells, cell area | 19,812, 2,737.2 um2 | 19,845, 2,740.4 um2 |
| Tile power over the workload | 13.83 mW | 13.85 mW |
| Tile mutants, coverage | 30 of 30 (29 at release), 100/100% | 30 of 30 (29 at release), 100/100% |
| Top setup / hold | +28.7 ps SS / +3.8 ps FF (`shift`) | +28.7 ps SS / +3.8 ps FF (`shift`) |
| Top power over the workload | 134.27 mW | 134.41 mW |
| Top IR drop | VDD 0.969%, VSS 1.603% | VDD 0.969%, VSS 1.603% |
| IR sum at 1.0x / 1.25x | VDD 1.101% / 1.376%, VSS 1.750% / 2.187% | VDD 1.101% / 1.376%, VSS 1.750% / 2.188% |
| Views check | 0.00 ps on 1,236 arcs a corner | 0.00 ps on 1,236 arcs a corner |
| SLVT share | 0.43% (tile 0.37%) | 0.43% (tile 0.37%) |
| Flat timing | func 27, shift 43, capture 51 items, 0 failed; stage 1 to tile hold +34.9 ps | func 27, shift 43, capture 51 items, 0 failed; stage 1 to tile hold +35.0 ps |
| ECO stage time | | patch 61.6 min (detailed route 54.9 min on 4 threads), repair rounds, GDS and views 7.5 min |

Release 1.1 is rebuilt by `git checkout bf1cb71` and `make signoff RUN=R6`,
and release 1.0 by `git checkout c6dbcd8` and `make signoff RUN=R2`, each
from a clean checkout with `build/` an empty folder. On later commits
`make signoff` builds release 1.1's databases, applies ECO 1 and signs off
the ECO configurations; `make signoff-base` then signs off release 1.1's top,
runs the own checks and collects release 1.1's hand-off from the same build.

The review rows of ECO 1 (design review, section 4) are covered as follows.

| Row | Finding | Covered by | Status |
|---|---|---|---|
| E1 | Started from the project root, the ECO bench reads release 1.1's vectors | CI `bench_tile_eco1` and `bench_top_eco1` from the patched tree; the tree's bench fails on the release 1.1 encoder (`runs/eco1_vectors.rst`) | closed |
| E2 | The top's frozen start would equal its final database | X1: `frozen` of `rqu_top_eco1` from the release 1.1 netlist, ports, netlist and clock tree with 0 changes | closed |
| E3 | The top's GDS would still hold the release 1.1 tile | X1: the top's GDS merged with the patched tile; `drc`, `lvs` and `levels` of `rqu_top_eco1` pass | closed |
| E4 | The patched model fails its own unit tests | CI `eco1_tree`: the patched model's 49 tests in the tree | closed |
| E5 | Copying the resynthesised cones would duplicate each lane's encoder | X1: 33 cells; `equiv` of `rqu_tile_eco1` against the patched synthesis (2,366 registers); 195 nets rerouted | closed |

## Test command

```
make ci
```

`.ci/run` installs what it needs and runs it. It runs two lanes side by
side. The flow lane runs the tile through global placement with its stop
checks, the floorplan target check and `signoff run --early`, the strap
track count on its cases and on the placed tile, and the top through global
placement against early tile views with `signoff run --early`. The function
lane runs the model tests, the sequencer's tile-count wrap test, the
four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` at both levels of release 1.1, then
`make eco1-tree` (the patched tree, with the patched model's tests) and
`signoff run --only design,bench,coverage,mutants` of both ECO 1
configurations from that tree's root, and the hand-off SDC comparison and
the hand-off folder on their hand-written cases. It took 24 min on this
machine at commit 3fa7419 and 20.5 min at 8f55123. The installed `signoff`
command is required: it is the project's sign-off, and only SIGNOFF PASS is
signed off. OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator and Icarus Verilog are required as well, and ImageMagick for the
pictures.

## Build and sign-off

`make` builds the tile (through its hold ECO and its views, written one
corner a session from the ECO database), the top (through its hold ECO
round and the bump feed points) and the hand-off folder `build/handoff` of
release 1.1. `make signoff` builds both levels of release 1.1 and then
ECO 1: the patched tree (`make eco1-tree`), the synthesis of the patched RTL
(`make eco1-synth`), the tile's patch (`make eco1-patch`), its repair rounds,
GDS and views (`make eco1-tile`) and the top's GDS merge (`make eco1-top`).
Beside the top's build it signs off the release 1.1 tile again with
`--record` while the tile's ECO runs, then the patched tile from the tree's
root. It then signs off the top with the patched tile, copies both ECO
configurations' records back into `runs/signoff.csv` (`make eco1-record`),
runs every own check on the ECO build (`make eco1-own-checks`: the
four-state reset simulation from the tree, scan shift, SLVT share, IR sum,
the final floorplan check, the tile's strap track count, the views check
and the flat timing check) and collects the hand-off from it into
`build/handoff_eco1` (`make eco1-handoff`), printing each step's start and
end. The recipe runs its sub-makes even under `make -n`. `make own-checks`
and `make handoff` do the same on release 1.1's databases.
`scripts/stage_times.py` tabulates the stages' wall time and memory.
`make scripts-test` runs the own checks on failing inputs from
`tests/cases/`. `make top-check` holds the placed top to its floorplan and
scan targets, and CI runs it on the top after global placement. Each flow
stage reruns only when the content of its inputs or of its own settings
changes.

## Closed

- Specification, interface, numerics, constraints, grid, integration and
  review documents. The grid note is one page of tables; its derivation,
  census and track count are in the specification's grid section.
- Bit-exact reference model, full-size RTL (SIG_W 20) and the self-checking
  testbench, with coverage and mutants in CI; the testbench is unchanged for
  release 1.1.
- Release 1.0: both levels SIGNOFF PASS in both modes with `--record` and
  `--release` from one `make signoff` at c6dbcd8 (R2), every own check
  passing, and the hand-off collected from it.
- Release 1.1: both levels SIGNOFF PASS in both modes with `--record` and
  `--release` from one `make signoff` at bf1cb71 from an empty build folder
  (R6), every own check passing, and the hand-off with its stand-alone SDC
  files collected from it.
- Release 1.1 outline: the spine sized from the pin span and the stage-1
  band at floorplan time (82.08 um), the die at 64,995 um2 under the
  project's 65,000 um2 goal, stage 1 at most 26.8 um from its pins, no
  global route overflow (review rows D1 and D3, runs N1, N2, R3, R5 and R6).
- Release 1.1 grid: 5 x 6 bumps, and the VSS drop at the band 1.603% of the
  top's 2.0% without reinforcement (review row D2, R3, R5 and R6).
- Tile timing views with the wires, written one corner a session and
  without driving cells, held to the tile's own timing by `make view-check`
  (0.00 ps on R6), with failing cases in `tests/scripts/run.sh views`.
- The top's ECO loop: each round after the first starts from sign-off's
  extraction of the one before, resizes the drivers of slew and capacitance
  misses, moves late drain port clock gates up the tree, and stops once
  hold is at 5 ps with no miss (R6 settled in its second round).
- Stand-alone hand-off SDC files for each level, mode and corner, equal to
  sign-off's figures and reference pins on R6's databases, with failing
  cases in CI.

- ECO 1 flow (release 1.2): the patch, the patched tree with the patched
  model's tests and vectors, the tile's patch of the sixteen sign registers
  with locked start cells and only the changed nets rerouted (195 of 19,951,
  0 cells moved), repair rounds in both modes on sign-off's extraction, the
  top's GDS merge, and SIGNOFF PASS of `rqu_tile_eco1` and `rqu_top_eco1`
  with every own check passing on trial run X1 (review rows E1 to E5).

## Open

- The tile's views are nominal. At the top their delay arcs are derated but
  their setup and hold constraints are not, so a tile input reads up to
  10.5 ps of hold (FF) and 23.4 ps of setup (SS) optimistic through them;
  the top's ECO delays tile scan inputs under 40 ps of hold, and the flat
  check times every tile input with the derates.
- R6's top hold at FF in `shift` is +3.8 ps at sign-off, under the
  flow's 5 ps margin; the ECO loop settled at +5.9 ps on its own session,
  whose settling test times the flow's SDC, with `scan_en` and `test_mode`
  free, and does not see sign-off's `shift` figure.
- The drain port's clock gates are sinks of the top's tree, which balances
  their clock pins rather than their registers; the ECO step moves a late
  gate up by one buffer on timing read with the moved nets unextracted, so
  only the next extraction shows its effect.
- The drain inputs carry 4,118 port delay, hold and repair cells in
  R6 (4,096 in N2, about 4,400 in R2). Their cause, the 5% derates on about 0.49 ns of clock latency at both the
  capturing register and the reference pin, with no common path removed, is
  set by the specification's budgets; a shorter stage-1 clock branch added
  cells (run N2) and was not taken.
- Every ECO round of R3, R3b, R5 and R6 fell back from the incremental route to
  a full reroute (DRT-1231), which makes the loop take 74 min in R5 and 101 min in R6.
- At the top the hand-off SDC is compared with sign-off's figures and
  reference pins only, because a plain `sta` session of the project's files
  picks another reference pin there.
- The flat check in shift holds `scan_en` at 1 on the flip-flops' SE pins
  rather than at the port, because OpenSTA passes no edge through a clock
  gate whose SE is held at 1. In capture it leaves the SI pins out, which
  scan_en 0 makes don't-care.
- `make signoff` took 5 h 47 min on R6's machine (R5: 3 h 16 min), most of
  it in the two detailed routes (53 and 50 min) and the top's ECO (101 min,
  a full reroute); with `--release` after it, a release run fills most of a
  session.
- A release counts the design's own bench alone, where mutant 22 of the tile
  is not visible at any top-level port (tile 29 of 30 at release).

- Release 1.2 has no release run yet. X1 started from a copy of R6's build
  and ran the ECO stage in steps, with one repair round stopped and the
  tile's `--record` run twice (`runs/eco1_x1.rst`); one `make signoff` from
  an empty build folder, with `signoff run --release` on both ECO
  configurations from that build, is still to be made.
- CI takes 20.5 to 24 min, at or over its 20 min aim, with the function
  checks of both ECO configurations added to release 1.1's.
- The ECO's detailed route took 54.9 min on 4 threads for 99 open nets,
  because its first two passes visit every routing tile of the block.
- The tile ECO's repair branch (`repair_timing`, legalization and route)
  has not run on a real miss: in X1 both modes met timing, and its only
  run was on a false shift miss, which was stopped.
- In the patched tree the tile's mutants are drawn in another order, so
  release 1.1's survivor 22 is number 21 there. X1 caught 30 of 30 at
  record and 29 of 30 at release, where the design's own bench alone counts.

## RTL freeze

The RTL is frozen at commit 7cb3498 (specification, section 11). Later RTL
changes need a reason from a report, a review or a failing test.
