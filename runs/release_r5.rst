..
   ============================================================================
   release_r5.rst : Release run R5 of release 1.1 and its ECO rerun R5b
   ============================================================================

=================
Release Run R5
=================

R5 is the release run of release 1.1 with tile views that carry the wires.
``make signoff RUN=R5`` was started once, at 06:32:22 UTC on 2026-12-24, in
a fresh clone at commit 13c0822, with ``build/`` a link to an empty folder
and 8 threads. It built both levels to GDS with their ECO stages, signed off
the tile beside the top's build, ran the own checks and collected the
hand-off, and ended at 09:47:52 with exit 2: the top failed sign-off on the
clock skew of one port register. R5 is not a release. Its fix follows in
section 5, and its rerun on R5's own routed database (R5b) in section 6.

1. Verdicts
===========

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
build, ``make tile top``                           06:32:22 to 09:16:45, every stage once
                                                   (164.4 min of stages; the top's ECO 73.9 min in
                                                   three rounds)
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (07:27:57 to 07:39:59,
                                                   beside the top's build, 4 jobs)
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (07:40:05 to 07:53:29)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF FAIL, 28 passed, failed: clocks
                                                   (09:16:45 to 09:35:11)
own checks (``make -k own-checks``)                every one passes: scan shift of all 40 chains,
                                                   SLVT share, IR sum, floorplan of both levels,
                                                   strap tracks, flat timing in func (27 items),
                                                   shift (43) and capture (51), 0 failed
hand-off (``make handoff``)                        33 files at 09:47:52, stand-alone SDC
                                                   comparisons 0 failed at both levels
``make view-check`` (commit 1751c26, by hand)      PASS at SS, FF and TT on R5's tile, 1,236 arcs
                                                   each at 0.00 ps
``signoff run signoff/rqu_top.toml --release``     not run, since the top failed
=================================================  ===================================================

The tile's netlist and DEF after its ECO are the same files as R3's (equal
checksums), so its figures are R2's and R3's.

2. Timing Views of the Tile
===========================

Release run R4 was started at 06:18 UTC at commit 60d3d83 and stopped at
06:24 in the tile's global route, before any result, when the timing views
were found to carry no wires. The cause of the 23.9 ps by which the tile's
view overstated hold at ``scan_in[20]`` in R3 was traced on R3's databases
(R3b's top, R3's tile):

- ``write_views.tcl`` ran ``extract_parasitics`` but never read its result
  into the timer, so the views were written with every wire at zero delay
  and load. The flow's final report writes the extraction as SPEF and reads
  it back; the views now do the same (commit 13c0822). On R3's tile the hold
  constraint of ``scan_in[0]`` at FF goes from 59.5 to 74.7 ps, and the
  clock-to-output delay of ``scan_out[2]`` at FF and 11.5 fF from 144.1 to
  222.9 ps.
- ``write_timing_model`` times at nominal delays: the tile's own timing of
  ``scan_in[0]`` at FF gives 74.75 ps without the derates, the view's figure
  to 0.01 ps, and 81.60 ps with them. The top derates the view's delay arcs
  (a tile clock-to-output arc of 219.4 ps is timed as 208.5 ps at FF min)
  but not its constraints.

Timed with R3b's top netlist, SPEF and hand-off SDC of FF, the path from
``scan_in[20]`` to tile 5 reads +46.5 ps with R3's view, +31.0 ps with the
view written with the wires, and +24.3 ps in flat timing, so the gap fell
from 22.2 to 6.7 ps, of which the derates are 6.85 ps. With the new views
R3b's top keeps its worst setup at SS (+40.3 ps) and hold at FF (+5.9 ps);
the worst hold into a tile at FF goes from +42.8 to +31.0 ps and out of a
tile from +6.2 to +35.1 ps. ``make view-check`` (commit 1751c26) holds
every arc of the three views to the tile's nominal timing within 0.5 ps.

3. The Top of R5
================

::

   FAIL  clocks       12 of 13 items passed, 319 s
   port_skew/func/SS/clk 0.048724 ns (at most 0.04715), u_drain_port/row_valid$_SDFF_PN0_/CLK at 0.4723, mean 0.4236; 1 of 2583 port registers over

Every other item passed. The figures of R5's top are compared with R3b's in
the following table.

=========================================  ===============================  ===============================
Figure                                     R3b                              R5
=========================================  ===============================  ===============================
Top setup / hold                           +40.3 ps (SS) / +5.9 ps (FF)     +33.4 ps (SS) / +5.2 ps (FF, shift)
Top slew, worst (SS)                       0.3192 ns                        0.3152 ns at ``u_drain_port/_2641_/Y``
Top capacitance                            10.8 fF of 23.04                 15.6 fF of 23.04
Port skew, clk at SS                       19.0 ps                          48.7 ps, 1 register over 47.2
Top clock slew (TT)                        39.2 ps                          33.8 ps
Top IR drop, VDD                           0.982%                           0.970% at
                                                                            ``clkbuf_1_0__f_u_drain_port/g_slice[0].slice_clk``
                                                                            (77.652, 6.75)
Top IR drop, VSS                           1.606%                           1.604% at ``u_drain_port/_2561_``
                                                                            (101.439, 3.24)
IR sum, VDD 1.0x / 1.25x                   1.114% / 1.392%                  1.101% / 1.377%
IR sum, VSS 1.0x / 1.25x                   1.753% / 2.191%                  1.751% / 2.189%
Power, unit (TT, workload)                 134.06 mW                        134.28 mW
Top cells, unit instances                  14,491, 172,987                  14,595, 173,091
Global route overflow                      0                                0
Flat hold, stage 1 to tile (FF)            +46.4 ps                         +47.4 ps
=========================================  ===============================  ===============================

Global route left no overflow, with 2,068 vertical guides across the cut
just above the stage-1 band, 52% of its 3,953 usable tracks (R3: 2,049).
The congestion map of R5's global route (``make top-image-congestion``) is
``runs/pictures/rqu_top_congestion_r5.png``, and the routed top of R5b
(``make top-image-routed``) is ``runs/pictures/rqu_top_routed_r5b.png``.

With the wires in the views the top's clock tree met other insertion delays
at the tile clock pins, and the ECO needed three rounds: hold at FF was
+0.4 ps before the first, +4.6 ps before the second (8 more cells) and
+5.8 ps before the third, which settled. Every round fell back to a full
reroute (DRT-1231). The first round delayed four tile scan inputs (tile 5's
``scan_in[0]`` read +0.4 ps of hold at FF in the new view, tile 3's and 5's
others 26 to 39 ps) and resized one drain port inverter for a slew miss.

4. Cause of the Skew Miss
=========================

``row_valid`` is clocked through the drain port's control gate. The tree
treats the gate's clock pin as a sink and balanced it with four delay
buffers (``delaybuf_38`` to ``delaybuf_41``) and the leaf buffer
``clkbuf_leaf_6_core_root_clk``, so the control registers arrive the gate's
delay and their own two buffers later than the stage-1 registers that set
the mean. Timed with the same constraints at SS, the gate's clock pin is
38 ps later than in R3b and ``row_valid`` 44 ps later. The leaf buffer also
drives the commit synchronizer's gate and block 0's gates.

5. Fix
======

Commit 04bf7c2 adds ``flow/rqu_top/eco_port_clock.tcl`` to the first ECO
round. Each clock gate of the drain port whose latest register lies more
than 30 ps after the mean arrival of the drain port's 2,052 registers at SS
has its clock pin moved to the input of the buffer that drives it, at most
twice, while its registers keep 10 ps of setup at SS; both nets lose their
wires and are routed again. On R5's database it moves the control gate
ahead of ``clkbuf_leaf_6_core_root_clk`` and slice 1's gate ahead of its
delay buffer. Its arrivals after a move are read with the two nets
unextracted, so the move's effect is known only from the round's own
sign-off extraction.

6. Rerun R5b
============

R5b is ``make signoff RUN=R5b`` at commit 04bf7c2 in a fresh clone, with
``build/`` a copy of R5's build folder, started at 10:00:54 UTC. Only the
top's ECO stage key had changed, so the tile was signed off again beside
the top's ECO stage from R5's routed database, and the top's ECO, sign-off,
own checks and hand-off ran. It ended at 11:17:44 with exit 0. It is not a
release build.

::

   rqu_top: ECO round 1
   [INFO FLW-0960] Before the ECO: hold 0.3854694356901142 ps at FF, setup 27.901459032553387 ps at SS.
   [INFO FLW-0985] eco_port_clock: u_drain_port/g_slice\[1\].u_gate/u_icg moved ahead of u_drain_port/g_slice\[1\].u_gate/delaybuf_36_clk, latest register -1.7 ps after the mean at SS, setup 143.3 ps
   [INFO FLW-0985] eco_port_clock: u_drain_port/u_control_gate/u_icg moved ahead of clkbuf_leaf_6_core_root_clk, latest register 0.9 ps after the mean at SS, setup 104.0 ps
   [INFO FLW-0987] eco_port_clock: 2 clock pin moves over 2052 drain port registers.
   [INFO FLW-0978] eco_scan_inputs: 4 delay cells ahead of tile scan inputs under 40 ps.
   [INFO FLW-0961] ECO added 29 cells and moved or resized 1, rerouting 1015 nets of these, the 78 cells on their nets and 532 neighbouring cells.
   [WARNING FLW-0964] The incremental route stopped (DRT-1231); every signal net is routed again.
   rqu_top: ECO round 2
   [INFO FLW-0960] Before the ECO: hold 5.875022714035604 ps at FF, setup 28.713809222917604 ps at SS.
   [INFO FLW-0965] Hold 5.875022714035604 ps at every corner meets 5 ps with no slew or capacitance miss, so this round changes nothing.

The results are compared with R5's in the following table.

=========================================  ===============================  ===============================
Item                                       R5                               R5b
=========================================  ===============================  ===============================
``signoff run signoff/rqu_tile.toml``      PASS, 27 passed                  PASS, 27 passed
``signoff run signoff/rqu_top.toml``       FAIL, clocks                     PASS, 29 passed
``signoff run ... --release`` (top)        not run                          PASS, 30 passed (11:28 to 11:52)
Port skew, clk at SS                       48.7 ps at ``row_valid``         35.2 ps at
                                                                            ``u_row_packer/g_slice[1].slice_data[1]``
Top setup (SS) / hold (FF)                 +33.4 / +5.2 ps                  +28.7 / +3.8 ps (shift)
Top slew, capacitance                      0.3152 ns, 15.6 fF               0.3152 ns, 15.7 fF
Top clock slew (TT)                        33.8 ps                          33.3 ps
Top IR drop, VDD / VSS                     0.970% / 1.604%                  0.969% / 1.603%
IR sum, VDD 1.0x / 1.25x                   1.101% / 1.377%                  1.101% / 1.376%
IR sum, VSS 1.0x / 1.25x                   1.751% / 2.189%                  1.750% / 2.187%
Flat check, func / shift / capture         0 / 0 / 0 failed                 0 / 0 / 0 failed
Flat hold, stage 1 to tile (FF)            +47.4 ps                         +34.9 ps
Top cells, unit instances                  14,595, 173,091                  14,594, 173,090
SLVT share of the unit                     0.43%                            0.43%
Power, unit (TT)                           134.28 mW                        134.27 mW
Hand-off                                   33 files, SDC compare 0 failed   33 files, SDC compare 0 failed
=========================================  ===============================  ===============================

Moving the control gate earlier moved the control registers' launch
earlier as well, and the flat stage-1 to tile hold fell from +47.4 to
+34.9 ps. The top's hold at FF in ``shift`` is +3.8 ps at sign-off, under
the flow's 5 ps margin, while the ECO session read +5.9 ps at every corner
and settled: the loop's settling test does not see sign-off's ``shift``
figure. Scan shift of all 40 chains, the SLVT share, the IR sum, the
floorplan of both levels and the strap track count pass on R5b as on R5.
The hand-off manifest names run R5b and commit 04bf7c2, with
``runs/signoff.csv`` changed by ``--record``.
