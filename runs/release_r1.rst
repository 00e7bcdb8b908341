..
   ============================================================================
   release_r1.rst : Release run R1 of both levels from an empty build folder
   ============================================================================

==============================================
Release Run R1 and Its Trial Build R0
==============================================

``make signoff`` builds both levels to GDS with their ECO stages, runs
``signoff run --record`` on each, the project's own checks (scan shift, SLVT
share, IR sum, floorplan, flat timing) and collects the hand-off folder. Two
builds were made on this machine at 8 threads, each in a build folder that
started empty: R0, which found the last faults of the flow, and R1, the
release run.

1. Build R0
===========

R0 started with ``make tile`` at commit bcb99e4 and went on with ``make
signoff``, which was started again at each fix below. The tile stages ran
once; each later start rebuilt only the stages whose inputs had changed.

========================  ========  ==================================================
Start (UTC)               Commit    Outcome
========================  ========  ==================================================
06:23:42, ``make tile``   bcb99e4   tile to its views, 53.7 min (detailed routing
                                    28.3 min, beside the T4 trial on 7 threads)
07:17:41, signoff         07c971a   stopped at 07:26 in the top's placement: the
                                    ``scan_clk`` port buffer is dont_touch, and
                                    ``global_connect`` skipped it (ODB-0383), so its
                                    supplies stayed open; fixed in b0830ba
07:27:00, signoff         b0830ba   stopped at 08:03 in the top's ECO round:
                                    ``u_tile*`` also matched the tile clock pin
                                    buffers (STA-0130); fixed in e482428
08:11:33, signoff         e482428   build ended 08:35:03; tile SIGNOFF PASS; top
                                    SIGNOFF FAIL on ``clocks`` and ``electrical``;
                                    own checks pass; hand-off collected at 09:04:42
========================  ========  ==================================================

``signoff/pending`` lost its last row (commit 71dc826) before the sign-off
step of the last start, once the routed top had passed ``electrical``.

1.1 The top before and after its ECO round
------------------------------------------

Sign-off was also run on the routed database before the ECO round
(``--only parasitics,slack,electrical`` and ``--only parasitics,clocks``):

==========================  =================================  =================================
Check                       Routed, before the ECO round       After the ECO round
==========================  =================================  =================================
Setup, worst                +64.5 ps (SS)                      +63.2 ps (SS)
Hold, worst                 -6.4 ps (FF, shift), 5 endpoints   +3.6 ps
Slew                        0 pins over; worst 0.316 ns (SS)   10 pins over; 0.390 ns at SS
                                                               (``u_row_packer/_2106_/A2``)
Capacitance                 0 pins over                        0 pins over
Port buffers                pass                               pass
Clock slew                  3 pins, 62.6 ps at TT (limit 60)   3 pins, 62.7 ps at TT
==========================  =================================  =================================

The round repaired slew to 70% of the limit on estimates of its new wires
(19 buffers, 27 cells resized) and then routed every net again. The new
repeaters ``wire145*`` drove wires that the extraction gave more than the
estimate, and 10 pins broke the limit where none had before. The round now
repairs hold alone, keeps the old cells in place, and routes only the
touched nets with the nets around their pins (commit 686e308).

The clock slew miss was already in the routed database: one leaf of
``u_row_pipe/pipe_clk`` drove 14 row-pipe registers spread over 90 um from a
buffer 67 um from the nearest of them. ``flow/rqu_top/clock_leaves.tcl``
now groups the sinks of every flip-flop leaf that reaches farther than 45 um
and gives each far group a buffer of its own (commit 911f1ae).

1.2 Flat timing of R0
---------------------

The flat check passed in every mode on the R0 databases, the first time in
any run: the tile clock pin buffers removed the T3 miss.

=====================================  ============  ============
Item                                   T3            R0
=====================================  ============  ============
Stage 1 to tile, hold at FF            -34.2 ps      +49.7 ps
Ring shadows in capture, hold at FF    -8.5 ps       +19.2 ps (tile 5)
clk to ring_clk at the tile pins       -40.2 ps      +26.4 ps (tile 6, SS)
Exponent loop, setup / hold, worst     +79.1 / +6.2  +72.7 / +33.6 ps
Element to spine, setup / hold         --            +347.3 / +44.4 ps
=====================================  ============  ============

2. Release Run R1
=================

R1 started at 09:02:33 with ``make signoff RUN=R1`` in a fresh clone at
commit 911f1ae, with ``build/`` a link to an empty folder, at 8 threads. It
built the tile and the top to the top's routed database and then stopped
at 10:28:24, before the top's ECO round: sign-off's extraction found no
parasitics for ``u_row_pipe/clkleaf12050``, a net of the new clock leaf
split that had taken the name of the split's first buffer (``insert_buffer``
numbers both names from one counter). Commit ce7fc35 gave buffers and nets
prefixes of their own, and ``make signoff RUN=R1`` started again at
10:34:51 in the same build folder; it rebuilt the top from its clock tree
onward, since only that stage's inputs had changed, and ended at 11:55:13
with exit 0. The tile stages ran once, at 911f1ae; their inputs are the
same at ce7fc35. So R1 is one build folder that started empty, but two
starts of ``make signoff`` at two commits, not one.

The tile's views of R1 are byte for byte those of R0 (LEF, three Liberty
files, netlist), as the flow is deterministic at a fixed thread count.

2.1 Verdicts
------------

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (11:25:08 to 11:30:40)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF PASS, 29 passed (11:30:40 to 11:48:25)
own checks (``make own-checks``)                   scan shift of all 40 chains, SLVT share, IR sum,
                                                   floorplan of both levels, flat timing in func,
                                                   shift and capture: all pass (11:48:25 to 11:55:12)
hand-off (``make handoff``)                        collected at 11:55:13, manifest of run R1 at
                                                   ce7fc35; the checkout held ``runs/signoff.csv``
                                                   as written by ``--record``
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (09:52:58 to 10:04:44,
                                                   on the tile of the same build)
``signoff run signoff/rqu_top.toml --release``     SIGNOFF PASS, 30 passed (11:42 to 12:04:40)
=================================================  ===================================================

2.2 Figures
-----------

=========================================  ====================================================
Figure                                     R1
=========================================  ====================================================
Tile setup / hold                          +13.0 ps (SS) / +4.1 ps (FF)
Tile die, utilization                      4,777.6 um2 (69.12 um square), 61.53%
Top setup / hold                           +59.8 ps (SS, func) / +1.0 ps (FF, shift)
Top slew, capacitance                      0.315 ns worst of 0.32 (SS); 15.2 fF of 23.04
Top clock slew                             55.7 ps worst of 60 (TT)
Top die, utilization                       82,348 um2 (281.88 x 292.14 um), 50.16%
Power (TT, workload)                       tile 13.83 mW, unit 135.16 mW
IR drop, sum of levels                     VDD 1.338%, VSS 1.329% at 1.0x; 1.673%, 1.661% at 1.25x
Cells                                      173,820 without taps and fill; SLVT 0.44%
Flat: stage 1 to tile, hold / setup        +49.6 ps (FF) / +153.6 ps (SS)
Flat: element to spine, hold / setup       +44.8 ps / +387.0 ps
Flat: exponent loop, hold / setup          +31.7 ps / +73.3 ps
Flat: ring shadows in capture, hold        +23.8 ps (tile 5)
clk to ring_clk at the tile pins (flat)    -21.5 ps (tile 1) to +25.4 ps (tile 0), limit 60 ps
Top ECO round                              19 hold buffers and 3 ring clock buffers, 475 nets
                                           routed again, no DRT-1231; hold +6.0 ps at FF
                                           on its own reading
Mutants (release: the design's own bench)  tile 29 of 30, top 30 of 30
Stage 1 from its pin, after global place   22.5 um farthest, 0 over 30 um (``make top-check``,
                                           run on the R1 build after the release run)
=========================================  ====================================================

2.3 Stage times
---------------

From ``scripts/stage_times.py --start 2026-12-23T09:02:33Z --restart
2026-12-23T10:34:51Z`` on the R1 build. The top's place stage ended at
09:54:59 and its tree began only at the second start, so the gap between
them is not counted. The flat stage's time holds both sign-off runs, which
ran before it.

==========  ==========  =========  ===========
Level       Stage       Wall time  Peak memory
==========  ==========  =========  ===========
rqu_tile    synth       0.8 min    0.3 GB
rqu_tile    floorplan   0.6 min    0.6 GB
rqu_tile    gplace      0.9 min    0.8 GB
rqu_tile    place       1.0 min    0.7 GB
rqu_tile    cts         1.1 min    0.9 GB
rqu_tile    grt         1.8 min    1.1 GB
rqu_tile    route       23.5 min   15.5 GB
rqu_tile    final       1.2 min    1.2 GB
rqu_tile    eco         13.2 min   8.7 GB
rqu_tile    views       0.5 min    not logged
rqu_top     synth       0.2 min    0.3 GB
rqu_top     floorplan   1.2 min    0.8 GB
rqu_top     gplace      3.8 min    1.4 GB
rqu_top     place       2.6 min    1.0 GB
rqu_top     cts         1.8 min    1.2 GB
rqu_top     grt         3.6 min    1.9 GB
rqu_top     route       19.7 min   26.3 GB
rqu_top     final       3.3 min    2.9 GB
rqu_top     eco         21.9 min   27.3 GB
rqu_top     flat        30.1 min   not logged (both sign-off runs included)
==========  ==========  =========  ===========

The stages take 132.8 min; with the two sign-off runs (23.3 min) and the
own checks (6.8 min) a whole ``make signoff`` takes about 2 h 15 min at 8
threads, well inside a session.

2.4 Open
--------

- The top's worst hold is +1.0 ps at FF in shift, against the ECO round's
  own reading of +6.0 ps: the round times its new wires by estimate.
- R1 was two starts of ``make signoff`` at two commits. The single start
  at one commit from an empty folder is run R2 (``runs/release_r2.rst``),
  whose figures equal R1's.
