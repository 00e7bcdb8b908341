..
   ============================================================================
   release_r14.rst : The end of R12, trials T7 to T9, and release run R14
   ============================================================================

=============================================
Release Runs R12 to R14 and Trials T7 to T9
=============================================

R11's top failed sign-off on two setup paths at SS and the flat check on one
hold path into tile 1 (``runs/release_r11.rst``). This record gives how R12
ended, what probes of R11's routed top found, the two trials of the top's
ECO on a copy of R11's build, release run R14 of commit da14a51 with the
views check that failed in it, and trial T9 of the mended check's ECO.

1. The End of R12
=================

R12 (``make signoff RUN=R12`` at commit cb33e1e) was stopped at 06:26, in
the detailed route of its top's second ECO round, when the machine's
session ended. It reached no sign-off of the top, and nothing of it is
used.

2. Probes of R11's Routed Top
=============================

Each probe loaded R11's top, before or after its ECO, with sign-off's
extraction of that database at SS, FF and TT, through the flow's own
loader on 4 threads.

2.1 The ECO's timing against sign-off's
---------------------------------------

The ECO loaded the SDC that the flow wrote after routing, in which each port
budget names the reference register that ``at_mean_arrival`` chose on the
route stage's estimated wires. Read after sign-off's parasitics instead, the
flow's SDC chose ``u_drain_port/g_slice[7].slice_data[56]`` for ``clk``
(the written SDC has ``g_slice[1].slice_data[72]``), and the ECO's timing of
R11's final top then equalled sign-off's on both failing items:

::

   scan_out[6] (output)                  965.58  976.34  -10.76 (VIOLATED)
   u_drain_port/u_control_gate/u_icg/ENA (ICGx2_ASAP7_75t_L) 1197.09 1201.24   -4.15 (VIOLATED)

Commit 240854e makes the ECO read the flow's SDC in that order.

2.2 Hold at the tile inputs
---------------------------

R11's views check gives the hold that each view leaves out of the tile's
derated constraint: at most 11.6 ps at FF, 13.3 ps at TT and 18.2 ps at SS
(``scan_en`` and ``drn_valid``). The ECO repaired the tile inputs to 6 ps
on the views. Commit 240854e gives the tiles' clock pins, for the ECO only,
20 ps more hold uncertainty (``flow/rqu_top/eco_tile_allowance.tcl``), and
makes 20 ps the views check's bound on both its hold and its setup items,
which R14 then failed on setup (section 5.3). With a pin of tile 3 given its own
3 ps of hold uncertainty beforehand, the script stopped as it should:

::

   [ERROR FLW-0990] eco_tile_allowance: u_tile3/cfg_load changed by 3.000 ps at min, other inputs by 8.000 ps.

2.3 Tile 1's clock
------------------

On R11's final top the worst hold at FF on the views, over each tile's data
and scan inputs, was:

===========  ===========================  ==================================
Tile         Inputs under 26 ps at FF     Worst hold at FF on the view
===========  ===========================  ==================================
u_tile0      0                            45.4 ps, ``ring_in_valid``
u_tile1      198 (174 ``drn_data``,       6.0 ps, ``drn_data[151]``
             24 ``ring_in_data``)
u_tile2      0                            36.7 ps, ``scan_in[3]``
u_tile3      0                            38.3 ps, ``drn_data[88]``
u_tile4      0                            44.4 ps, ``scan_in[3]``
u_tile5      0                            39.9 ps, ``ring_in_valid``
u_tile6      0                            41.9 ps, ``scan_in[0]``
u_tile7      1 (``ring_in_valid``)        16.6 ps, ``ring_in_valid``
===========  ===========================  ==================================

Tile 1 alone is short. The tree drives the buffers ahead of the clk pins of
tiles 1 and 7 from one leaf buffer, ``clkbuf_leaf_4_core_root_clk`` at
(148.5, 139.6) um, 110 um from each. That stage took 71.0 ps at FF, and
tile 1's clk pin was reached at 265.3 ps, where the stage-1 registers of
drain slice 1, beside it, are clocked at 250.5 ps. Tile 1's outputs had
136.8 ps of hold at FF and -5.9 ps of setup at SS (the ``scan_out[6]``
path), its inputs 154.8 ps of setup at SS.

3. Trial T7
===========

T7 ran the top's ECO of commit 240854e on a copy of R11's build, on 8
threads beside R13 (started at 06:48:28 on that commit and stopped at
about 07:30, in its tile's detailed route). Its first round read the tile inputs at
-20.2 ps of hold at FF with the allowance, and added 340 cells:

::

   [INFO FLW-0992] eco_tile_allowance: 16 tile clock pins take 28.0 ps of hold uncertainty (8.0 ps of the clock's and 20.0 ps of allowance) and keep 28.0 ps of setup uncertainty; the worst hold of 2464 timed tile inputs at FF is -0.2 ps on the view, -20.2 ps with the allowance.
   [INFO FLW-0961] ECO added 340 cells and moved or resized 5, rerouting 3548 nets of these, the 659 cells on their nets and 7792 neighbouring cells.
   [INFO FLW-0960] Before the ECO: hold 5.335953922274847 ps at FF, setup -511.46553863380984 ps at SS.
   [INFO FLW-0966] Before the ECO: 41 slew and 16 capacitance misses.

The last two lines are the second round's reading of sign-off's fresh
extraction. The new HB4xp67 cells on tile 1's drain inputs were inserted at
their drivers in drain slice 1 and legalized 8 to 10 um away, at the
slice's west edge. Their nets, 10 to 13 um between pins, were routed with
detours: ``u_drain_port/net13111`` carries 63 fF, and slews reached
1.31 ns at SS. T7 was stopped at 07:33.

Commit da14a51 adds ``flow/rqu_top/eco_tile_clock.tcl`` as the first edit
of round 1: a tile whose data inputs miss the flow's 6 ps hold margin at FF
before any repair has the buffer at its clk pin moved onto the input net of
the tree buffer that drives it. On R11's routed top before the ECO it moved
tile 1's buffer alone, onto ``delaynet_22_clk``; tiles 3, 4 and 5, whose
data inputs had 18.7 to 22.5 ps, kept theirs. On R11's final top, with
every net on the placement estimate before and after the move, tile 1's clk
pin arrived 68 ps earlier at SS and 49 ps at FF. Before the ECO its clk pin
lagged its ring_clk pin by 62.0 ps at SS and 46.9 ps at FF on sign-off's
extraction, which ``eco_ring_clock.tcl`` had met with two delay buffers on
the ring pin.

4. Trial T8
===========

T8 ran the top's ECO of commit da14a51 on the same copy of R11's build, on 8
threads beside R14, from 07:45:03 to 08:38:26 (53 min, three rounds).

::

   [INFO FLW-0956] eco_tile_clock: u_tile1_clk_buffer10362 moved ahead of clkbuf_leaf_4_core_root_clk onto delaynet_22_clk; inputs hold -0.2 to 94.1 ps at FF and setup 259.6 to 158.1 ps at SS, outputs hold 130.8 to 59.8 ps at FF, without the moved wire
   [INFO FLW-0970] eco_ring_clock: u_tile1 clk lags ring_clk by -47.5 ps at SS or FF after 0 buffers
   [INFO FLW-0978] eco_scan_inputs: 14 delay cells ahead of tile scan inputs under 40 ps.
   [INFO FLW-0992] eco_tile_allowance: ... the worst hold of 2464 timed tile inputs at FF is 17.4 ps on the view, -2.6 ps with the allowance.
   [INFO FLW-0961] ECO added 58 cells and moved or resized 4, rerouting 1465 nets of these, the 133 cells on their nets and 1013 neighbouring cells.
   [INFO FLW-0960] Before the ECO: hold 0.7212841464054578 ps at FF, setup 24.757307414251535 ps at SS.
   [INFO FLW-0992] eco_tile_allowance: ... the worst hold of 2464 timed tile inputs at FF is 35.0 ps on the view, 15.0 ps with the allowance.
   [INFO FLW-0961] ECO added 5 cells and moved or resized 0, rerouting 209 nets of these, the 30 cells on their nets and 173 neighbouring cells.
   [INFO FLW-0965] Hold 5.428185700414122 ps at every corner meets 5 ps with no slew or capacitance miss and setup 24.61186819744449 ps, so this round changes nothing.

Sign-off's ``timing`` group alone (``signoff run signoff/rqu_top.toml
--only timing -j 4``) on T8's result passed all 8 checks: setup +24.3 ps
(``u_tile7/scan_out[1]`` to ``scan_out[29]`` at SS) and hold +5.4 ps at FF,
the drain port's control gate enable +27.6 ps at SS (R11: -4.2 ps), clock
slew 38.3 ps at TT, port skew 26.0 ps (``clk``, SS) and worst slew
0.3198 ns at SS. The flat check (``make top-flat-check TOP_THREADS=4``)
passed in all three modes (func 27, shift 43, capture 51 items): the
paths from the drain port into the tiles have 44.1 ps of hold at FF, and
in capture tile 1's clk pin leads its ring_clk pin by 11.0 ps at SS and
10.5 ps at FF. The other checks were not run on T8.

5. Run R14
==========

R14 is ``make signoff RUN=R14`` at commit da14a51 in a fresh clone with
``build/`` a link to an empty folder and the lock folder beside it, on 8
threads for each level's flow and 4 jobs for the tile's sign-off beside the
top's build. It started at 07:45:02 UTC on 2026-12-26, beside T8 until
08:38, a CI run from 09:47 to 09:58, and the probes of section 2.

=================================================  ===================================================
Step (UTC)                                         Verdict
=================================================  ===================================================
build, ``make tile top``                           07:45:02 to 10:14:17; the tile 67.5 min (detailed
                                                   route 35.5 min, ECO 20.9 min in two rounds); the
                                                   top's detailed route 21.6 min, its ECO 45.6 min in
                                                   three rounds
``signoff run signoff/rqu_tile.toml --record``     SIGNOFF PASS, 27 passed (08:53 to 09:05:40, 4 jobs)
``signoff run signoff/rqu_tile.toml --release``    SIGNOFF PASS, 28 passed (09:18:32 to 09:31:28,
                                                   4 jobs)
``signoff run signoff/rqu_top.toml --record``      SIGNOFF PASS, 29 passed (10:14:17 to 10:31:30,
                                                   8 jobs)
``signoff run signoff/rqu_top.toml --release``     SIGNOFF PASS, 30 passed (10:32:33 to 10:56:12,
                                                   6 jobs, beside the own checks)
own checks (``make -k own-checks``)                10:31:30 to 10:44:19: scan shift of all 40
                                                   chains, SLVT share, IR sum, floorplan of both
                                                   levels (tile 62.05%), strap tracks and flat
                                                   timing in func (27), shift (43) and capture (51)
                                                   pass; the views check fails 2 of its 15 items
                                                   (section 5.3)
hand-off (``make handoff``)                        33 files at 10:48:57, manifest marked dirty
                                                   because ``--record`` rewrote
                                                   ``runs/signoff.csv`` in the clone
=================================================  ===================================================

``make signoff`` ended with an error, as the failed own check makes it.

5.1 Tile
--------

The tile repeated R11's in every figure: synthesis 19,389 cells, 20,423
placed cells, 2,760.5 um2, 62.05% of the core with the taps, setup +13.6 ps
at SS, hold +2.1 ps at FF, 12.45 mW, IR drop 0.084% (VDD) and 0.096%
(VSS), and its ECO settled in round 2.

5.2 Top
-------

The top repeated R11's up to the ECO, and its ECO repeated T8's line for
line: tile 1's clk pin buffer moved onto ``delaynet_22_clk``, 58 and 5
cells added, and round 3 settled at 5.4 ps of hold with the allowance and
24.6 ps of setup. Sign-off's figures:

=========================================  ======================  ======================
Figure                                     R11                     R14
=========================================  ======================  ======================
Setup, worst (SS)                          -10.8 ps, ``scan_out``  +24.3 ps, ``scan_out``
                                           ``[6]`` from tile 1     ``[29]`` from tile 7
Drain port control gate enable (SS)        -4.2 ps                 +27.6 ps
Hold, worst (FF)                           +6.0 ps                 +5.4 ps
Clock slew (TT)                            38.87 ps                38.30 ps
Port skew, clk at SS                       28.4 ps                 26.0 ps
Slew, worst (SS)                           0.3198 ns               0.3198 ns
IR drop, VDD / VSS                         1.015% / 1.604%         1.014% / 1.604%
Power, workload at TT                      123.29 mW               123.24 mW
Top cells (sign-off)                       14,861                  14,781
Top cell area                              2,233.9 um2             2,225.7 um2
Cells in the unit                          178,245                 178,165
Drain input cells                          4,096                   4,096
=========================================  ======================  ======================

The own checks read SLVT at 0.15% of the unit (top 1.19%) and an IR sum
of 1.098% / 1.373% (VDD, at 1.0x / 1.25x) and 1.700% / 2.124% (VSS). The
flat check passed every item: the paths from the drain port into the
tiles have 44.1 ps of hold at FF (R11: -1.9 ps), and in capture tile 1's
clk pin leads its ring_clk pin by 11.0 ps at SS and 10.5 ps at FF, inside
the 60 ps that the tile allows.

5.3 The views check
-------------------

The views check failed on setup at two corners:

::

   FAIL  SS/setup_derate_gap       view under the derated figure by at most 25.17 ps at scan_en ring_clk setup fall (derated 440.60, view 415.42, at most 20.0 ps)
   FAIL  TT/setup_derate_gap       view under the derated figure by at most 21.50 ps at scan_en clk setup fall (derated 304.21, view 282.71, at most 20.0 ps)

Commit 240854e made the ECO's 20 ps hold allowance the bound of both
derate-gap items, which had been 35 ps; the setup gaps are R11's. Commit
9cefcd1 gives the check a bound of its own for each: 20 ps for hold and
30 ps for setup, and gives the top's ECO a 30 ps setup allowance at the
tile inputs beside the hold allowance. R14 was built before that commit.
In each of R14's three ECO states, on that round's extraction, the tile
inputs had at least 127.0 ps of setup at SS on the views (192.6 ps before
round 1's edits), so with the setup allowance no tile input comes near
the ECO's 5 ps setup margin. ``make view-check`` at commit 9cefcd1 on a
copy of R14's tile database and views passed all 15 items:

::

   PASS  SS/hold_derate_gap        view under the derated figure by at most 18.16 ps at drn_valid clk hold fall (derated -8.43, view -26.59, at most 20.0 ps)
   PASS  SS/setup_derate_gap       view under the derated figure by at most 25.17 ps at scan_en ring_clk setup fall (derated 440.60, view 415.42, at most 30.0 ps)
   PASS  TT/setup_derate_gap       view under the derated figure by at most 21.50 ps at scan_en clk setup fall (derated 304.21, view 282.71, at most 30.0 ps)

The own check that R14 ran still failed, and no release run of commit
9cefcd1 has been made.

6. Trial T9
===========

T9 ran the top's ECO of commit c67fe8d, which holds 9cefcd1's setup
allowance, on a copy of R14's build up to the ECO, on 8 threads, from
11:02:37 to 11:51:53. Its rounds read as R14's, with the setup allowance
in force:

::

   [INFO FLW-0992] eco_tile_allowance: 16 tile clock pins take 28.0 ps of hold uncertainty (8.0 ps of the clock's and 20.0 ps of allowance) and 58.0 ps of setup uncertainty (28.0 and 30.0); the worst hold of 2464 timed tile inputs at FF is 17.4 ps on the view, -2.6 ps with the allowance, and their worst setup at SS 158.1 ps, 128.1 ps with it.
   [INFO FLW-0965] Hold 5.428185700414122 ps at every corner meets 5 ps with no slew or capacitance miss and setup 24.61186819744449 ps, so this round changes nothing.

Its final netlist and DEF equal R14's byte for byte (the DEF without its
comment lines), and its GDS equals R14's in every record but the dates of
the library and of each structure. T9 is not a release run: it started
from R14's routed top, and it was not signed off.

7. Not Run or Unmet
===================

* R14's views check failed its setup derate-gap items at SS and TT
  against the 20 ps bound of commit 240854e (section 5.3). The bound and
  the ECO's setup allowance of commit 9cefcd1 were not built into a
  release run; the check at that commit passes on R14's tile, and the ECO
  at that commit gives R14's layout again on R14's routed top (T9).
* ``eco_tile_clock.tcl`` judges a move with the moved wire left out, and
  nothing but the flat check's capture items bounds how far a move may
  put a tile's ring_clk pin after its clk pin; ``eco_ring_clock.tcl``
  aligns the pins only where clk lags.
* The top's tree still feeds the clk pins of tiles 1 and 7 from one leaf
  buffer 110 um from each. The ECO moves tile 1's pin buffer; the tree
  stage itself is unchanged.
* The top's other sign-off checks were not run on T8, and T7 gave no
  sign-off figures.
