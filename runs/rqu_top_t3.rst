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
