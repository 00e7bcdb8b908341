..
   ============================================================================
   rqu_top_n1.rst : Top runs N1 and N2, the narrower spine
   ============================================================================

==================================================
rqu_top: Runs N1 and N2, Spine Outline and Stage 1
==================================================

Release 1.0 sized the spine from the south-edge pins alone, at every second
free track of M5 and M7, which gave a 141.48 um spine and an 82,348 um2 die.
The outline script now sizes the spine as the wider of the pin span and the
stage-1 band (``flow/rqu_top/outline.tcl``), and both figures are printed at
floorplan time. Runs N1 chose the pin pattern, and runs N2 tried to remove
the hold cells of the drain inputs at their cause. Every run used the same
tile as release run R3, whose figures equal R2's, and the RTL of release 1.0.

1. Pin Pattern (N1)
===================

Both trials went to the floorplan, placement and a global route of the placed
database, with the tile's views from its placement, at 3 threads. Their
outline lines:

::

   N1-A  outline: 2051 south pins on M5 M7 at 30.90 per um span 66.37 um, spine 71.280 um for the pins
   N1-B  outline: 2051 south pins on M3 M5 M7 at 29.34 per um span 69.90 um, spine 76.680 um for the pins
   both  outline: stage-1 band 838.3 um2, 21.60 um tall, farthest register 28.76 um (bound 30.0 um)
   both  outline: spine 82.080 um
   both  outline: die 222.480 x 292.140 um, core 1.080 1.080 221.400 291.060

The band sets the spine in both, one step wider than the pins. The band's
estimate takes the slices' cell area (flip-flops at their scan twins' size)
at the region density of 0.5 over the spine's rows, and adds half a slice's
width and the 1.2 um that legalization moved the band's top registers in the
review's estimate. At 76.68 um it gives 30.04 um, just over the bound.

The results of the two trials are compared in the following table.

=====================================  ==================  ==================
Item                                   N1-A, every free    N1-B, every second
                                       track of M5, M7     of M3, M5, M7
=====================================  ==================  ==================
South pin span                         78.03 to 144.25 um  75.15 to 147.22 um
Stage 1 from its pin, placed           30.168 um, 1 over   26.697 um, 0 over
Global route of the placed database,   0 / 548,473 um      0 / 544,686 um
overflow / wirelength
=====================================  ==================  ==================

In N1-A the pins of the outer slices end 6 um inside the spine's rows, while
each slice's region reaches to the row's end, so slice 1's register of
``drn_data[415]`` was placed 30.17 um from its pin. N1-B spreads the pins
over the spine's width and keeps every register 3.3 um inside the bound. N1-B
was taken. Its tracks of M3 are not used by any strap in the spine.

Past placement the placement views of the tile are of no use: both trials'
clock tree stages stopped with ``[ERROR RSZ-0060] Max buffer count reached``
after 4,928 hold buffers, since those views carry no clock insertion delay.
N2 and R3 used the routed tile's views.

2. Stage 1 with the Routed Tile's Views (N2)
============================================

N2 is the top of commit b407c54 through the clock tree, at 6 threads through
placement. Its placement equals that of release run R3 at 8 threads: the
floorplan check (``make top-check``) gives the same figures on both.

==========================  ===================  ===================
Stage 1 from its pin        After global place   After legalization
==========================  ===================  ===================
Farthest register           26.232 um            27.381 um
Registers over 30 um        0                    0
Band                        1.08 to 22.68 um     (released)
==========================  ===================  ===================

The placed picture is ``runs/pictures/rqu_top_placed_r3.png``, with stage 1
in green and the drain control in yellow.

3. Hold Cells of the Drain Inputs (N2)
======================================

Each drain input has a minimum delay of 0 outside, counted from the clock
pin of the top register whose arrival lies nearest the mean, and OpenSTA
removes no common clock path between that reference pin and the capturing
register. The 5% derates therefore act on the whole latency of both, about
0.49 ns at SS in N2 (the mean arrival of the 2,938 registers of ``clk``, read
with sign-off's own ``mean_clock_arrival`` on placement parasitics). The
2,048 stage-1 registers are 70% of those registers and lie within 25 ps of
the mean. Before repair, N2's drain inputs miss hold by 12.6 ps (median) and
25.5 ps (worst) at SS, and by 23.7 and 30.3 ps at FF, behind their port
delay cells. Repair then adds one hold cell to each input.

A shorter clock branch for stage 1 was tried. Each slice's clock gate was
moved two delay buffers up the chain that the tree builder adds to balance
the spine against the tiles' insertion delay (``runs/trials/stage1_branch.tcl``,
sourced from ``post_cts.tcl`` ahead of repair). The result is compared with
the tree as built in the following table, on the same placed database.

=====================================================  ==============  ==============
Item (before repair, placement parasitics)             Tree as built   Stage 1 moved
                                                                       up 2 buffers
=====================================================  ==============  ==============
Stage-1 clock arrival, SS (mean of early and late)     475 to 500 ps   425 to 450 ps
                                                                       (1,792), 475
                                                                       to 500 (256)
Mean arrival of ``clk`` registers, SS                  490.3 ps        463.0 ps
Drain input hold, SS, median / worst (ps)              -12.6 / -25.5   -18.1 / -64.1
Drain input hold, FF, median / worst (ps)              -23.7 / -30.3   -45.6 / -60.0
Stage 1 to tile hold, FF, worst                        +70.2 ps        +47.4 ps
Hold buffers added by repair                           2,277           2,594
Cells between the drain data inputs and stage 1        4,096           4,352
=====================================================  ==============  ==============

The branch made the drain inputs worse. Since stage 1 holds 70% of the
registers, the mean and its reference pin move with it, so the capture edge
gains only about 30% of the advance. The two skipped buffers are also worth
less at FF than at SS, and the gates then hang on nets that drove other
loads before. The trial was not taken into the flow, and the count stays at
4,096 cells on the drain data inputs (2,048 ``HB4xp67`` port delay cells and
2,048 hold cells), against about 4,400 in release 1.0 (R2's census: 2,048
port cells and 2,359 hold cells after its ECO). The remaining cause, the
derates on a 0.49 ns latency without common path removal at the reference
pin, is set by the input delay, uncertainty and derates of the
specification, which do not change. The band's region density of 0.5 leaves
room for these cells, and the spine stays at 82.08 um.

4. Global Route of R3
=====================

Release run R3 routed the same placement globally with no overflow on any
layer. The congestion map is ``runs/pictures/rqu_top_congestion_r3.png``
(``make top-image-congestion`` on R3's ``5_1_grt.odb``). Its count of the
vertical wires across the spine 1 um above the highest stage-1 register:

::

   congestion: M3 1080 guides across y = 23.68 um between x = 70.20 and 152.28 um, 1710 of 2280 tracks usable
   congestion: M5 795 guides across y = 23.68 um between x = 70.20 and 152.28 um, 1282 of 1710 tracks usable
   congestion: M7 174 guides across y = 23.68 um between x = 70.20 and 152.28 um, 961 of 1282 tracks usable
   congestion: 2049 vertical guides across the cut, 52% of 3953 usable tracks

The map's hottest part is the middle of the spine from the band to the
block combiner of block 1, where the distribution bus runs north, at 80 to
100% of the capacity of a global routing cell, and no cell overflows.

5. Not Run
==========

N1 and N2 were not routed in detail. The drain input hold figures of section
3 are on placement parasitics before repair. The stage-1 branch was tried at
one advance only (two delay buffers).
