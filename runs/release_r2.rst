..
   ============================================================================
   release_r2.rst : Release run R2, one start of make signoff at one commit
   ============================================================================

==================
Release Run R2
==================

R2 is the release run of both levels. ``make signoff RUN=R2`` was started
once, at 14:35:07 UTC on 2026-12-23, in a fresh clone at commit c6dbcd8,
with ``build/`` a link to an empty folder and 8 threads. It built the tile
and the top to GDS with their ECO stages, ran ``signoff run --record`` on
both levels, the project's own checks and the hand-off, and ended at
17:03:56 with exit 0. ``signoff run --release`` ran on both levels from the
same build. The earlier runs R0 and R1 are recorded in
``runs/release_r1.rst``; R1 was two starts at two commits, which R2
replaces.

1. Verdicts
===========

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
build, ``make tile top``                           14:35:07 to 16:29:10, every stage once
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (16:29:10 to 16:35:49)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF PASS, 29 passed (16:35:49 to 16:56:25)
own checks (``make -k own-checks``)                all pass (16:56:25 to 17:03:55): scan shift of all
                                                   40 chains, SLVT share, IR sum, floorplan of both
                                                   levels, flat timing in func (27 items), shift
                                                   (43) and capture (51), 0 failed
hand-off (``make handoff``)                        30 files at 17:03:56, manifest of run R2 at
                                                   c6dbcd8, checkout clean
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (15:31:11 to 15:44:07,
                                                   once the tile's views were written)
``signoff run signoff/rqu_top.toml --release``     SIGNOFF PASS, 30 passed (16:29:12 to 17:06:43)
=================================================  ===================================================

The two ``SIGNOFF PARTIAL`` lines in the log are the ECO stages' own
``signoff run --only parasitics``, which extract the routed database for
the ECO round; they sign nothing off.

2. Figures
==========

=========================================  ====================================================
Figure                                     R2
=========================================  ====================================================
Tile setup / hold                          +13.0 ps (SS) / +4.1 ps (FF)
Tile die, utilization                      4,777.6 um2 (69.12 um square), 61.53%
Top setup / hold                           +59.8 ps (SS, func) / +1.0 ps (FF, shift)
Top slew, capacitance                      0.315 ns worst of 0.32 (SS); 15.2 fF of 23.04
Top clock slew                             55.7 ps worst of 60 (TT)
Top die, utilization                       82,348 um2 (281.88 x 292.14 um), 50.16%
Power (TT, workload)                       tile 13.83 mW, unit 135.16 mW
IR drop, tile                              VDD 0.1319% at ``clkbuf_1_1__f_stage7_clk``,
                                           VSS 0.1469% at ``clkbuf_1_1__f_stage4_clk``
IR drop, top                               VDD 1.2063% at ``u_drain_port/_2632_`` (174.285,
                                           7.29), VSS 1.1823% at ``hold13324`` (105.489, 4.32)
IR drop, sum of levels                     VDD 1.338%, VSS 1.329% at 1.0x; 1.673%, 1.661% at 1.25x
Cells                                      173,820 without taps and fill; SLVT 0.44%
Scan                                       36 top chains and 4 tile chains shift
Flat: stage 1 to tile, hold / setup        +49.6 ps (FF) / +153.6 ps (SS)
Flat: element to spine, hold / setup       +44.8 ps / +387.0 ps
Flat: exponent loop, hold / setup          +31.7 ps / +73.3 ps
Flat: ring shadows in capture, hold        +23.8 ps (tile 5)
clk to ring_clk at the tile pins (flat)    -21.5 ps (tile 1) to +25.4 ps (tile 0), limit 60 ps
Top ECO round                              19 hold buffers and 3 ring clock buffers, 475 nets
                                           routed again; hold -8.9 ps before and +6.0 ps after
                                           at FF on its own reading
Mutants, ``--record`` (tile bench added)   tile 30 of 30, top 30 of 30; control 20 of 20 each
Mutants, ``--release`` (own bench)         tile 29 of 30, top 30 of 30; control 20 of 20 each
Stage 1 from its pin, after global place   22.5 um farthest, 0 over 30 um (``make top-check``
                                           on the R2 build after the release run)
=========================================  ====================================================

Every figure of both ``report.json`` files of the recorded sign-off equals
R1's but the RTL simulation time, and ``runs/signoff.csv`` as written by
``--record`` equals the committed one. Of the 30 hand-off files, 19 are
byte for byte R1's. The two GDS files differ from R1's only in the date
fields of their library and structure headers (compared record by record
with a short script outside the repository), the six SPEF files only in
their ``*DATE`` line, and the three Liberty views hold the same lines in
another order: one output pin's timing groups from ``clk`` and from
``ring_clk`` come in the other order. The flow is deterministic at a fixed
thread count.

3. Stage times
==============

From ``scripts/stage_times.py --build build --start 2026-12-23T14:35:07Z``
on the R2 build. The tile's release run (4 threads) ran beside the top's
stages from floorplan to route, and the top's release run beside its
recorded sign-off and the own checks.

==========  ==========  =========  ===========
Level       Stage       Wall time  Peak memory
==========  ==========  =========  ===========
rqu_tile    synth       0.9 min    0.3 GB
rqu_tile    floorplan   0.6 min    0.6 GB
rqu_tile    gplace      1.0 min    0.8 GB
rqu_tile    place       1.0 min    0.7 GB
rqu_tile    cts         1.2 min    0.9 GB
rqu_tile    grt         1.8 min    1.1 GB
rqu_tile    route       25.2 min   15.6 GB
rqu_tile    final       1.2 min    1.2 GB
rqu_tile    eco         13.2 min   8.7 GB
rqu_tile    views       0.5 min    not logged
rqu_top     synth       0.2 min    0.3 GB
rqu_top     floorplan   1.1 min    0.8 GB
rqu_top     gplace      2.6 min    1.4 GB
rqu_top     place       2.3 min    1.0 GB
rqu_top     cts         1.5 min    1.2 GB
rqu_top     grt         3.7 min    1.9 GB
rqu_top     route       24.3 min   26.6 GB
rqu_top     final       5.2 min    3.1 GB
rqu_top     eco         26.7 min   27.1 GB
rqu_top     sources     0.0 min    not logged
==========  ==========  =========  ===========

The build took 114.1 min, the two recorded sign-off runs 27.3 min and the
own checks with the hand-off 7.5 min: ``make signoff`` took 2 h 28 min 49 s
from an empty folder, a third of a session.

4. Checks Run on the R2 Build Afterwards
========================================

- ``make top-check`` on the placed top: every item passes; stage 1 lies
  22.5 um at most from its pins.
- ``make top-image-routed``: the picture of the README, with the same
  pixels as R1's.
- ``scripts/strap_tracks.py`` (commit 7a3317f, later than R2's) on the
  tile's ECO database, for the specification, section 8.6: M5 1395 core tracks, 484 under
  the straps, 980 within 0.072 um of them; M6 1046, 310 and 450; no signal
  wire or via pad closer than 0.072 um to a strap (nearest 0.072 um on M5,
  0.079 um on M6). ``make own-checks`` runs it from that commit on.

5. Open
=======

- The top's worst hold is +1.0 ps at FF in shift, against the ECO round's
  own reading of +6.0 ps: the round times its new wires by estimate.
- The release count of tile mutants is 29 of 30: mutant 22 is not visible
  at any top-level port, and the design's own bench alone counts there.
