..
   ============================================================================
   release_r6.rst : Release run R6 of release 1.1
   ============================================================================

=================
Release Run R6
=================

R6 is the release run of release 1.1. ``make signoff RUN=R6`` was started
once, at 13:05:06 UTC on 2026-12-24, in a fresh clone at commit bf1cb71 on
a new machine of the same kind, with ``build/`` a link to an empty folder
and 8 threads for each level's flow. It built both levels to GDS with their
ECO stages, signed off the tile beside the top's build, signed off the top,
ran the own checks and collected the hand-off, and ended at 18:52:29 with
exit 0. ``signoff run --release`` was then run on both levels from
the same build, each with its own output folder. Commit bf1cb71 differs from
R5b's commit 04bf7c2 in the run records and the README only.

1. Verdicts
===========

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
build, ``make tile top``                           13:05:06 to 17:44:22, every stage once
                                                   (the tile's detailed route 53 min, the top's
                                                   50 min; the top's ECO 101 min in
                                                   two rounds)
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (14:43:18 to 15:08:04,
                                                   beside the top's build, 4 jobs);
                                                   ``runs/signoff.csv`` unchanged
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (15:08:20 to 15:35:29,
                                                   beside the top's build, 4 jobs)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF PASS, 29 passed (17:44:22 to 18:21:43,
                                                   8 jobs); ``runs/signoff.csv`` unchanged
own checks (``make -k own-checks``)                every one passes (18:21:43 to 18:44:07): scan
                                                   shift of all 40 chains, SLVT share, IR sum,
                                                   floorplan of both levels, strap tracks, views
                                                   check at SS, FF and TT (1,236 arcs each at
                                                   0.00 ps), flat timing in func (27 items),
                                                   shift (43) and capture (51), 0 failed
hand-off (``make handoff``)                        33 files at 18:52:29, manifest naming run R6
                                                   and commit bf1cb71 (clean); stand-alone SDC
                                                   comparisons 0 failed at both levels
``signoff run signoff/rqu_top.toml --release``     SIGNOFF PASS, 30 passed (18:26:07 to 19:04:29,
                                                   8 jobs, beside the own checks and hand-off)
=================================================  ===================================================

The tile's figures equal R5's: setup +13.0 ps at SS, hold +4.1 ps at FF,
18,080 cells after synthesis, 2,737.2 um2 of cells on its 4,777.6 um2 die,
13.831 mW over the workload. At release its mutants are 29 of 30, with
survivor 22 (a constant's bit 0 in ``rqu_tile_maximum``) not visible at any
tile port, as in every release run since R2.

2. The Top
==========

The top's flow repeated R5's and its ECO R5b's: the same 2,068 vertical
guides across the cut above the stage-1 band with no overflow (the map is
``runs/pictures/rqu_top_congestion_r6.png``), hold at FF of +0.39 ps before
the first ECO round, the same two clock pin moves, four tile scan input
delay cells and one resized inverter, a full reroute after DRT-1231, and a
second round that read +5.88 ps at every corner and settled:

::

   rqu_top: ECO round 1
   [INFO FLW-0960] Before the ECO: hold 0.3854694356901142 ps at FF, setup 27.901459032553387 ps at SS.
   [INFO FLW-0987] eco_port_clock: 2 clock pin moves over 2052 drain port registers.
   [INFO FLW-0978] eco_scan_inputs: 4 delay cells ahead of tile scan inputs under 40 ps.
   [INFO FLW-0961] ECO added 29 cells and moved or resized 1, rerouting 1015 nets of these, the 78 cells on their nets and 532 neighbouring cells.
   [WARNING FLW-0964] The incremental route stopped (DRT-1231); every signal net is routed again.
   rqu_top: ECO round 2
   [INFO FLW-0960] Before the ECO: hold 5.875022714035604 ps at FF, setup 28.713809222917604 ps at SS.
   [INFO FLW-0965] Hold 5.875022714035604 ps at every corner meets 5 ps with no slew or capacitance miss, so this round changes nothing.

The top's figures from its sign-off report are given in the following
table. The routed top (``make top-image-routed``) is
``runs/pictures/rqu_top_routed_r6.png``.

=========================================  ======================================================
Figure                                     R6
=========================================  ======================================================
Setup, worst (SS, ``func``)                +28.7 ps
Hold, worst (FF, ``shift``)                +3.8 ps (``func`` at FF +5.9 ps)
Slew, worst (SS)                           0.3152 ns at ``u_drain_port/_2641_/Y`` (at most 0.32)
Capacitance, worst (FF)                    15.74 fF of 23.04 at ``u_block1_combiner/_345_/Y``
Port skew, clk at SS                       35.2 ps at ``u_row_packer/g_slice[1].slice_data[1]``,
                                           0 of 2,583 port registers over 47.15 ps
Clock slew (TT)                            33.3 ps
IR drop, VDD                               0.969% at
                                           ``clkbuf_1_0__f_u_drain_port/g_slice[0].slice_clk``
                                           (77.652, 6.75)
IR drop, VSS                               1.603% at ``u_drain_port/_2561_`` (101.439, 3.24)
Power, unit (TT, workload)                 134.27 mW (tiles 110.65, own 23.62), 44,264 pins
Die, cells                                 64,995.3 um2; 14,594 cells, 2,213.4 um2
Coverage, mutants                          lines 100%, branches 99.0%; 30 of 30
Routing, DRC                               0 router violations, 0 DRC violations
=========================================  ======================================================

3. Cells on the Drain Inputs
============================

``scripts/drain_input_cells.tcl`` counts the cells of one signal input and
one output that hold no state between the 2,048 ``drn_data`` ports and
stage 1. On R6's databases:

=========================  ========================================  ===========
Database                   Cells                                     Deepest
=========================  ========================================  ===========
``3_place.odb``            2,048 ``HB4xp67`` (port delay cells)      1
``4_cts.odb``              4,101 ``HB4xp67``                         3
base ``6_final.odb``       4,118 (4,101 ``HB4xp67``, 17 ``BUFx2``)   3
ECO ``6_final.odb``        4,118 (4,101 ``HB4xp67``, 17 ``BUFx2``)   3
=========================  ========================================  ===========

Against 4,096 in run N2 (``runs/rqu_top_n1.rst``, section 3) and
about 4,400 in release 1.0 (R2's census), the count is unchanged by the
narrower spine, as that run's record expected: the cause is the derates on
the stage-1 clock latency with no common path removed, which the
specification's budgets set.

4. Time
=======

``python3 scripts/stage_times.py --start 2026-12-24T13:05:06Z`` on R6's
build gives 279.3 min of stages, of which the tile's detailed route took
53.5 min, its ECO 27.4 min, the top's detailed route 50.1 min and its ECO
101.4 min (one full reroute after DRT-1231, then the settling round). The
top's sign-off took 37 min, most of it in ``drc`` (2,235 s from its start), the own checks
22 min and the hand-off 8 min: 5 h 47 min from start to hand-off. The test
command ``make ci`` ran beside the tile's flow in the first 45 min, on a
clone of the same commit, and the tile's ``--release`` beside the top's
build.

5. Not Run
==========

The tile's databases of R6 were not compared file by file with R5's, whose
build was on another machine; their sign-off figures are equal
(``runs/signoff.csv`` is unchanged by both levels' ``--record``).
