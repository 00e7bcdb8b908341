# RQU Requantization Unit

The RQU drains 64x64 FP32 accumulator tiles from a matrix engine's
accumulator banks at one 64-element row per cycle and writes each row back
as two MX blocks of 32 channels with a shared E8M0 scale, in MXFP8 E4M3,
MXFP8 E5M2, MXINT8 or MXFP4. It is built in ASAP7 with OpenROAD-flow-scripts
for a 0.943 ns core clock at SS, as eight hardened `rqu_tile` partitions
(eight channels each) beside the `rqu_top` spine. The specification is in
`doc/specification.rst`, the ports and protocols in `doc/interface.rst`, the
constraints in `doc/constraints.rst` and the review findings in
`doc/design_review.rst`.

![Routed top level: eight tiles beside the spine](runs/pictures/rqu_top_routed.png)

## Status

The design is **not signed off**. Both levels are routed to GDS and have
been through the full `signoff run` in both modes. The top gives SIGNOFF
OPEN: 28 checks pass, DRC, LVS and IR drop among them, and two stand in
`signoff/pending` with their figures, a setup miss of 71 ps and a hold miss
of 15 ps on two drain inputs, and a slew miss on 13 pins of the same wires.

The tile gives **SIGNOFF PASS** in both modes (`signoff run
signoff/rqu_tile.toml`, run T2 with its hold ECO, recorded in
`runs/signoff.csv`). The signed-off tile was built by the flow of commit
01d3168. Commit aee379c later moved the four scan-out port buffers that
stitching adds into the core at global placement, which the CI floorplan
check needed, and the tile has not been rebuilt with that change since.

## Targets and measured figures

Figures come from run T2 of both levels in `runs/runs.csv` and from their
sign-off reports. The tile was made with the flow of commit 01d3168. The top
was routed with the flow of commit 7cb3498 and its ECO rounds and flat check
come from the commit that last changed this table, which also holds its
second ECO round and the capture endpoints of the flat check.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Row rate | 64 cycles a tile | 64 | bench `test=workload` |
| Latency | at most 13 cycles | 10 | every bench run |
| Bench runs | pass at both levels | 12 of 12 pass, RTL and both netlists | `signoff` bench and gatesim |
| Coverage | 90% lines and branches | tile 100/100%, top 100/99.0% | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 | tile 28 of 30, 20 of 20; top 30 of 30, 20 of 20 | `signoff` mutants |
| Tile setup / hold | 0 or better | +14.1 ps at SS / +3.5 ps at FF | tile sign-off, T2 ECO |
| Top setup / hold | 0 or better | -71.3 ps at SS (1 endpoint) / -15.3 ps at SS in shift (open) | top sign-off after 2 ECO rounds |
| Top slew | at most 0.32 ns | 0.433 ns on 13 pins at SS (open) | top sign-off |
| Tile utilization | 62%, square | 61.85%, 69.12 um square | `scripts/floorplan_check.tcl` |
| Top channels | at most 10 um | 9.02 um widest | `scripts/floorplan_check.tcl` |
| Instances | about 197,000 planned | 175,615 (tile 20,001, top 15,607) | `scripts/slvt_share.tcl` |
| SLVT share | at most 32% | 0.43% of the unit | `scripts/slvt_share.tcl` |
| IR drop, sum of levels | 2.4% at 1.0x power | VDD 1.00%, VSS 1.00% | `scripts/ir_sum.py` on both sign-off reports |
| Power over the workload | reported | tile 13.8 mW, unit 134.4 mW at TT | `signoff` power |
| Scan chains | shift through every chain | all 36 top chains (163 to 920 flops) and the 4 tile chains pass | `scripts/scan_shift.py` |
| Exponent loop, flat | positive | +248.4 ps setup at SS, +51.2 ps hold at FF | `flow/rqu_top/flat_timing.tcl` |
| Tile clk to ring_clk skew in test | at most 60 ps | 53.1 ps worst (tile 7, SS) | `flow/rqu_top/flat_timing.tcl`, capture |
| Capture hold, ring shadows | positive | +14.9 ps worst (tile 7) | `flow/rqu_top/flat_timing.tcl`, capture |
| Routing and DRC | no violation | 0 at both levels | `signoff` routing and drc |

The SIG_W sizing and the first routed tile are recorded in
`runs/rqu_tile_synthesis.rst` and `runs/rqu_tile_trial.rst`.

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
corner a session), the top (through its two ECO rounds, the bump feed points
and the flat timing check) and the hand-off folder `build/handoff`. `make
signoff` then runs `signoff run --record` on both levels and the project's
own checks (`make own-checks`: scan shift, SLVT share, IR sum and the final
floorplan check). `make scripts-test` runs those checks on failing inputs
from `tests/cases/`. Each flow stage reruns only when the content of its
inputs changes.

## Closed

- Specification, interface, numerics, constraints and review documents.
- Bit-exact reference model, full-size RTL (SIG_W 20) and the self-checking
  testbench, with coverage and mutants in CI.
- Both levels routed to GDS; the tile signed off in both modes.
- Own checks: scan shift simulation, four-state reset simulation, SLVT
  share, IR sum, floorplan and channel check, flat timing in func, shift
  and capture.

## Open

- Top timing and slew on drain inputs (`signoff/pending`). The drain-port
  registers of slices 4 to 7 were placed 114 to 248 um from their pins at
  the south edge, against the 30 um planned for stage 1. Two ECO rounds moved
  the misses but cannot shorten the wires. The fix is a placement region for
  the drain-port registers at the south end of the spine, and a new top run.
- The tile has not been rebuilt with commit aee379c (scan-out buffers placed
  in the core at stitching), so `make` from a clean checkout gives a tile
  that has not itself been through sign-off.
- Two tile mutants survive (a bit of the alignment mask and bit 0 of the
  no-exponent constant in the lane maximum). The bars pass, but no test
  catches them yet.
- The top floorplan targets of `make top-check` still hold the die of an
  earlier tile size, and that check is not in CI. `scripts/floorplan_check.tcl`
  is the one run on the final top.
- The flat check in shift holds `scan_en` at 1 on the flip-flops' SE pins
  rather than at the port, because OpenSTA passes no edge through a clock gate
  whose SE is held at 1. In capture it leaves the SI pins out, which scan_en
  0 makes don't-care.
- The ECO rounds rebuild their databases but not their tile views. The
  tile's ECO adds delay cells on paths inside the tile only, and the views
  are from the routed tile before it.

## RTL freeze

The RTL is frozen at commit 7cb3498 (specification, section 11). Later RTL
changes need a reason from a report, a review or a failing test.
