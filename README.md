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

![Routed top level, release run R2: stage 1 of the drain port at the south end (green), its distribution to the tiles (yellow), row pipe, block combiners and row packer, supply nets left out](runs/pictures/rqu_top_routed.png)

## Status

Both levels are **signed off**: `signoff run` gives **SIGNOFF PASS** for
`rqu_tile` and for `rqu_top` in `func` and `shift`, with `--record` and
with `--release`, and every one of the project's own checks passes, all on
release run R2 (`runs/release_r2.rst`). `signoff/pending` is empty.

Every figure below comes from R2 alone. R2 is one start of
`make signoff RUN=R2` at commit c6dbcd8, at 8 threads, in a fresh clone
whose `build/` started empty; it ended after 2 h 29 min with exit 0, and
`signoff run --release` then passed on both levels from the same build.
Its figures equal those of the earlier run R1 (`runs/release_r1.rst`),
and its layouts differ from R1's only in their date fields. Commits after
c6dbcd8 change records, documents and the strap track count
(`scripts/strap_tracks.py`, run on the R2 tile afterwards).

## Targets and measured figures

| Target | Limit | Measured (run R2) | Source |
|---|---|---|---|
| Row rate | 64 cycles a tile | 64 | bench `test=workload` |
| Latency | at most 13 cycles | 10 | every bench run |
| Bench runs | pass at both levels | pass, RTL and both netlists | `signoff` bench and gatesim |
| Coverage | 90% lines and branches | tile 100/100%, top 100/99.0% | `signoff` coverage |
| Mutants | 85% all, 70% control | tile 29 of 30 (release; 30 of 30 with the tile bench), 20 of 20; top 30 of 30, 20 of 20 | `signoff` mutants |
| Tile setup / hold | 0 or better | +13.0 ps at SS / +4.1 ps at FF | tile sign-off |
| Top setup / hold | 0 or better | +59.8 ps at SS / +1.0 ps at FF (shift) | top sign-off |
| Top slew / capacitance | 0.32 ns / Liberty limit | 0.315 ns worst (SS) / 15.2 fF of 23.04 | top sign-off `electrical` |
| Clock slew | at most 60 ps | 55.7 ps worst (TT) | top sign-off `clocks` |
| Stage 1 from its pin | at most 30 um | 22.5 um farthest, 0 over, after global placement | `make top-check` on the R2 build |
| Tile outline | at most 4,778 um2 | 4,777.6 um2, 61.53% utilization | tile sign-off |
| Top outline | at most 82,350 um2 | 82,348 um2 (281.88 x 292.14 um) | top sign-off |
| Instances | about 197,000 planned | 173,820 without taps and fill (tile 19,812, top 15,324) | `scripts/slvt_share.tcl` |
| SLVT share | at most 32% | 0.44% of the unit | `scripts/slvt_share.tcl` |
| IR drop, sum of levels | 2.4% at 1.0x, 3% at 1.25x | VDD 1.338% / 1.673%, VSS 1.329% / 1.661% | `scripts/ir_sum.py` on both sign-off reports |
| Power over the workload | reported | tile 13.83 mW, unit 135.16 mW at TT | `signoff` power |
| Scan chains | shift through every chain | all 36 top chains and the 4 tile chains pass | `scripts/scan_shift.py` |
| Flat hold, stage 1 to tile | positive | +49.6 ps at FF (T3: -34.2 ps) | `flow/rqu_top/flat_timing.tcl` |
| Flat hold, ring shadows in capture | positive | +23.8 ps at FF (tile 5) | `flow/rqu_top/flat_timing.tcl` |
| Exponent loop, flat | positive | +73.3 ps setup at SS, +31.7 ps hold at FF | `flow/rqu_top/flat_timing.tcl` |
| Tile clk to ring_clk skew in test | at most 60 ps | -21.5 to +25.4 ps | `flow/rqu_top/flat_timing.tcl`, capture |
| Routing and DRC | no violation | 0 at both levels | `signoff` routing and drc |
| `make signoff` time | inside one session | 2 h 29 min from an empty folder (stages 114.1 min) | `runs/release_r2.rst`, `scripts/stage_times.py` |

The SIG_W sizing and the first routed tile are recorded in
`runs/rqu_tile_synthesis.rst` and `runs/rqu_tile_trial.rst`, runs T1 and T2
of the top in `runs/rqu_top_routed.rst`, run T3 in `runs/rqu_top_t3.rst`,
the causes of the T3 misses and their trial in `runs/rqu_top_t4.rst`, and
the trial build R0 and run R1 in `runs/release_r1.rst`, and the release run
R2 in `runs/release_r2.rst`.

## Release 1.0

Release 1.0 is the layout of run R2, built by one `make signoff` at commit
c6dbcd8, with `signoff run --release` passing on both levels from the same
build. `make handoff` collected the tile's GDS, abstract, Liberty at SS,
FF and TT (each written in a session of its own), netlist, SPEF and SDC,
the top's GDS, netlist, SPEF and SDC, the grid scripts and a manifest of
checksums naming run R2 and the clean commit c6dbcd8 (`scripts/handoff.py`)
into `build/handoff`; the grid is described in `doc/power_grid.rst` and the
integration in `doc/integration.rst`, both with R2 figures.

## Test command

```
make ci
```

`.ci/run` installs what it needs and runs it. It runs the model tests, the
sequencer's tile-count wrap test, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile through global placement with its stop checks, the floorplan target
check and `signoff run --early`, the strap track count on its cases and on
the placed tile, and the top through global placement
against early tile views with `signoff run --early`. The installed `signoff`
command is required: it is the project's sign-off, and only SIGNOFF PASS is
signed off. OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator and Icarus Verilog are required as well, and ImageMagick for the
pictures.

## Build and sign-off

`make` builds the tile (through its hold ECO and its views, written one
corner a session from the ECO database), the top (through its hold ECO
round and the bump feed points) and the hand-off folder `build/handoff`.
`make signoff` builds both levels, runs `signoff run --record` on each,
the project's own checks (`make own-checks`: scan shift, SLVT share, IR
sum, the final floorplan check, the tile's strap track count and the flat
timing check, which reads the tile's sign-off report) and then collects the hand-off with sign-off's
parasitics, printing each step's start and end. `scripts/stage_times.py`
tabulates the stages' wall time and memory. `make scripts-test` runs the own
checks on failing inputs from `tests/cases/`. `make top-check` holds the
placed top to its floorplan and scan targets, and CI runs it on the top
after global placement. Each flow stage reruns only when the content of its
inputs or of its own settings changes.

## Closed

- Specification, interface, numerics, constraints, grid, integration and
  review documents; the grid and integration notes give the R2 figures.
- Bit-exact reference model, full-size RTL (SIG_W 20) and the self-checking
  testbench, with coverage and mutants in CI. The tile's own testbench
  (`tb/rqu_tile_tb.sv`) and a fixed-scale vector tile catch the two tile
  mutants that survived.
- Both levels SIGNOFF PASS in both modes with `--record` and `--release`
  (run R2), the tile's views written from the database after its hold ECO.
- Stage 1 of the drain port within 30 um of its pins; no slew, capacitance,
  clock slew or port buffer miss at the top; a hold-only ECO round with an
  incremental route.
- One `make signoff` from an empty build folder at one commit (R2, 2 h 29 min),
  and the hand-off collected from it.
- Own checks on the R2 databases: scan shift of all 40 chains, SLVT share,
  IR sum, final floorplan and channels, flat timing in func, shift and
  capture; the top floorplan and scan targets in CI.
- The strap track count and signal clearance of the specification, section 8.6, by
  `scripts/strap_tracks.py` on the R2 tile (no signal shape within 0.072 um
  of a strap), with its failing cases in `make scripts-test` and CI.

## Open

- The top's worst hold is +1.0 ps at FF in shift, so little that any change
  of the top needs a new ECO round; its ECO round read +6.0 ps on its own
  estimate of the new wires.
- The flat check in shift holds `scan_en` at 1 on the flip-flops' SE pins
  rather than at the port, because OpenSTA passes no edge through a clock
  gate whose SE is held at 1. In capture it leaves the SI pins out, which
  scan_en 0 makes don't-care.
- The tile's extra testbench counts only for its coverage and mutants; a
  release counts the design's own bench alone, where mutant 22 of the tile
  is not visible at any top-level port (tile 29 of 30 at release).
- `make own-checks` includes `make strap-tracks` only from commit 7a3317f
  on, so R2's own `make signoff` did not run it; it was run by hand on the
  R2 tile database with that commit's script.

## RTL freeze

The RTL is frozen at commit 7cb3498 (specification, section 11). Later RTL
changes need a reason from a report, a review or a failing test.
