..
   ============================================================================
   release_r3.rst : Release run R3 of the narrower top, failed at the top
   ============================================================================

==============
Release Run R3
==============

R3 was the release run of release 1.1, the top on the 82.08 um spine.
``make signoff RUN=R3`` was started once, at 01:15:30 UTC on 2026-12-24, in
a fresh clone at commit b407c54, with ``build/`` a link to an empty folder
and 8 threads. It built both levels to GDS with their ECO stages, signed off
the tile beside the top's build, and ended at 03:48:08 with exit 1: the top
failed sign-off on one slew pin and the flat check failed one item. The run
is not a release. Its fixes follow in section 4, and their rerun on R3's
own routed database is recorded in section 5.

1. Verdicts
===========

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
build, ``make tile top``                           01:15:30 to 03:22:07, every stage once
                                                   (126.6 min of stages)
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (02:08:37 to 02:20:48,
                                                   beside the top's build, 4 jobs)
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (02:48:48 to 03:00:50)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF FAIL, 28 passed, failed: electrical
                                                   (03:22:07 to 03:39:53)
own checks (``make -k own-checks``)                scan shift of all 40 chains, SLVT share, IR sum,
                                                   floorplan of both levels and strap tracks pass;
                                                   flat timing fails 1 of 27 items in func, shift
                                                   (43) and capture (51) pass
hand-off (``make handoff``)                        30 files at 03:48:08 with the project's own SDC
                                                   files, commit b407c54, ``runs/signoff.csv``
                                                   changed by ``--record``
``signoff run signoff/rqu_top.toml --release``     not run, since the top failed
=================================================  ===================================================

The stages' wall times (``scripts/stage_times.py``): tile route 29.5 min,
tile ECO 13.4 min, top route 19.3 min, top ECO 40.2 min in two rounds, of
which the first routed every signal net again after the incremental route
stopped (DRT-1231).

2. Figures
==========

The figures of R3 are compared with those of release 1.0 (run R2) in the
following table.

=========================================  ===============================  ===============================
Figure                                     R2 (release 1.0)                 R3
=========================================  ===============================  ===============================
Top die                                    82,348 um2, 281.88 x 292.14 um   64,995 um2, 222.48 x 292.14 um
Spine                                      141.48 um                        82.08 um
Top cells (no taps, fill, decap)           15,324, 2,318.8 um2              14,483, 2,199.7 um2
Top setup / hold                           +59.8 ps (SS) / +1.0 ps (FF)     +43.3 ps (SS) / +6.1 ps (FF)
Top slew                                   0.315 ns worst of 0.32           0.3245 ns at
                                                                            ``u_drain_port/_2938_/Y``, 1 over
Top capacitance                            15.2 fF of 23.04                 11.5 fF of 23.04
Top clock slew (TT)                        55.7 ps                          38.8 ps
Top IR drop, VDD                           1.2063%                          0.9831% at ``u_drain_port/_2949_``
                                                                            (98.901, 4.05)
Top IR drop, VSS                           1.1823%                          1.6101% at ``u_drain_port/_2867_``
                                                                            (100.737, 12.96)
IR sum, VDD 1.0x / 1.25x                   1.338% / 1.673%                  1.115% / 1.394%
IR sum, VSS 1.0x / 1.25x                   1.329% / 1.661%                  1.757% / 2.196%
Bumps, feed points per net                 18, 288                          15, 240
Power, unit (TT, workload)                 135.16 mW                        134.04 mW
Global route overflow                      0                                0
Detailed route violations                  0                                0
Unit instances (no taps, fill, decap)      173,820                          172,979
SLVT share of the unit                     0.44%                            0.43%
Tile                                       +13.0 / +4.1 ps, 4,777.6 um2     equal to R2
=========================================  ===============================  ===============================

The tile's figures equal R2's. The VSS drop of the top rose from 1.18% to
1.61% with 15 bumps a net, as the design review estimated (row D2, 1.8 to
1.9%), and stays inside the top's 2.0% share, so the grid needed no lateral
reinforcement.

3. Misses
=========

The slew miss is on the wire from a drain port inverter in the band at
(97.0, 11.1) um to tile 4's ``drn_data[146]`` pin, about 150 um north and
27 um west:

::

   FAIL  electrical   11 of 13 items passed
   slew/func/SS   1 pins over; worst u_drain_port/_2938_/Y 0.3245 ns (at most 0.32)

Placement repair sized that net against 65% of the limit on its estimate,
and the routed database already held the miss on sign-off's extraction
before the first ECO round. The round repairs hold alone, and the second
round found hold at +6.0 ps, met the loop's settling test, which did not
look at slew, and changed nothing.

The flat miss is the hold of a top scan input into tile 5's first scan
flip-flop, in ``func``:

::

   FAIL  tile_hold_u_tile5   -4.4 ps  alone 4.1 ps, change -8.4 ps  scan_in[20] -> u_tile5/stage2_data[2]$_DFF_P_/SI

Sign-off times the same port at +13.8 ps of hold at FF through the tile's
view (``make handoff-sdc`` on R3, per-port figures). The flat session picks
its reference pin among all registers of the flattened unit, and read with
the top's hand-off SDC of FF, which holds sign-off's own reference pin, the
path is -10.1 ps. The view therefore overstates hold at this pin by 23.9 ps.
On the 59.4 um narrower die the scan input pins of the middle channel lie
next to tiles 4 and 5, so these paths have less wire than in R2.

4. Fixes
========

Commits a38e128 and e5bdf6e change the top's ECO loop (``flow/rqu_top/rules.mk``,
``flow/scripts/eco_hold.tcl``):

- Every round gives the driver of each slew or capacitance miss on sign-off's
  extraction a cell of at least twice the drive, in place, and a round
  settles the loop only with hold at the flow's margin and no such miss.
  A first version ran ``repair_design`` with a 5% margin instead. On R3's
  database it reported ``Found 19 slew violations`` and changed none, so the
  miss stayed (commit a38e128; the rerun was stopped in its first round).
  The resizing (commit e5bdf6e) takes ``u_drain_port/_2938_`` from INVx2 to
  INVx4, which clears the miss on the same extraction.
- The first round puts one ``HB4xp67`` delay cell ahead of each tile scan
  input whose hold at FF is under 40 ps (``flow/rqu_top/eco_scan_inputs.tcl``),
  which covers the 23.9 ps gap with the flow's 5 ps margin and room for the
  paths that the flat check does not list, since it reports each tile's
  worst path alone.

The comparison of the hand-off SDC at the top also changed. In a plain
``sta`` session the sign-off helper counts each tile's clock pin among the
registers whose mean arrival it takes, so the project's files pick other
reference pins there than sign-off does (``u_drain_port/g_slice[6].slice_data[86]``
instead of ``[56]`` for ``clk`` at SS), and 9 items of the comparison failed on the project session's
choice while the hand-off files equal sign-off's figures and reference pins
at every mode and corner. Where the project session picks other pins, the
hand-off files are now held to sign-off's figures and pins alone.

5. Rerun R3b
============

R3b is the top's ECO stage of commit e5bdf6e run again on a copy of R3's
build folder, from R3's routed database, followed by sign-off and the own
checks. Only the ECO stage's key had changed, so no other stage ran. It is
not a release build.

::

   rqu_top: ECO round 1
   [INFO FLW-0960] Before the ECO: hold -1.5979162501523303 ps at FF, setup 47.388648750153415 ps at SS.
   [INFO FLW-0966] Before the ECO: 1 slew and 0 capacitance misses.
   [INFO FLW-0978] eco_scan_inputs: 8 delay cells ahead of tile scan inputs under 40 ps.
   [INFO FLW-0969] ECO: u_drain_port/_2938_ from INVx2_ASAP7_75t_L to INVx4_ASAP7_75t_L for a slew or capacitance miss.
   [INFO FLW-0967] After resizing: 0 slew and 0 capacitance misses.
   [WARNING FLW-0964] The incremental route stopped (DRT-1231); every signal net is routed again.
   rqu_top: ECO round 2
   [INFO FLW-0960] Before the ECO: hold 5.866140929803113 ps at FF, setup 45.09426183829515 ps at SS.
   [INFO FLW-0966] Before the ECO: 0 slew and 0 capacitance misses.
   [INFO FLW-0965] Hold 5.866140929803113 ps at every corner meets 5 ps with no slew or capacitance miss, so this round changes nothing.

The delay cells went to the scan inputs of tiles 1 to 5 that lay between
8.1 ps (tile 5, ``scan_in[2]``) and 38.5 ps of hold at FF. The results are
compared with R3's in the following table.

=========================================  ==================  ==================
Item                                       R3                  R3b
=========================================  ==================  ==================
``signoff run signoff/rqu_top.toml``       FAIL, electrical    PASS, 29 passed
``signoff run ... --release``              not run             PASS, 30 passed
Top setup / hold                           +43.3 / +6.1 ps     +40.3 / +5.9 ps
Top slew, worst (SS)                       0.3245 ns, 1 over   0.3192 ns at
                                                               ``u_drain_port/_2722_/Y``
Top clock slew (TT)                        38.8 ps             39.2 ps
Top IR drop, VDD / VSS                     0.983% / 1.610%     0.982% / 1.606%
IR sum, VDD 1.0x / 1.25x                   1.115% / 1.394%     1.114% / 1.392%
IR sum, VSS 1.0x / 1.25x                   1.757% / 2.196%     1.753% / 2.191%
Flat check, func / shift / capture         1 / 0 / 0 failed    0 / 0 / 0 failed
Flat hold, stage 1 to tile (FF)            +46.6 ps            +46.4 ps
Top cells, unit instances                  14,483, 172,979     14,491, 172,987
Power, unit (TT)                           134.04 mW           134.06 mW
=========================================  ==================  ==================

The top's ``--release`` run took 05:08 to 05:29 UTC. ``make handoff-sdc``
and ``scripts/handoff.py`` then collected 33 files from R3b with the
stand-alone SDC files, whose comparisons gave 0 failed at both levels; the
manifest names commit e5bdf6e with ``runs/signoff.csv`` changed by
``--record``. Scan shift of all 40 chains, the SLVT share (0.43% of the unit), the
floorplan of both levels and the strap track count pass on R3b as on R3.
The tile was not signed off again: its database is R3's. Its ECO stage reads
``flow/scripts/eco_hold.tcl`` too, so its key changed with these commits,
and the next ``make signoff`` rebuilds it from its ECO stage on, with the
same settings.
