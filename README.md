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

![Routed top level, run T3: stage 1 of the drain port at the south end (green), its distribution to the tiles (yellow), row pipe, block combiners and row packer, supply nets left out](runs/pictures/rqu_top_routed.png)

## Status

The design is **not signed off**. Figures are from run T3 (`runs/runs.csv`,
`runs/rqu_top_t3.rst`, `runs/signoff.csv`). Both levels were built by the
flow of commit 81684f6, whose tile layout stages are those of commit
aee379c, and the sign-off runs, own checks and this table come from the
commit that last changed this table, which also drops the top's second ECO
round.

The tile gives **SIGNOFF PASS** in both modes, rebuilt from the committed
flow at 69.12 um (`signoff run signoff/rqu_tile.toml`, recorded in
`runs/signoff.csv`). Its hold ECO ran with the legalization that
`flow/scripts/eco_hold.tcl` keeps under `ECO_KEEP_PLACED=0`. The top gives
**SIGNOFF OPEN**: 28 checks pass, timing at all corners and modes, DRC, LVS,
IR drop, power and gatesim among them. Only `electrical` is open, and it
stands in `signoff/pending` with its figures (slew on 57 pins at SS up to
0.477 ns, one pin at 25.8 fF, and no port buffer on `scan_clk`). The flat
timing check, one of the project's own checks, fails on hold of the stage-1
to tile 1 paths at FF (-34.2 ps), which the tile's Liberty view does not
show, and on the ring shadow paths of tile 7 in capture (-8.5 ps).

## Targets and measured figures

The targets and the run T3 figures are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Row rate | 64 cycles a tile | 64 | bench `test=workload` |
| Latency | at most 13 cycles | 10 | every bench run |
| Bench runs | pass at both levels | 12 of 12 pass, RTL and both netlists | `signoff` bench and gatesim |
| Coverage | 90% lines and branches | tile 100/100%, top 100/99.0% | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 | tile 30 of 30, 20 of 20; top 30 of 30, 20 of 20 | `signoff` mutants |
| Tile setup / hold | 0 or better | +13.0 ps at SS / +4.1 ps at FF | tile sign-off, T3 |
| Top setup / hold | 0 or better | +22.9 ps at SS / +5.0 ps at FF | top sign-off, T3 |
| Top slew | at most 0.32 ns | 0.477 ns on 57 pins at SS (open) | top sign-off, T3 |
| Stage 1 from its pin | at most 30 um | 24.1 um farthest, 0 over | `make top-check` on the placed top |
| Tile outline | at most 4,778 um2 | 4,777.6 um2, 61.53% utilization | tile sign-off, `scripts/floorplan_check.tcl` |
| Top outline | at most 82,350 um2 | 82,348 um2 (281.88 x 292.14 um) | top sign-off |
| Top channels | at most 10 um | 9.02 um widest | `scripts/floorplan_check.tcl` |
| Instances | about 197,000 planned | 173,550 without taps and fill (tile 19,812, top 15,054) | `scripts/slvt_share.tcl` |
| SLVT share | at most 32% | 0.38% of the unit | `scripts/slvt_share.tcl` |
| IR drop, sum of levels | 2.4% at 1.0x power | VDD 1.23%, VSS 1.39% (1.54% and 1.73% at 1.25x) | `scripts/ir_sum.py` on both sign-off reports |
| Power over the workload | reported | tile 13.8 mW, unit 134.4 mW at TT | `signoff` power |
| Scan chains | shift through every chain | all 36 top chains and the 4 tile chains pass | `scripts/scan_shift.py` |
| Drain inputs, hold cells | reported | 2 an input, the port buffer made HB4xp67 and one more, 4,394 after the tree (T2: 4,058 with long wires) | `runs/rqu_top_t3.rst` |
| Exponent loop, flat | positive | +79.1 ps setup at SS, +6.2 ps hold at FF | `flow/rqu_top/flat_timing.tcl` |
| Tile clk to ring_clk skew in test | at most 60 ps | -40.2 ps worst (tile 0, SS) | `flow/rqu_top/flat_timing.tcl`, capture |
| Flat hold, stage 1 to tile | positive | -34.2 ps at FF, tile 1 (open) | `flow/rqu_top/flat_timing.tcl` |
| Flat hold, ring shadows in capture | positive | -8.5 ps at FF, tile 7 (open) | `flow/rqu_top/flat_timing.tcl`, capture |
| Routing and DRC | no violation | 0 at both levels | `signoff` routing and drc |

The SIG_W sizing and the first routed tile are recorded in
`runs/rqu_tile_synthesis.rst` and `runs/rqu_tile_trial.rst`, runs T1 and T2
of the top in `runs/rqu_top_routed.rst`, and run T3 in `runs/rqu_top_t3.rst`.

## Test command

```
make ci
```

`.ci/run` installs what it needs and runs it. It runs the model tests, the
sequencer's tile-count wrap test, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile through global placement with its stop checks, the floorplan target
check and `signoff run --early`, and the top through global placement
against early tile views with `signoff run --early`. The installed `signoff`
command is required: it is the project's sign-off, and only SIGNOFF PASS is
signed off. OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator and Icarus Verilog are required as well, and ImageMagick for the
pictures.

## Build and sign-off

`make` builds the tile (through its hold ECO and its views, written one
corner a session from the ECO database), the top (through its ECO round,
the bump feed points and the flat timing check) and the hand-off folder
`build/handoff` (`scripts/handoff.py`, with a manifest of checksums). `make
signoff` then runs `signoff run --record` on both levels and the project's
own checks (`make own-checks`: scan shift, SLVT share, IR sum and the final
floorplan check). `make scripts-test` runs those checks on failing inputs
from `tests/cases/`. `make top-check` holds the placed top to its floorplan
and scan targets, and CI runs it on the top after global placement. Each
flow stage reruns only when the content of its inputs changes.

## Closed

- Specification, interface, numerics, constraints, grid, integration and
  review documents.
- Bit-exact reference model, full-size RTL (SIG_W 20) and the self-checking
  testbench, with coverage and mutants in CI. The tile's own testbench
  (`tb/rqu_tile_tb.sv`) and a fixed-scale vector tile catch the two tile
  mutants that survived.
- The tile rebuilt from the committed flow and signed off in both modes, its
  views written from the database after its hold ECO.
- Stage 1 of the drain port within 30 um of its pins, global routing without
  overflow, and top timing met at SS, TT and FF in both modes.
- Own checks on the T3 databases: scan shift of all 40 chains, SLVT share,
  IR sum, final floorplan and channels, and the top floorplan and scan
  targets (also in CI).

## Open

- Top `electrical` (`signoff/pending`): slew on 57 pins at SS, mostly in the
  row packer and on the scan enables of drain slice 1, one pin at 25.8 fF,
  and no port buffer on `scan_clk`. The ECO round repaired slew on the SPEF
  of the old routes and then rerouted every net, which lengthened some. A
  second round that was to add the `scan_clk` buffer made slew and setup
  worse and was dropped (`runs/rqu_top_t3.rst`, section 6).
- Flat timing (own check, `make top-flat`): hold of stage 1 to tile 1 misses
  by 34.2 ps at FF in every mode. The flat path shows the tile's registers
  clocked 135 ps after the stage-1 registers of their slice, 75 ps of it on
  the top's leaf wire into the tile's clock pin and the tile's first buffer,
  which the tile's view, written with an ideal clock slew, leaves out.
  Sign-off through the view passes these paths. In shift and capture the
  ring shadow paths of tile 7 miss hold by 8.5 ps at FF, where its `clk`
  pin lags `ring_clk` by 31.3 ps; the ring clock ECO measures the lag at SS
  only. A round with the `scan_clk` buffer, two more ring stages at tile 7
  and delay cells on the drain pins of tiles 0 and 1 stalled in its
  incremental global route and was stopped (`runs/rqu_top_t3.rst`,
  section 7), so these misses and `electrical` remain for the next run.
- ECO on the routed top: the incremental route stops on DRT-1231 at pins that
  no edit touched, so the round routes every signal net again.
- The grid note and the integration note give the figures of run T2, and the
  release run of both levels from a clean build has not been made.
- The flat check in shift holds `scan_en` at 1 on the flip-flops' SE pins
  rather than at the port, because OpenSTA passes no edge through a clock gate
  whose SE is held at 1. In capture it leaves the SI pins out, which scan_en
  0 makes don't-care.
- The tile's extra testbench counts only for its coverage and mutants; a
  release counts the design's own bench alone, where mutant 22 of the tile
  is not visible at any top-level port.

## RTL freeze

The RTL is frozen at commit 7cb3498 (specification, section 11). Later RTL
changes need a reason from a report, a review or a failing test.
