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
767dc07, started at 14:32:49 UTC on 2026-12-25. In the tile's ECO, round
1 resized the ``scan_en`` input buffer ``input306`` from BUFx8 to BUFx16f, which cleared all 14 slew
misses, and repaired hold from 2.5 ps, after which DRT-1231 again made the
route run on every net. Round 2 read hold at 1.7 ps at FF on sign-off's
extraction, under the 3 ps that ends the loop, and repaired it once more.
The run had not ended when this record was written.

Round 3 read hold at 4.0 ps at FF and setup at 8.0 ps at SS on sign-off's
extraction, with no slew or capacitance miss, and ended the loop unchanged.
The tile's sign-off then passed beside the top's build:

::

   signoff run signoff/rqu_tile.toml --record -j 4        16:17:37 to 16:44
   SIGNOFF PASS rqu_tile: 26 passed
   figures: synth_cells=19389 cell_area_um2=2904.3 power_mw=14.377
            setup_slack_ns=0.00796 hold_slack_ns=0.004009

``lock`` was not applicable in that run, because the clone had no lock
folder beside it; it was linked before the tile's ``--release`` run.
