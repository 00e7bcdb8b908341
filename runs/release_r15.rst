..
   ============================================================================
   release_r15.rst : Release run R15 of release 1.3
   ============================================================================

==========================
Release Run R15
==========================

R15 is the release run of release 1.3: ``make signoff RUN=R15`` at commit
7a3cac1 in a fresh clone with ``build/`` a link to an empty folder and the
lock folder beside it, on 8 threads for each level's flow and 4 jobs for
the tile's sign-off beside the top's build. The flow is that of commit
9cefcd1 (the views check's own bounds of 20 ps of hold and 30 ps of setup,
and the top ECO's matching allowances at the tile inputs); the commits after
it change only documents and run records. Beside it ran only the two
``--release`` sign-offs, and on one thread each, the pin count and the tile
latency probe of section 3.

1. Steps
========

=================================================  ===================================================
Step (UTC, 2026-12-26)                             Verdict
=================================================  ===================================================
build, ``make tile top``                           12:33:49 to 15:07:35; the tile 65.1 min (detailed
                                                   route 33.3 min, ECO 21.1 min in two rounds); the
                                                   top's detailed route 23.7 min, its ECO 49.2 min in
                                                   three rounds
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (13:38:52 to 13:52:58,
                                                   4 jobs)
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (13:53:23 to 14:08:05,
                                                   4 jobs)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF PASS, 29 passed (15:07:35 to 15:26:56,
                                                   8 jobs)
``signoff run signoff/rqu_top.toml --release``     SIGNOFF PASS, 30 passed (15:27:06 to 15:51:04,
                                                   6 jobs, beside the own checks)
own checks (``make -k own-checks``)                15:26:56 to 15:40:11: every item passes: scan
                                                   shift of all 40 chains, SLVT share, IR sum,
                                                   floorplan of both levels (tile 62.05%), strap
                                                   tracks, the views check (15 items) and flat
                                                   timing in func (27), shift (43) and capture (51)
hand-off (``make handoff``)                        33 files at 15:44:31, manifest naming run R15 and
                                                   commit 7a3cac1, clean
=================================================  ===================================================

``make signoff`` took 3 h 11 min (build 2 h 34 min) and ended without an
error. The ``--release`` sign-offs ran from the same clone and build, the
tile's once its ``--record`` sign-off had ended and the top's once its own
had, each into its own folder (``build/signoff/rqu_tile_release`` and
``build/signoff/rqu_top_release``).

2. Results
==========

The tile's final netlist and DEF, and the top's, are byte for byte those
of run R14 (commit da14a51), and so are the tile's three timing views, its
abstract and the top's netlist in the hand-off; the SPEF files differ in
their date line alone.

2.1 Tile
--------

Synthesis 19,389 cells, 20,423 placed cells, 2,760.5 um2, 62.05% of the
core with the taps, setup +13.6 ps at SS, hold +2.1 ps at FF, 12.45 mW,
IR drop 0.084% (VDD) and 0.096% (VSS). Its ECO settled in round 2
(round 1 added 7 cells). Coverage 100% of lines and branches; mutants 30
of 30 with ``--record`` and 29 of 30 (control 19 of 20) with ``--release``.

2.2 Top
-------

The ECO's first round moved tile 1's clk pin buffer up the tree:

::

   [INFO FLW-0956] eco_tile_clock: u_tile1_clk_buffer10362 moved ahead of clkbuf_leaf_4_core_root_clk onto delaynet_22_clk; inputs hold -0.2 to 94.1 ps at FF and setup 259.6 to 158.1 ps at SS, outputs hold 130.8 to 59.8 ps at FF, without the moved wire
   [INFO FLW-0992] eco_tile_allowance: 16 tile clock pins take 28.0 ps of hold uncertainty (8.0 ps of the clock's and 20.0 ps of allowance) and 58.0 ps of setup uncertainty (28.0 and 30.0); the worst hold of 2464 timed tile inputs at FF is 17.4 ps on the view, -2.6 ps with the allowance, and their worst setup at SS 158.1 ps, 128.1 ps with it.

Rounds 1 and 2 added 58 and 5 cells, and round 3 settled at 5.4 ps of
hold and 24.6 ps of setup. No round fell back to a full reroute
(no DRT-1231 in the logs). Sign-off's figures:

=========================================  ==========================================
Figure                                     R15
=========================================  ==========================================
Setup, worst (SS)                          +24.3 ps, ``scan_out[29]`` from tile 7
Drain port control gate enable (SS)        +27.6 ps
Hold, worst (FF)                           +5.4 ps
Clock slew (TT)                            38.30 ps
Port skew, clk at SS                       26.0 ps of 47.2 ps
Slew, worst (SS)                           0.3198 ns
Capacitance, worst                         12.23 fF of 23.04 fF (FF)
IR drop, VDD / VSS                         1.014% / 1.604%
Power, workload at TT                      123.24 mW (tiles 99.63 mW)
Top cells (sign-off)                       14,781, 2,225.7 um2
Cells in the unit                          178,165
Coverage                                   100% of lines, 99.0% of branches
Mutants                                    30 of 30 (control 19 of 20)
=========================================  ==========================================

2.3 Own checks
--------------

The own checks read SLVT at 0.15% of the unit (tile 0.06%, top 1.19%) and
an IR sum of 1.098% / 1.373% (VDD, at 1.0x / 1.25x) and 1.700% / 2.124%
(VSS). The views check passed all 15 items; its widest derate gaps:

::

   PASS  SS/hold_derate_gap        view under the derated figure by at most 18.16 ps at drn_valid clk hold fall (derated -8.43, view -26.59, at most 20.0 ps)
   PASS  SS/setup_derate_gap       view under the derated figure by at most 25.17 ps at scan_en ring_clk setup fall (derated 440.60, view 415.42, at most 30.0 ps)
   PASS  TT/setup_derate_gap       view under the derated figure by at most 21.50 ps at scan_en clk setup fall (derated 304.21, view 282.71, at most 30.0 ps)

The flat check passed every item. The paths from the drain port into the
tiles have 44.1 ps of hold at FF and 249.1 ps of setup at SS; each tile's
hold inside is 2.1 ps in ``func``, its own figure; in capture tile 1's clk
pin leads its ring_clk pin by 11.0 ps at SS and 10.5 ps at FF, and the
widest gap is tile 3's 28.9 ps at SS, inside the 60 ps that the tile
allows.

The hand-off SDC comparison (``make handoff-sdc``, inside ``make
handoff``) passed: the tile's files agree with sign-off's figures within
0.046 ps and with the project's session in all 423 port slacks at every
mode and corner; the top's within 0.043 ps, with sign-off's reference pins.

3. Probes after the Run
=======================

These ran on R15's build, the first two and the picture after ``make
signoff`` ended, and are not part of it:

- ``make top-check TOP_THREADS=4`` on the placed top and, with
  ``TOP_CHECK_ODB`` set, on the top after global placement: every item
  passes; stage 1 lies at most 26.7 um from its pins placed and 26.2 um
  after global placement.
- ``scripts/drain_input_cells.tcl`` on the final top: 4,096 HB4xp67
  repeaters on the 2,048 ``drn_data`` inputs, at most 2 deep.
- ``report_clock_latency`` on the tile's tree stage at SS, with the flow's
  SDC: ``clk`` sinks from 143.0 ps (early, derated) to 191.2 ps, and
  ``ring_clk`` sinks from 122.5 ps to 167.3 ps.
- A count of the final databases' pins: 2,051 south, 529 north, 69 west
  and 75 east signal pins at the top, and 372 VDD and 341 VSS pin shapes
  on the tile.
- ``make top-image-routed``: ``runs/pictures/rqu_top_routed_r15.png``.
