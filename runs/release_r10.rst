..
   ============================================================================
   release_r10.rst : Runs R9, T5 and R10 of release 1.3
   ============================================================================

===============================
Release Runs R9, T5 and R10
===============================

R8 (``runs/release_r8.rst``) failed the top's sign-off on the clock slew of
four row pipe registers, 153.56 ps at TT against 60, behind a leaf of the
clock tree that reached 138 um. Commit 9fd80b2 made the leaf split of
``flow/rqu_top/clock_leaves.tcl`` ignore the tree builder's dummy loads.
This record gives the runs that followed, up to the release run R10.

1. Run R9 and Trial T5
======================

R9 was ``make signoff RUN=R9`` in a fresh clone with ``build/`` a link to
an empty folder and the lock folder beside it. Its first start, at commit
84cbed2 (19:39 UTC on 2026-12-25), was stopped in the tile's floorplan:
``signoff/pending`` still held the clock slew row, and a trial row over a
passing check showed that sign-off then fails ``design``:

::

   FAIL  design       14 of 15 items passed, 7 s
           fail pending/*: nothing fails under the pending row rqu_tile:design: remove the row

Commit f824424 took the row out, and R9 started again at 19:40:35.

T5 was a preview of the top at f824424, ``make top`` in a second clone
whose build folder held a copy of R8's tile (R8's tile inputs are those of
f824424, so the tile was not rebuilt), on the same 8 threads. Its tree
stage logged the new splits:

::

   [INFO FLW-0977] clock_leaves: clknet_3_2_0_u_row_pipe\/pipe_clk reaches 140.3 um; u_row_pipe/clkleaf_buf10268 drives 2 of its sinks from (101.95, 149.31) um
   [INFO FLW-0977] clock_leaves: clknet_3_2_0_u_row_pipe\/pipe_clk reaches 140.3 um; u_row_pipe/clkleaf_buf10269 drives 2 of its sinks from (102.11, 180.50) um
   [INFO FLW-0977] clock_leaves: clknet_3_2_0_u_row_pipe\/pipe_clk reaches 140.3 um; u_row_pipe/clkleaf_buf10270 drives 2 of its sinks from (103.79, 259.47) um
   [INFO FLW-0978] clock_leaves: 17 buffers added on leaf nets.

The split moved the long wire but did not shorten it: ``clkbuf_3_2_0`` and
``clkbuf_3_3_0`` at y = 122 um now drove the new buffers up to 140 um
away. On T5's global route database, with the global route estimate at TT,
the clock slew at the inputs of the far buffers was 188.6 ps
(``clkleaf_buf10270``), 131.5 ps (``clkleaf_buf10274``) and 127.3 ps
(``clkleaf_buf10269``). Both runs were stopped at 20:10, R9 in the tile's
detailed route and T5 in the top's.

Commit 80b326f feeds each split-off buffer that lies farther than the
reach (45 um) from the leaf's buffer through repeaters spaced evenly on the
line between the two. On T5's tree stage database with the split buffers
removed, and the placement estimate at TT, the worst row pipe clock pin
went from 166.4 ps with 9fd80b2's split to 31.0 ps with 11 repeaters.

T5 was then run on from its placement at 80b326f (from 20:12). Its tree
stage added 17 buffers and 11 repeaters, global route had no overflow, and
the worst row pipe clock pin read 36.1 ps on the global route estimate.
Sign-off's ``clocks`` on its base route (``--only clocks`` with
``top_result`` set to the base results) passed:

::

   PASS  clocks       13 of 13 items passed, 350 s
   slew/func/TT | 31.265 ps (at most 60), u_ring_top/u_cancel_sync/sync_out$_DFF_P_/CLK; 0 of 2924 pins over

Its ECO read hold at -2.3 ps and setup at +22.5 ps with 3 slew misses
before round 1, and hold at +5.4 ps and setup at +25.0 ps with none
before round 2, which ended the loop.

2. Run R10
==========

R10 is the release run of release 1.3: ``make signoff RUN=R10`` at commit
80b326f in a fresh clone with ``build/`` a link to an empty folder and the
lock folder beside it, on 8 threads for each level's flow and 4 jobs for the
tile's sign-off beside the top's build. It started at 20:12:19 UTC on
2026-12-25 and ended at 23:17:03 with exit 1, because the own floorplan
check failed on the tile's utilization. ``signoff run --release`` was then
run on both levels from the same build, each with its own ``--out``.

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
build, ``make tile top``                           20:12:19 to 22:42:18; the tile's detailed route
                                                   25.8 min, its ECO 45.6 min in three rounds; the
                                                   top's detailed route 23.0 min, its ECO 25.4 min in
                                                   two rounds
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (21:33:47 to 21:48:19,
                                                   4 jobs)
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (21:58:53 to 22:14:11,
                                                   4 jobs)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF PASS, 29 passed (22:42:18 to 22:58:46,
                                                   8 jobs)
``signoff run signoff/rqu_top.toml --release``     SIGNOFF PASS, 30 passed (23:03:04 to 23:21:59,
                                                   8 jobs)
own checks (``make -k own-checks``)                22:58:46 to 23:12:24; scan shift of all 40
                                                   chains, SLVT share, IR sum, strap tracks, views
                                                   check at SS, FF and TT and flat timing in func
                                                   (27 items), shift (43) and capture (51) pass;
                                                   the floorplan check fails on the tile's
                                                   utilization
hand-off (``make handoff``)                        33 files at 23:17:03, manifest naming run R10 and
                                                   commit 80b326f, dirty with the ``runs/signoff.csv``
                                                   that ``--record`` rewrote
=================================================  ===================================================

2.1 Tile
--------

The tile's inputs are those of R8, and every figure of its sign-off equals
R8's: setup +8.0 ps at SS, hold +4.0 ps at FF, 2,904.3 um2 of cells and
14.38 mW. Its ECO took the same three rounds: round 1 resized the
``scan_en`` input buffer ``input306`` from BUFx8 to BUFx16f for 14 slew
misses and routed every net again after DRT-1231, round 2 repaired hold
from 1.7 ps, and round 3 read 4.0 ps and ended the loop. At release its
mutants are 29 of 30 and 19 of 20 in control logic, with R8's survivors 21
and 105, which no top port can show.

2.2 Top
-------

The tree stage logged the same 17 buffers and 11 repeaters as T5, and
the ECO read the same hold and setup as T5's before each of its two rounds
(-2.3 ps and +22.5 ps, then +5.4 ps and +25.0 ps). Round 1 resized three inverters of the
drain port (``_2960_``, ``_2937_``, ``_2986_``, INVx2 to INVx4) for the
three slew misses and added 41 hold cells, with an incremental route that
ended with no DRT-1231:

::

   [INFO FLW-0961] ECO added 41 cells and moved or resized 3, rerouting 1209 nets of these, the 111 cells on their nets and 914 neighbouring cells.
   [INFO FLW-0962] After the ECO: hold 6.114359043525513 ps at FF, setup 22.47491091110713 ps at SS.
   [INFO FLW-0965] Hold 5.373118638172677 ps at every corner meets 5 ps with no slew or capacitance miss, so this round changes nothing.

Sign-off's ``clocks`` check passes with 31.27 ps of clock slew at TT, worst
at ``u_ring_top/u_cancel_sync/sync_out``, where R8 had 153.56 ps on the row
pipe. The routed top is ``runs/pictures/rqu_top_routed_r10.png``. Its
figures from its sign-off report are given in the following table beside
R6's and R8's.

=========================================  ======================  ======================  ======================
Figure                                     R6                      R8                      R10
=========================================  ======================  ======================  ======================
Setup, worst (SS, ``func``)                +28.7 ps                +9.2 ps                 +25.0 ps
Hold, worst (FF)                           +3.8 ps (``shift``)     +4.4 ps (``shift``)     +5.4 ps (``func``
                                                                                           and ``shift``)
Slew, worst (SS)                           0.3152 ns               0.3152 ns               0.3194 ns
Capacitance, worst                         15.74 fF of 23.04       10.92 fF of 23.04       14.97 fF of 23.04
Port skew, clk at SS                       35.2 ps                 32.4 ps                 31.7 ps
Clock slew (TT)                            33.3 ps                 153.56 ps (fails)       31.27 ps
IR drop, VDD / VSS                         0.969% / 1.603%         1.023% / 1.553%         1.068% / 1.559%
Power, unit (TT, workload)                 134.27 mW               138.81 mW               138.98 mW
Die, own cells                             64,995.3 um2; 14,594    64,995.3 um2; 14,696    64,995.3 um2; 14,730
Coverage, mutants at release               100/99.0%; 30 of 30     100/99.0%; 49 of 50     100/99.0%; 30 of 30,
                                                                                           control 19 of 20
Routing, DRC                               0 and 0                 0 and 0                 0 and 0
=========================================  ======================  ======================  ======================

2.3 Own Checks and Census
-------------------------

=========================================  ==============================================================
Check                                      R10
=========================================  ==============================================================
Scan shift                                 all 40 chains; tile 723, 723, 724 and 326, top 919, 920, 920
                                           and 165
SLVT share                                 0.54% of 185,066 cells (tile 0.49%, top 1.14%)
IR sum, 1.0x / 1.25x                       VDD 1.195% / 1.493%, VSS 1.698% / 2.123%
Floorplan                                  fails: tile utilization 65.26% against 62 +/- 1%; the
                                           top's channels and outlines pass
Strap tracks, views                        pass; views 0.00 ps on 1,236 arcs at SS, FF and TT
Flat timing                                func 27, shift 43, capture 51 items, 0 failed; stage 1 to
                                           tile hold +52.7 ps at FF, setup +122.4 ps at SS; tile clk
                                           to ring_clk in test +25.1 to -27.6 ps (limit 60)
Stage 1 from its pin (``make top-check``)  26.4 um after global placement, 27.5 um placed
Cells on the drain inputs                  4,226 (4,145 HB4xp67, 81 BUFx2), at most 3 deep
=========================================  ==============================================================

The tile's utilization is R8's, and ``signoff/pending`` gives the reason
and the area account: the outline is held by the locked die area, and the
hold buffers on the tile's scan paths take 167 um2 of the 309 um2 that the
tile gains from placement to its ECO.

3. Not Run or Unmet
===================

* The tile's utilization target of 62 +/- 1%, listed in
  ``signoff/pending``. No run has tried to bring the tile's cells down by
  the 100 um2 or so that 63% needs.
* R9 did not reach a sign-off. T5 built the top on R8's tile and was
  signed off only to preview R10; its ``levels`` and ``record`` items
  failed there, because its build held no sign-off of its own tile.
