..
   ============================================================================
   rqu_top_t3.rst : Top run T3, stage 1 at the south end of the spine
   ============================================================================

=============================================
rqu_top: Run T3, Drain Port at the South End
=============================================

1. Cause
========

Run T2 ended with setup -71.3 ps and hold -15.3 ps at SS on drain inputs,
and 13 slew misses on the same wires. The floorplan check of its placed
database gave the reason: the placer had pulled the stage-1 registers toward
the tiles they feed.

::

   FAIL  stage_one  2048 registers from 2049 ports, 1657 over 30.0 um,
         farthest 249.3 um g_slice[7].slice_data[134] from drn_data[1926]

The T2 netlist also held 2,173 cells named ``hold*`` (2,578 HB cells), 2,140
of them on drain inputs, and a BUFx2 that ``buffer_ports`` had put on
``scan_clk`` ahead of both clock muxes, because ``scan_clk`` becomes a clock
only once the tree exists. That buffer added 63 ps at SS to every shift path.

2. Placement Trials
===================

``flow/rqu_top/drain_region.tcl`` builds one placement region per drain slice
under that slice's own pins, found from the nets of the slice's members, and
one for the row control and drain sequencer above the band at the
``drn_valid`` and ``drn_credit`` pins. Each trial was judged at placement
and global route, and two were stopped there.

=====  =================================  ==========  ==============================  ==========
Trial  Setting                            Band (um)   Global route                    Outcome
=====  =================================  ==========  ==============================  ==========
x      regions kept to the end, density   12.4        2,301 overflow after 5 extra    stopped at
       0.5, PLACE_DENSITY 0.60                        passes, still open after 24     pass 24
y      as x, density 0.40, PLACE_DENSITY  15.4        7,412 overflow after 5 extra    stopped
       0.45                                           passes
T3a    regions released after global      12.4        no overflow after 4 extra       routed to
       placement, port buffers moved                  passes (3 min 14 s)             30%, then
       beside their registers                                                         stopped
T3     as T3a, drain port buffers made    12.4        no overflow after 4 extra       taken on
       HB4xp67                                        passes (4 min 3 s)
=====  =================================  ==========  ==============================  ==========

The congestion reports of x and y put every overflow in the 5 um above the
band (1,253 of 1,328 gcells at y 10 to 15 um in x). The layout showed why:
the legalizer treats a region as a fence, so the port buffers of all 2,049
drain inputs and the hold buffers after them were placed in a strip just
above the band, and every drain bit crossed the band's top edge four times.
A lower density only moved the strip up. In T3 the regions steer global
placement alone (``flow/rqu_top/post_place.tcl`` removes them), and the port
buffers are moved beside their registers before legalization.

The floorplan check of the T3 placement gives 0 stage-1 registers over
30 um, the farthest 24.1 um (22.9 um after global placement). The placed
picture is ``runs/pictures/rqu_top_placed.png``, with stage 1 in green and
the control region in yellow.

3. Hold Cells on the Drain Inputs
=================================

A drain input has no minimum delay outside, counted from the mean clock
arrival at the port registers, and its register is clocked about 0.42 ns
after the root at SS. The 5% derates on that latency, 8 ps of uncertainty
and the hold time leave each input short by 25 to 50 ps at every corner.
The slack of three sample inputs before hold repair, read with the flow's
SDC after the tree, is given below (worst of ``func`` and ``shift``).

======================================  ==============  ==============
Drain input port buffer                 SS (ps)         FF (ps)
======================================  ==============  ==============
BUFx2, ``scan_clk`` buffered (y)        -34.8 to +0.7   -30.6 to -8.5
BUFx2, ``scan_clk`` unbuffered (T3a)    -50.1 to -23.9  -42.9 to -27.1
HB4xp67, ``scan_clk`` unbuffered (T3)   -5.3 to +24.6   -18.1 to +0.8
======================================  ==============  ==============

Between y and T3a only the tree changed, and the spread shows how much the
drain registers' arrival against the port mean varies from tree to tree.
ASAP7's largest hold cell, HB4xp67, gives 55 to 68 ps at SS but only 30 to
36 ps at FF, so with the repair's 5 ps margin the fast corner needs two
delay cells on each input. T3 makes the port buffer the first of them.

==========================================  ======  =======  ======
Cells after the tree                        T2      T3a      T3
==========================================  ======  =======  ======
HB cells                                    2,009   3,716    4,360
BUFx2 port buffers on drain inputs          2,049   2,049    1
Cells on drain inputs (port and hold)       4,058   5,765    4,394
Instances after the tree (no fill)          18,895  21,311   19,829
==========================================  ======  =======  ======

T2 needed fewer cells because its long drain wires carried some of the
delay, and it still missed hold by 15 ps at sign-off. T3 repairs hold at
SS, TT and FF (``CORNERS = slow typical fast``) and, once the tree exists,
times the drain inputs against ``scan_clk`` as well, so that the shift
misses of T2 are seen by the flow. The hold margin of the flow is 5 ps; the
ECO rounds on the routed database take the rest from sign-off's own
parasitics.

4. Capture Skew
===============

The two trees are built apart, and the ring clock ECO of T2 named tiles 4
to 6 from that run's tree. The arrivals of ``scan_clk`` at the tiles' pins
after the T3 tree (placement parasitics, SS) differ by -61 ps (tile 0) to
+78 ps (tile 4). ``flow/rqu_top/eco_ring_clock.tcl`` now measures each tile in
the first ECO round and adds BUFx4 stages ahead of ``ring_clk`` only where
``clk`` lags by more than 25 ps.

5. Routing
==========

Detailed routing of T3 ended with no violation after 22 min 4 s at 8
threads (28.1 GB peak). At global route the worst setup slack was +6.0 ps at
SS (``u_core_reset_sync`` to the drain control clock gate) and the worst
hold slack +3.2 ps at FF, with the tiles timed by their Liberty views.

6. ECO Rounds
=============

The ECO round reads sign-off's own SPEF of the routed database at SS, TT and
FF. Before it, sign-off found hold misses of up to -42.9 ps at FF on five
scan inputs into tiles (``scan_in[28]`` to ``u_tile7/scan_in[0]``), 72
slew misses at SS and no miss on a drain input. The ring clock ECO measured
each tile and added BUFx4 stages where ``clk`` lagged ``ring_clk`` by more
than 25 ps at SS.

::

   eco_ring_clock: u_tile0 clk lags ring_clk by -43.2 ps at SS after 0 buffers
   eco_ring_clock: u_tile3 clk lags ring_clk by 14.6 ps at SS after 2 buffers
   eco_ring_clock: u_tile4 clk lags ring_clk by 25.0 ps at SS after 3 buffers
   eco_ring_clock: u_tile7 clk lags ring_clk by 14.8 ps at SS after 3 buffers

The incremental route of the touched nets stopped three times, 16 minutes
in, on a pin that no edit touched.

::

   [ERROR DRT-1231] Pin u_drain_port/g_slice\[6\].slice_data\[182\]$_DFF_P_/SE
   does not have access point

Rerouting the nets of the cells beside each new cell, then locking the old
cells and padding the new ones by a site, did not move the stop. Routing
every signal net again along its guides did: 17,921 nets routed without a
violation in 17 minutes. The round added 81 cells and resized 42.

A second round was tried for the ``scan_clk`` port buffer and the remaining
slew, at a 30% slew margin. It added 475 cells and resized 335, stopped on
DRT-1231 again in its incremental route (``g_slice[6].slice_data[65]/SI``),
and with every net rerouted gave a worse sign-off: slew 0.905 ns at
``wire14254/Y`` with 46 fF, and setup -83 ps at SS from
``u_core_reset_sync`` to the drain control's clock gate. With the old cells
locked, the legalizer had put new buffers far from their nets in the dense
band. The round was dropped, and the first round's database is the top's
result.

==========================  ==============  ==============  ==============
Sign-off figure             Routed          ECO round       Second round
                                                            (dropped)
==========================  ==============  ==============  ==============
Setup, worst (SS)           +27.0 ps        +22.9 ps        -83.2 ps
Hold, worst                 -42.9 ps (FF)   +5.0 ps (FF)    pass
Slew misses (SS)            72, 0.376 ns    57, 0.477 ns    95, 0.905 ns
Capacitance misses (SS)     0               1, 25.8 fF      58, 46.2 fF
==========================  ==============  ==============  ==============

7. Sign-off and Own Checks
==========================

``signoff run signoff/rqu_top.toml --record`` on the ECO database gave:

::

   OPEN  electrical   0 of 13 items passed
         fail slew/func/SS: 57 pins over; worst u_row_packer/_2059_/B 0.4772 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst u_row_packer/wire14093/Y 25.8 fF (at most 23.04)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN rqu_top (not signed off): 28 passed; open: electrical

Setup is +22.9 ps at SS and hold +5.0 ps at FF, the die 82,348 um2 and the
workload's power 134.4 mW at TT. The IR sum of both levels is 1.23% on VDD
and 1.39% on VSS (``scripts/ir_sum.py``), the top's worst VSS point in the
stage-1 band. Scan shift passes on all 40 chains, SLVT is 0.38% of 173,550
cells, and the final floorplan check passes.

The flat check fails in every mode on hold of stage 1 to tile 1 at FF.

::

   FAIL  drain_to_tile_hold_fast  -34.2 ps  u_drain_port/g_slice[1].slice_data[109]$_DFF_P_/QN
                                            -> u_tile1/stage2_data[109]$_DFF_P_/D
   FAIL  shadow_hold_u_tile7       -8.5 ps  u_tile7/u_ring/g_scale[1].value[10]$_DFF_P_/QN
                                            -> u_tile7/active_scale[26]$_DFF_P_/D

In the flat path the stage-1 register is clocked at 204.5 ps and the tile's
register at 339.1 ps. The top's leaf net ``clkbuf_leaf_4_core_root_clk``
(51.8 fF) and the tile's first clock buffer take 75.5 ps, which the tile's
view, written from an SDC without a driving cell and so with an ideal clock
slew, does not hold, and slice 1 lies beside its own tile, so its data wire
is short. Sign-off times these paths through the view and passes them. In
capture the ``clk`` pin of tile 7 lags its ``ring_clk`` pin by 31.3 ps at FF,
while the ring clock ECO measured 14.8 ps at SS. Neither is repaired in
this run.

A further round was tried on the first round's database, without locking
the old cells: a BUFx12f at the ``scan_clk`` pin, two more BUFx4 stages
ahead of ``u_tile7/ring_clk``, and 356 HB4xp67 cells on the drain pins of
tiles 0 and 1 whose hold through the view at FF was under 45 ps, then slew,
setup and hold repair at a 20% slew margin. It added 408 cells and moved or
resized 853, and then ran for 30 minutes on one thread in the incremental
global route without reaching detailed routing, so it was stopped. It is not
part of the flow.
