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

![Routed top level of release 1.3, run R15: the drain port and stage 1 at the south end (green), its distribution to the tiles (yellow), row pipe, block combiners and row packer, supply nets left out](runs/pictures/rqu_top_routed_r15.png)

## Status

Release 1.3 is **signed off**: one `make signoff RUN=R15` at commit 7a3cac1
from an empty build folder (12:33:49 to 15:44:31 UTC on 2026-12-26) built both
levels, gave SIGNOFF PASS for `rqu_tile` (27 passed) and `rqu_top` (29
passed) with `--record`, passed every own check, the tile's floorplan
check at 62.05% among them, and collected a hand-off of 33 files whose
manifest names run R15 and commit 7a3cac1 with no changed file; it ended
without an error. `signoff run --release` then passed on both levels from
the same build (tile 28 passed, top 30 passed; `runs/release_r15.rst`).

Release 1.1 is **signed off** as well: one `make signoff RUN=R6` at commit
bf1cb71 from an empty build folder gave SIGNOFF PASS for `rqu_tile` (27
passed) and `rqu_top` (29 passed) with `--record`, every own check passing
and a hand-off of 33 files, and `signoff run --release` then passed on both
levels from the same build (`runs/release_r6.rst`). Release 1.0 (R2, commit
c6dbcd8) is signed off too. Both convert with signed zero elements, and
both have the commit fault of design review rows C1 and C2 (below).

Release 1.2 (ECO 1 on release 1.1's databases) passed sign-off on trial run
X1 only and had no release run; release 1.3 carries its function in the RTL
instead. CI passes (9 of 9 on clean clones of 7a3cac1, the commit of R15, in 8 min 40 s, and of a383136, its record, in 9 min 9 s).

## Targets and measured figures

| Target | Limit | Release 1.1 (R6) | Release 1.3 (R15) | Source |
|---|---|---|---|---|
| Row rate | 64 cycles a tile | 64 | 64 | bench `test=workload` |
| Latency | at most 13 cycles | 10 | 10 | every bench run |
| Coverage | 90% lines and branches | tile 100/100%, top 100/99.0% | tile 100/100%, top 100/99.0% | `signoff` coverage |
| Mutants | 85% all, 70% control | tile 29 of 30 at release, top 30 of 30 | tile 29 of 30 at release (control 19 of 20), top 30 of 30 (control 19 of 20) | `signoff` mutants |
| Tile setup / hold | 0 or better | +13.0 ps SS / +4.1 ps FF | +13.6 ps SS / +2.1 ps FF | tile sign-off |
| Tile views | each arc at the tile's nominal timing within 0.5 ps | 0.00 ps at SS, FF, TT on 1,236 arcs; derates left out: 10.5 ps hold (FF), 23.4 ps setup (SS) | 0.00 ps at SS, FF, TT on 1,236 arcs; derates left out: up to 18.2 ps hold (bound 20 ps), 25.2 ps setup (bound 30 ps) | `make view-check` |
| Top setup / hold | 0 or better | +28.7 ps SS / +3.8 ps FF (`shift`) | +24.3 ps SS / +5.4 ps FF | top sign-off |
| Top slew / capacitance | 0.32 ns / Liberty limit | 0.3152 ns / 15.7 fF of 23.04 | 0.3198 ns / 12.0 fF of 23.04 | top sign-off `electrical` |
| Port register skew, clk at SS | at most 47.2 ps | 35.2 ps | 26.0 ps | top sign-off `clocks` |
| Clock slew | at most 60 ps | 33.3 ps (TT) | 38.30 ps (TT) | top sign-off `clocks` |
| Stage 1 from its pin | at most 30 um | 26.2 um after global placement, 26.8 um placed | 26.2 um after global placement, 26.7 um placed | `make top-check` |
| Tile outline | at most 4,778 um2 | 4,777.6 um2, 61.53% | 4,777.6 um2, 62.05% | tile sign-off |
| Top outline | at most 82,350 um2; own goal 65,000 um2 | 64,995 um2 (222.48 x 292.14 um) | 64,995 um2 (222.48 x 292.14 um) | top sign-off `goals` |
| Instances | about 197,000 planned | 173,090 (top 14,594, tile 19,812) | 178,165 (top 14,781, tile 20,423) | `scripts/slvt_share.tcl` |
| SLVT share | at most 32% | 0.43% (tile 0.37%, top 1.08%) | 0.15% (tile 0.06%, top 1.19%) | `scripts/slvt_share.tcl` |
| IR drop, sum of levels | 2.4% at 1.0x, 3% at 1.25x | VDD 1.101% / 1.376%, VSS 1.750% / 2.187% | VDD 1.098% / 1.373%, VSS 1.700% / 2.124% | `scripts/ir_sum.py` |
| Top IR drop (share 2.0%) |  | VDD 0.969%, VSS 1.603% at the stage-1 band | VDD 1.014%, VSS 1.604% at the stage-1 band | top sign-off `ir` |
| Bumps | 45 um checkerboard | 5 x 6, 15 per net | 5 x 6, 15 per net | `flow/rqu_top/bump_sources.tcl` |
| Power over the workload | reported | tile 13.83 mW, unit 134.27 mW | tile 12.45 mW, unit 123.24 mW | `signoff` power |
| Scan chains | shift through every chain | all 40 pass | all 40 pass | `scripts/scan_shift.py` |
| Flat timing | positive | func (27), shift (43), capture (51) pass, 0 failed | func (27), shift (43), capture (51) pass, 0 failed | `flow/rqu_top/flat_timing.tcl` |
| Flat hold, stage 1 to tile | positive | +34.9 ps at FF | +44.1 ps at FF | `flow/rqu_top/flat_timing.tcl` |
| Cells on the drain inputs | reported | 4,118 after the ECO (4,101 port and hold cells after the tree) | 4,096 after the ECO | `scripts/drain_input_cells.tcl` |
| Routing and DRC | no violation | 0 at both levels | 0 at both levels | `signoff` routing and drc |
| `make signoff` time | inside one session | 5 h 47 min (R6; build 4 h 39 min) | 3 h 11 min (R15; build 2 h 34 min) | `scripts/stage_times.py` |

The SIG_W sizing and the first routed tile are recorded in
`runs/rqu_tile_synthesis.rst` and `runs/rqu_tile_trial.rst`, runs T1 and T2
of the top in `runs/rqu_top_routed.rst`, run T3 in `runs/rqu_top_t3.rst`,
the causes of the T3 misses and their trial in `runs/rqu_top_t4.rst`, the
trial build R0 and run R1 in `runs/release_r1.rst`, the release runs R2,
R3, R5 and R6 in `runs/release_r2.rst` to `runs/release_r6.rst`, the outline
trials N1 and N2 of the narrower spine in `runs/rqu_top_n1.rst`, ECO 1's
trial X1 in `runs/eco1_x1.rst` and its vectors in `runs/eco1_vectors.rst`,
runs R7 and R8 of release 1.3 in `runs/release_r8.rst`, runs R9, T5
and R10 in `runs/release_r10.rst`, the tile's area trace with trials A0 to
A9 in `runs/rqu_tile_area.rst`, runs R11, T6 and R12 in
`runs/release_r11.rst`, the end of R12, trials T7 to T9 and run R14 in
`runs/release_r14.rst`, and release run R15 in `runs/release_r15.rst`.
Every run is listed in `runs/runs.csv`, and the figures that sign-off records in
`runs/signoff.csv`.

## Releases

| Release | Content | Layout | Rebuilt by |
|---|---|---|---|
| 1.0 | Full-size RTL, SIG_W 20, die 281.88 x 292.14 um | R2, commit c6dbcd8 | `git checkout c6dbcd8; make signoff RUN=R2` |
| 1.1 | Same RTL and tile, spine narrowed to 82.08 um, die 64,995 um2, stand-alone hand-off SDC | R6, commit bf1cb71 | `git checkout bf1cb71; make signoff RUN=R6` |
| 1.2 | Unsigned zero elements (specification, section 5.8) as ECO 1 on release 1.1's databases | trial X1 only, no release run | `git checkout 2b67219; make signoff` (ECO 1 stages in `eco/eco1/`) |
| 1.3 | Unsigned zero elements in the RTL, and a commit's application whole under either reset (specification, section 3.2) | R15, commit 7a3cac1 | `git checkout 7a3cac1; make signoff RUN=R15` |

Each is rebuilt from a clean checkout with `build/` an empty folder. Releases
1.0 and 1.1 convert with the signed zero elements of specification section
5.8, and a reset of either domain close to a commit's application can leave
them converting with a mixture of two configurations until the next commit
(design review, section 5, rows C1 and C2). Release 1.0's tile views carry
no wire delay or load, so its hand-off must not be used for chip timing.

Release 1.3 changes the RTL twice after its freeze (specification, section
11). The unsigned zero elements of ECO 1 are written by the lane encoder
(commit f530c78). Each ring node copies its shadows into staged registers as
a commit passes it, and the core domain copies the staged registers, which
no reset changes, so a ring reset that clears the shadows while a returned
commit is being applied can no longer make the rows zero. The tiles' load
marker has no reset, so a core reset one edge after the application no
longer mixes the top's new format with the tiles' old scales (commits
7dca15a and 82dd62a). The `core_reset` and `ring_reset` runs of the bench
sweep each reset alone across the application in quarter clk cycles, at full
rate and with the commit applied alone at an idle boundary; on the unmended
RTL they fail at 9 and 29 of their 140 points. ECO 1's patch, tree script,
tile stages, build rules and sign-off configurations stay in `eco/eco1/`,
outside the build and CI, and run at commit 2b67219.

The review rows of release 1.3 (design review, section 5) are covered as
follows.

| Row | Finding | Covered by | Status |
|---|---|---|---|
| C1 | A ring reset alone near a commit's application copies cleared shadows | bench `ring_reset` sweep: 29 of 140 points fail on f530c78, none on 66bf408; R15's sign-off bench and gatesim pass at both levels | closed |
| C2 | A core reset one edge after the application mixes two configurations | bench `core_reset` sweep: 9 of 140 points fail on f530c78, none on 66bf408; R15's sign-off bench and gatesim pass at both levels | closed |
| C3 | The tile bench's commit was a read, so nothing was staged | CI `bench_tile`: tile mutants 50 of 50 with both benches | closed |
| C4 | A returned commit can still be applied just after a ring reset | interface, section 6.5 | closed |
| C5 | Any write to COMMIT stages a tile | waivers, SDC comments and documents | closed |
| C6 | Nine staged clock gates with one enable | one gate a tile in the RTL | closed |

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
lock,design,bench,coverage,mutants` at both levels, and the hand-off SDC
comparison and the hand-off folder on their hand-written cases. It took
9 min 9 s on this machine at commit a383136.
The installed `signoff` command is required: it is the project's sign-off,
and only SIGNOFF PASS is signed off. OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, OpenROAD, Verilator and Icarus Verilog are required as well, and
ImageMagick for the pictures.

## Build and sign-off

`make` builds the tile (through its hold ECO and its views, written one
corner a session from the ECO database), the top (through its ECO rounds
and the bump feed points) and the hand-off folder `build/handoff`.
`make signoff` builds both levels to GDS, signs off the tile beside the
top's build, signs off the top, runs every own check (`make own-checks`:
scan shift through all 40 chains, SLVT share, IR sum, the final floorplan
check of both levels, the tile's strap track count, the views check and the
flat timing check in func, shift and capture) and collects the hand-off,
printing each step's start and end. `scripts/stage_times.py` tabulates the
stages' wall time and memory. `make scripts-test` runs the own checks on
failing inputs from `tests/cases/`. `make top-check` holds the placed top to
its floorplan and scan targets, and CI runs it on the top after global
placement. Each flow stage reruns only when the content of its inputs or of
its own settings changes.

## Closed

- Specification, interface, numerics, constraints, grid, integration and
  review documents. The interface gives the commit handshake's moments in
  cycles, which packets a pending commit marks, the late rule as a signed
  difference, the ring latency, the allowed ring clock and every window
  near a reset.
- Bit-exact reference model, full-size RTL (SIG_W 20) and the self-checking
  testbench, with coverage and mutants in CI, and each reset swept across a
  commit's application.
- Release 1.0 (R2) and release 1.1 (R6): both levels SIGNOFF PASS in both
  modes with `--record` and `--release` from one `make signoff` each, every
  own check passing, and the hand-off collected from it.
- Release 1.3's function: unsigned zero elements, and a commit's
  application whole under a reset of either domain (review rows C1 to C6).
- Release 1.3's layout (R15, commit 7a3cac1): both levels SIGNOFF PASS in
  both modes with `--record` and `--release` from one `make signoff`, every
  own check passing, and the hand-off collected from it. The tile is
  62.05% full in the locked outline (`runs/rqu_tile_area.rst`).
- The top's ECO times the tile inputs as sign-off does: it reads the
  flow's SDC after sign-off's parasitics, so that its port budgets take
  sign-off's reference registers; it repairs the tile inputs with a 20 ps
  hold and a 30 ps setup allowance for the derates that the tile's views
  leave out, which the views check bounds; and where a tile's data inputs
  miss the hold margin before repair, it moves the buffer at the tile's
  clk pin one stage up the tree (constraints, section 6.1; specification,
  section 10.2). In R15 the flat hold from stage 1 into the tiles is
  +44.1 ps at FF.
- The ECO 1 flow (release 1.2) on trial run X1 at commit 15a7083, kept in
  `eco/eco1/` and run at commit 2b67219.

## Open

- The top's tree feeds the clk pins of tiles 1 and 7 from one leaf buffer
  110 um from each. The ECO mends tile 1 by moving its pin buffer up the
  tree; the tree stage is unchanged. `flow/rqu_top/eco_tile_clock.tcl`
  judges a move with the moved wire left out, and only the flat check's
  capture items bound how far a move may put a tile's `ring_clk` pin after
  its `clk` pin (R15: tile 1's `clk` leads by 11.0 ps at SS, limit 60 ps).
- `flow/rqu_top/eco_port_clock.tcl` makes no move on R15's layout; it
  stays in the ECO as a conditional step that first measures the port
  registers' skew, because taking it out of the build would change the
  flow that R15 signed off.
- The lane modules' mapping moves with edits elsewhere in the tile: ABC's
  result depends on the order of its input. A flat synthesis of the tile
  takes about 340 um2 less (trial A9), which would leave the locked outline
  about 57% full.
- Sign-off's `--record` rewrites `runs/signoff.csv` in the checkout during
  `make signoff`, before the hand-off is collected. The manifest of R15 is
  clean because the figures that it wrote equal the committed ones; a run
  whose figures differ collects a hand-off marked dirty.
- The window after a ring reset in which a returned commit can still be
  applied (interface 6.5) is bounded by counting register stages, and its
  margin holds while `clk` runs through the ring reset and is faster than
  `ring_clk`. The bench's idle-boundary sweep estimates the application
  edge from interface 6.4, because no port shows it.
- Any write to COMMIT that passes a tile stages its shadows, not only a
  commit. No port shows it, because every commit stages every node before
  it returns.
- Top mutant 111 (tile 1's valid chain without its reset) survives: the top
  takes its valids from the spine, so no top port shows it; the tile's own
  bench catches the same fault in the tile.
- The tile's views are nominal. At the top their delay arcs are derated but
  their setup and hold constraints are not (R15: up to 18.2 ps of hold and
  25.2 ps of setup optimistic); the top's ECO adds allowances at the
  tile inputs, delays tile scan inputs under 40 ps of hold, and the flat
  check times every tile input with the derates.
- The drain inputs carry 4,096 port delay, hold and repair cells (R15),
  set by the derates on the clock latency at both ends of the
  specification's budgets.
- The ECO rounds of both levels can fall back from the incremental route to
  a full reroute (DRT-1231), which makes a round take about 30 min. R15's
  rounds did not.
- At the top the hand-off SDC is compared with sign-off's figures and
  reference pins only, because a plain `sta` session of the project's files
  picks another reference pin there.
- The flat check in shift holds `scan_en` at 1 on the flip-flops' SE pins
  rather than at the port, because OpenSTA passes no edge through a clock
  gate whose SE is held at 1. In capture it leaves the SI pins out.
- A release counts the design's own bench alone, where tile mutants 21 (a
  constant of `rqu_tile_maximum`) and 105 (staging on any COMMIT packet)
  are not visible at any top-level port (R15: 29 of 30, control 19 of 20).
- ECO 1's files in `eco/eco1/` are not run by CI or `make signoff`; they
  run at commit 2b67219.

## RTL freeze

The RTL was frozen at commit 7cb3498 (specification, section 11). Release
1.3 changes it at commits f530c78 (unsigned zero elements), 7dca15a and
82dd62a (staged registers and the load marker without reset), each with a
failing test. Every figure above names the run that made it.
