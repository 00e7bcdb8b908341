..
   ============================================================================
   release_r8.rst : Runs R7 and R8 of release 1.3
   ============================================================================

=========================
Release Runs R7 and R8
=========================

Release 1.3 is the first layout of the RTL with the unsigned zero elements
(commit f530c78) and with a commit's application whole under either reset
(commits 7dca15a and 82dd62a). Both runs are one ``make signoff`` in a fresh
clone with ``build/`` a link to an empty folder, on 8 threads for each
level's flow and 4 for the tile's sign-off beside the top's build.

1. Run R7
=========

R7 was the first full build of release 1.3, ``make signoff RUN=R7`` in a
fresh clone at commit 66bf408 with ``build/`` a link to an empty folder,
started at 13:09:58 UTC on 2026-12-25. Two earlier starts, at 7dca15a and
82dd62a, were stopped in the tile's synthesis and routing: the tile's own
bench sent a read of COMMIT where the tile's staged registers need a write,
and the top bench's reset sweeps were not yet in.

The tile routed with its datapath unchanged and 130 more flip-flops (2,496,
the ring chain 326 long against 196), and its sign-off found one failure:

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 16 pins over; worst place989/A 0.3375 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   PASS  crossings    3 of 3 items passed
         note: listed with a reason, and not verified: other/u_ring.g_scale[*].staged
   SIGNOFF FAIL rqu_tile (not signed off): 25 passed; failed: electrical

All 16 pins are on the net that the ``scan_en`` input buffer drives
(seven buffers, ``place986``, ``place989`` to ``place993`` and
``place1061``, and the SE pins of nine flip-flops). The routed
tile already had 14 of them before its hold ECO, which repairs hold only;
its incremental route then stopped on DRT-1231 and routed every net again.
R6's tile had none. The tile's ECO was made a loop like the top's (commit
767dc07): each round starts from sign-off's extraction of the one before,
gives the driver of each slew or capacitance miss twice its drive, and the
first round that finds hold at 3 ps or more with no miss ends it. R7 was
stopped in the top's first ECO round, once the tile's fix had started as
R8.

The following table gives R7's tile figures from its sign-off report
beside R6's.

===========================  ========================  ========================
Figure                       R6                        R7
===========================  ========================  ========================
Setup, worst (SS)            +13.0 ps                  +4.1 ps (``stage4_product``
                                                       to ``xp_max``)
Hold, worst (FF)             +4.1 ps                   +0.8 ps
Cells after synthesis        18,080                    19,389
Flip-flops                   2,366                     2,496
Cell area                    2,737.2 um2               2,902 um2
Power over the workload      13.83 mW                  14.37 mW
Mutants, coverage            30 of 30, 100/100%        30 of 30, 100/100%
===========================  ========================  ========================

The top's base flow ran to its final report: global route without overflow,
hold at FF -8.7 ps and setup at SS +7.1 ps on sign-off's extraction before
its first ECO round (R6: +0.4 and +27.9 ps), with 3 slew misses.

2. Run R8
=========

R8 is the release run of release 1.3: ``make signoff RUN=R8`` at commit
767dc07, started at 14:32:49 UTC on 2026-12-25. It built both levels once,
signed off the tile beside the top's build and the top after it, ran the own
checks and collected the hand-off, and ended at 19:03:10 with exit 1,
because the top's sign-off failed on ``clocks`` and the own floorplan check
failed on the tile's utilization. ``signoff run --release`` passed on the
tile. It was not run on the top, whose ``--record`` run had failed.

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
build, ``make tile top``                           14:32:49 to 18:25:10; the tile's detailed route
                                                   36 min, its ECO 53 min in three rounds; the
                                                   top's detailed route 30 min, its ECO 75 min in
                                                   three rounds
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 26 passed (16:17:37 to 16:36:03,
                                                   4 jobs; ``lock`` not applicable, see below)
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (16:46 to 17:04, 4 jobs)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF FAIL, 28 passed, failed ``clocks``
                                                   (18:25:10 to 18:43:54, 8 jobs)
own checks (``make -k own-checks``)                18:43:54 to 18:58:22; scan shift of all 40
                                                   chains, SLVT share, IR sum, strap tracks, views
                                                   check at SS, FF and TT and flat timing in func
                                                   (27 items), shift (43) and capture (51) pass;
                                                   the floorplan check fails on the tile's
                                                   utilization
hand-off (``make handoff``)                        33 files at 19:03:10, manifest naming run R8 and
                                                   commit 767dc07, dirty with the ``runs/signoff.csv``
                                                   that ``--record`` rewrote
=================================================  ===================================================

The clone had no lock folder beside it, so ``lock`` was not applicable in
the tile's ``--record`` run. It was linked before the tile's ``--release``
run and the top's ``--record`` run, where ``lock`` passed.

2.1 Tile
--------

In the tile's ECO, round 1 resized the ``scan_en`` input buffer
``input306`` from BUFx8 to BUFx16f, which cleared all 14 slew misses, and
repaired hold from 2.5 ps, after which DRT-1231 again made the route run on
every net. Round 2 read hold at 1.7 ps at FF on sign-off's extraction,
under the 3 ps that ends the loop, and repaired it with an incremental
route. Round 3 read 4.0 ps and ended the loop:

::

   [INFO FLW-0960] Before the ECO: hold 4.008710046607683 ps at FF, setup 7.959744006855627 ps at SS.
   [INFO FLW-0966] Before the ECO: 0 slew and 0 capacitance misses.
   [INFO FLW-0965] Hold 4.008710046607683 ps at every corner meets 3 ps with no slew or capacitance miss, so this round changes nothing.

At release its mutants are 29 of 30 and 19 of 20 in control logic. The
survivors are mutant 21 (a constant's bit 0 in ``rqu_tile_maximum``, R6's
survivor 22) and mutant 105 (``commit_pass`` on any COMMIT packet), which
no top port can show, because every packet behind a pending commit is
marked. The tile's own bench catches both.

2.2 Top
-------

The top's ECO read hold at -2.8 ps and setup at +20.3 ps before its first
round. Round 1 added 43 cells with an incremental route, round 2 found
3.6 ps, added two delay cells and routed every net again after DRT-1231,
and round 3 read hold at 5.7 ps with setup at 9.2 ps and ended the loop.

Sign-off's one failure is the clock slew of four row pipe registers:

::

   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 153.56 ps (at most 60), u_row_pipe/scale[8][1]$_DFF_P_/CLK; 4 of 2924 pins over
         fail slew/shift/TT: 153.56 ps (at most 60), u_row_pipe/scale[8][1]$_DFF_P_/CLK; 4 of 2924 pins over

The tree builder gave ``clkbuf_3_2_0`` of ``u_row_pipe/pipe_clk``, a
BUFx24 at y = 122.3 um, a net to eight row pipe registers from y = 121.8
to 259.7 um, and the same net stands in the tree stage's database.
``flow/rqu_top/clock_leaves.tcl`` splits leaves that reach farther than
45 um, but only leaves of flip-flops alone, and the builder's dummy load
``clkload10`` on that net made it skip it. Commit 9fd80b2 leaves dummy
loads on the leaf and does not count them. Run on R8's tree stage database,
the script then splits that net into three and six more row pipe leaves
that carried dummy loads. No full run has confirmed the change yet.

The top's figures from its sign-off report are given in the following
table beside R6's. The routed top is ``runs/pictures/rqu_top_routed_r8.png``.

=========================================  ==========================  ==============================
Figure                                     R6                          R8
=========================================  ==========================  ==============================
Setup, worst (SS, ``func``)                +28.7 ps                    +9.2 ps
Hold, worst (FF, ``shift``)                +3.8 ps                     +4.4 ps
Slew, worst (SS)                           0.3152 ns                   0.3152 ns
Capacitance, worst                         15.74 fF of 23.04           10.92 fF of 23.04
Port skew, clk at SS                       35.2 ps                     32.4 ps
Clock slew (TT)                            33.3 ps                     153.56 ps on 4 pins (fails)
IR drop, VDD / VSS                         0.969% / 1.603%             1.023% / 1.553%
Power, unit (TT, workload)                 134.27 mW                   138.81 mW
Die, own cells                             64,995.3 um2; 14,594        64,995.3 um2; 14,696
Coverage, mutants                          100/99.0%; 30 of 30         100/99.0%; 49 of 50
Routing, DRC                               0 and 0                     0 and 0
=========================================  ==========================  ==============================

Top mutant 111 (tile 1's valid chain without its reset) survives, because
the top takes its valids from the spine and uses the tiles' only in
simulation assertions, which mutants leave out.

2.3 Own checks and census
-------------------------

=========================================  ==============================================================
Check                                      R8
=========================================  ==============================================================
Scan shift                                 all 40 chains; tile 723, 723, 724 and 326, top 919, 920, 920
                                           and 165
SLVT share                                 0.54% of 185,032 cells (tile 0.49%, top 1.14%)
IR sum, 1.0x / 1.25x                       VDD 1.150% / 1.437%, VSS 1.692% / 2.115%
Floorplan                                  fails: tile utilization 65.26% against 62 +/- 1%
Strap tracks, views                        pass; views 0.00 ps on 1,236 arcs at SS, FF and TT
Flat timing                                func 27, shift 43, capture 51 items, 0 failed; stage 1 to
                                           tile hold +41.5 ps at FF, setup +102.0 ps at SS
Stage 1 from its pin (``make top-check``)  26.4 um after global placement, 27.5 um placed
Cells on the drain inputs                  4,213 (4,123 HB4xp67, 90 BUFx2), at most 3 deep
=========================================  ==============================================================

The tile's cells grew from 2,737.2 to 2,904.3 um2 against R6 (the 130
staged registers, their clock gate, the unsigned zero term and their repair
and hold cells), so its final utilization is 65.26% where the plan of
specification section 10.4 gives 62 +/- 1%. The tile routed with no
violation and met timing, and the plan has not been derived again.

3. Not Run or Unmet
===================

* ``signoff run --release`` on the top, which cannot pass while ``clocks``
  fails.
* No full run with commit 9fd80b2. The release run of release 1.3 is to be
  made again from an empty build folder.
* The tile's utilization target, listed in ``signoff/pending`` with the
  clock slew miss.
