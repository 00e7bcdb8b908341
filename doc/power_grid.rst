..
   ============================================================================
   power_grid.rst : Power grid of the tile and the top
   ============================================================================

====================================
RQU Requantization Unit: Power Grid
====================================

1. Design
=========

The grid is fed only from the package bumps, through the top's M9 and M8 mesh and M7 straps, which
land on the M6 straps of the tiles and the spine. Every figure here is of release 1.3, from its
release run R15 at commit 7a3cac1 (``runs/release_r15.rst``). The grid is derived and counted in
the specification, section 8. Lengths are in um.

2. Straps and Bumps
===================

The straps are listed in the following table, where spine is the top's spine and channels and top
its whole die. A net repeats at the pitch, and first centres are from the level's lower-left corner.

===========  ======  ==========  =====  =====  ==============  ====================================
Level        Layer   Direction   Width  Pitch  First VDD, VSS  Lands on
===========  ======  ==========  =====  =====  ==============  ====================================
tile, spine  M1, M2  horizontal  0.018  0.540  1.350, 1.080    cell supply pins (M1), M1 (M2)
tile         M5      vertical    0.120  0.810  1.785, 1.380    M2 rails, by M2 to M5 via stacks
spine        M5      vertical    0.120  5.400  4.080, 1.380    M2 rails, by M2 to M5 via stacks
tile, spine  M6      horizontal  0.288  2.160  2.673, 1.593    M5 straps
top          M7      vertical    0.544  5.400  5.940, 8.640    tile M6 pins and spine M6 straps
top          M8      horizontal  2.000  7.500  5.625, 9.375    M7 straps
top          M9      vertical    2.000  7.500  5.625, 9.375    M8 straps, fed at the bumps
===========  ======  ==========  =====  =====  ==============  ====================================

The bump contract and the feed points of the top are listed in the following table.

=============  ====================================================================================
Pitch, origin  45, bump (i, j) at (22.5 + 45i, 22.5 + 45j) from the die's lower-left corner
Checkerboard   VDD where i + j is even, VSS otherwise
Landing        16 x 16 square centred on the bump
Feed points    On the two M9 straps of the bump's net in its landing, at most 2 apart, 16 a bump
Bumps per net  15 VDD and 15 VSS (5 x 6 on a 222.480 x 292.140 die), 240 feed points per net
=============  ====================================================================================

3. IR Drop and Power
====================

The worst static drop of each rail at the workload's power (1.0x) is given in the following table
in % of 0.7 V against its level's share of the limit, with the sum of the levels at 1.0x and 1.25x
against the limit at each. Tile positions are in the tile's frame; both
top points lie in the stage-1 band. The top sees a tile only through
its pins, so the top's drops are estimates over the tiles.

=====  ====  ======  =====  ======  ============================  ==============  ========  ======
Level  Rail  1.0x    mV     1.25x   Worst point                   At (x, y)       Limit     Margin
=====  ====  ======  =====  ======  ============================  ==============  ========  ======
tile   VDD   0.0840  0.588          ``clkbuf_2_2_0_stage6_clk``   18.306, 48.870  0.4       0.316
tile   VSS   0.0959  0.671          ``clkbuf_2_3_0_stage6_clk``   41.418, 52.920  0.4       0.304
top    VDD   1.0141  7.10           ``u_drain_port/_2926_``       98.469, 13.770  2.0       0.986
top    VSS   1.6036  11.2           ``u_drain_port/_2843_``       101.655, 14.04  2.0       0.396
sum    VDD   1.0981  7.688  1.3726  pass (``scripts/ir_sum.py``)                  2.4, 3.0
sum    VSS   1.6995  11.87  2.1243  pass (``scripts/ir_sum.py``)                  2.4, 3.0
=====  ====  ======  =====  ======  ============================  ==============  ========  ======

The power of each level in ``func`` at TT, over the drain window of the workload ``test=workload``,
is given in the following table.

=====  ==========  ===============  ======================================  =======================
Level  Power (mW)  Tiles, own (mW)  Window (ns)                             Annotated pins
=====  ==========  ===============  ======================================  =======================
tile   12.45                        411.62 to 1376.31 of the run's 1421.1   100% of 69,556
top    123.24      99.63, 23.62     same as the tile                        100% of 44,640
=====  ==========  ===============  ======================================  =======================
