..
   ============================================================================
   eco1_x1.rst : Trial run X1 of ECO 1 on R6's databases
   ============================================================================

=========================
ECO 1: Trial Run X1
=========================

X1 is the first whole run of ECO 1 (specification, section 12). Its build
folder was a copy of release run R6's, so the start databases are R6's own
files: the tile after its hold ECO and the top after its ECO loop. The
release 1.1 stages were found up to date by their keys and did not run. The
tile's ECO stage ran on 4 threads, the sign-off runs on 4 jobs (tile) and 8
jobs (top), on 2026-12-24 and 2026-12-25. The scripts are those of commit
15a7083. The release run of release 1.2, one ``make signoff`` from an empty
build folder, has not been made.

1. First Patch and Its Extraction
=================================

The first patch gave each new cell and the net that it drives one name
(``eco1_lane0_code_high``, say). It placed and routed clean, but sign-off's
extraction of the patched layout then failed:

::

   FAIL  parasitics   0 of 3 items passed, 59 s
   parasitics SS fail 17 of 19984 loaded nets have no or partial parasitics
   (unrouted or open?): eco1_not_fp4, eco1_lane0_code_high, eco1_lane0_code_low, ...

The 17 nets are exactly those named like their drivers. In the SPEF name
map the net and the cell are two entries of one name (``*19955`` and
``*60545``), and the net's parasitics were not found. The cells were renamed
(``eco1_lane0_or_high``, ``eco1_fp4_decode``) and the patch was run again.
That run is X1.

2. The Patch
============

The tile's patch stage (``make eco1-patch``) printed the following lines.

::

   [INFO FLW-0983] Before the patch: sign registers' worst setup 407.070770 ps and hold
                   27.089664 ps; block setup 14.37 ps at SS, hold 4.06 ps at FF.
   [INFO FLW-0985] Patch: 33 cells and 99 nets with changed pins.
   [INFO FLW-0972] Placed 33 cells; 51 of 19999 filler and decap cells gave way or changed.
   [INFO FLW-0986] Largest distance of a new cell from its wished place: 2.25 um.
   [INFO FLW-0973] Rerouting 66 nets whose pins changed.
   [INFO DRT-0199]   Number of violations = 369.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.     (6th iteration)
   [INFO FLW-0987] 0 more nets rerouted for pins without access:
   [INFO FLW-0988] After the patch, new wires unextracted: sign registers' worst setup
                   314.267273 ps and hold 34.718117 ps

FLW-0973 counts the 66 old nets that lost their wires; the 33 new nets had
none. The router did not stop on a pin without access, so no other net lost
its wires. The 369 violations of its first pass were the new cells' pins
under old wires, which the router moved in later passes. The detailed route
took 54.9 min on 4 threads, although only 99 nets were open, because each
of its first two passes visits every routing tile of the block (12.5 and
11.6 min). The stage took 61.6 min. The placement around lane 0 is
``runs/pictures/rqu_tile_eco1_lane_x1.png``: the lane's four cells (green)
lie among the ``el_data`` registers (yellow) at the tile's east edge.

3. Repair Rounds
================

Each mode was timed on sign-off's extraction of the patched layout. The
first shift round read the kit's own SEQ Liberty and found hold misses
that sign-off does not have:

::

   [INFO FLW-0990] shift: ... block setup 7719.86 ps at SS, hold -74.41 ps at FF.
   Iteration |  ... |   WNS    | Endpoint
           0 |  ... | -115.027 | u_shared_gate/u_icg/ENA

With ``scan_en`` at 1 the kit's clock gates lose their rising arc, so every
register behind a gate is unclocked and the gates' enables show false hold
paths. The round was stopped before its route ended, and the database was
taken back to the patch's. The rounds now read the mended SEQ copies that
sign-off's timer reads (``eco/eco1/rules.mk``), and both modes then met
setup and hold, so the layout was kept as patched:

::

   [INFO FLW-0990] func: sign registers' worst setup 307.368958 ps at SS and hold
                   35.974277 ps at FF; block setup 14.76 ps at SS, hold 3.99 ps at FF.
   [INFO FLW-0990] shift: sign registers' worst setup 9364.369141 ps at SS and hold
                   35.974277 ps at FF; block setup 7518.71 ps at SS, hold 3.99 ps at FF.
   [INFO FLW-0991] shift: setup and hold are met at both corners, so the layout stays as it is.

The repair branch itself (``repair_timing``, legalization and the
incremental route) was therefore not run on a passing input. In the false
round it added 7 hold buffers, placed them and started the route, but
counted 0 nets losing their wires, because the repaired nets had none left.
Sign-off's ``routing`` check is what would catch a net left open there.

4. Sign-off
===========

Both configurations were signed off from the patched tree's root. The
verdicts are given in the following table.

================================================  =========================================================
Step (UTC)                                        Verdict
================================================  =========================================================
``rqu_tile_eco1``, ``--record``                   SIGNOFF PASS, 27 passed (02:20 to 02:45, 4 jobs)
``rqu_top_eco1``, ``--record``                    SIGNOFF PASS, 29 passed (02:47 to 03:22, 8 jobs)
``make eco1-own-checks``                          every one passes (03:24 to 03:47): four-state
                                                  reset from the tree, scan shift of all 40
                                                  chains, SLVT 0.43% (tile 0.37%), IR sum, the
                                                  floorplan of both levels, strap tracks, views
                                                  check (1,236 arcs a corner at 0.00 ps), flat
                                                  timing func 27, shift 43, capture 51 items,
                                                  0 failed
``rqu_tile_eco1``, ``--release``                  SIGNOFF PASS, 28 passed (03:59 to 04:32, 3 jobs);
                                                  mutants 29 of 30 with the design's own
                                                  bench (survivor 21, release 1.1's 22);
                                                  every figure equal to its committed record
``rqu_top_eco1``, ``--release``                   SIGNOFF PASS, 30 passed (04:21 to 04:53, 8 jobs)
``make eco1-handoff``                             33 files in ``build/handoff_eco1`` (03:50 to
                                                  03:58), manifest naming run X1 and commit
                                                  15a7083 (dirty: the records and this file);
                                                  stand-alone SDC comparisons 0 failed at both
                                                  levels
================================================  =========================================================

A mistaken ``make -n signoff`` at 02:47 ran the target's sub-makes, because
the recipe holds them: the patched tree was copied again, with the same
content, while the top's sign-off ran, and a sign-off of the release 1.1
tile was started and stopped 30 min later. The copy reset the tree's
``runs/signoff.csv``, so the tile's figures were recorded again by a second
``--record`` run of ``rqu_tile_eco1`` (03:24 to 03:51, SIGNOFF PASS, 27
passed, the same figures). The top's sign-off was not repeated.

The frozen figures of the tile are 33 cells added, 0 removed, 0 resized,
0 moved and 195 of 19,951 nets rerouted, against the goals of 0 moved and
at most 399 rerouted. ``equiv`` proved all 2,366 registers' next states and
111 outputs equal to the synthesis of the patched RTL. The top's frozen
ports, netlist and clock tree show 0 changes from R6's final netlist. Its
``levels`` check read the patched tile's report, and ``drc`` and ``lvs``
passed on the GDS merged with the patched tile. The main figures are given
in the following table.

==========================================  ============================  ============================
Figure                                      R6 (release 1.1)              X1
==========================================  ============================  ============================
Tile setup, hold                            +13.0 ps SS, +4.1 ps FF       +12.5 ps SS, +4.0 ps FF
Tile cells, cell area                       19,812, 2,737.2 um2           19,845, 2,740.4 um2
Tile synthesis cells                        18,080                        18,208 (patched RTL)
Tile power over the workload                13.831 mW                     13.848 mW
Tile IR drop, VDD and VSS                   0.132%, 0.147%                0.132%, 0.147%
Top setup, hold                             +28.7 ps SS, +3.8 ps FF       +28.7 ps SS, +3.8 ps FF
Top power over the workload                 134.27 mW                     134.41 mW
Top IR drop, VDD and VSS                    0.969%, 1.603%                0.969%, 1.603%
IR sum VSS at 1.0x and 1.25x                1.750%, 2.187%                1.750%, 2.188%
Tile mutants at record                      30 of 30                      30 of 30
==========================================  ============================  ============================

The tile's 1.7 fF more switched capacitance and the patched bench's sign
bits raise the unit's power by 0.14 mW, which leaves the IR sum within
0.001% of R6's.
