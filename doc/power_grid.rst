..
   ============================================================================
   power_grid.rst : Power grid of the tile and the top
   ============================================================================

====================================
RQU Requantization Unit: Power Grid
====================================

1. Design
=========

The grid is fed only from the package's VDD and VSS bumps. The top carries
the current from the bumps down an M9 and M8 mesh to M7 straps, which land on
the M6 straps of each tile and on the lower straps of the spine and channels.
Inside the tile the current runs along M6, down through M5 and the via stacks to the M2 and M1 follow-pin rails. The rules are given in the
specification (RQU Requantization Unit: Specification, section 8). The strap
plan of both levels is ``flow/scripts/grid_plan.tcl``, built by
``flow/rqu_tile/grid.tcl`` and ``flow/rqu_tile/grid_pins.tcl`` in the tile
and by ``flow/rqu_top/grid.tcl`` at the top, with the feed points written by
``flow/rqu_top/bump_sources.tcl`` into ``signoff/rqu_top_power.toml``.

Design values are taken from these scripts. Counts and positions are read
from the databases of release run R2 (``runs/release_r2.rst``, one
``make signoff`` at commit c6dbcd8) with ``scripts/grid_census.tcl``: the
tile after its hold ECO and the top floorplan. ``grid_census.tcl`` gives the
same lines on the R1 databases, and the counts equal those of the earlier
runs T2 and R0, since the grid scripts did not change. IR and power figures
are taken from the sign-off reports of run R2. Each table names the run and the file in its
last column, so that the figures of a later run replace them there. Lengths
are in um and positions are centre lines, measured from the lower-left corner of the die
of each level.

2. Tile Grid
============

2.1 Rails and straps
--------------------

The rails and straps of the tile are listed in the following table. Pitch is
the distance between two straps of one net, and VDD and VSS alternate half a
pitch apart. The offset is from the core edge (1.08 um) to the first strap,
which is VSS on every layer.

=====  ==========  ==========  =====  ======  ======  ===========  =====================================
Layer  Direction   Use         Width  Pitch   Offset  Count (VDD,  Source
                                                      VSS)
=====  ==========  ==========  =====  ======  ======  ===========  =====================================
M1     horizontal  rail        0.018  0.540   0.000   124, 125     grid_plan.tcl; R2 tile database
M2     horizontal  rail        0.018  0.540   0.000   124, 125     grid_plan.tcl; R2 tile database
M5     vertical    strap       0.120  0.810   0.300   82, 83       grid_plan.tcl; R2 tile database
M6     horizontal  strap, pin  0.288  2.160   0.513   31, 31       grid_plan.tcl; R2 tile database
=====  ==========  ==========  =====  ======  ======  ===========  =====================================

The M5 straps run 66.47 um (VDD) and 67.01 um (VSS), and the M6 straps
65.73 um and 66.54 um, because pdngen ends a strap at the last crossing of
its own net. M3 and M4 carry no straps.

2.2 Via stacks
--------------

The tile grid uses pdngen's default via arrays, since ``flow/rqu_tile/grid.tcl``
gives no cut pitch. They are listed in the following table, read from the R2
tile database. The cut pitch is the cut size plus the cut spacing along the
row of cuts.

=========  ===================  =================  ============  =========  ==============
Layers     Via                  Cuts (rows, cols)  Cut size      Cut pitch  Count (VDD,
                                                                            VSS)
=========  ===================  =================  ============  =========  ==============
M1 to M2   via1 array per rail  1, 1860            0.018         0.036      124, 125
M2 to M3   VIA23_1_3_36_36      1, 3               0.018         0.036      10168, 10375
M3 to M4   VIA34_1_2_58_52      1, 2               0.018x0.024   0.052      10168, 10375
M4 to M5   VIA45_1_2_58_58      1, 2               0.024         0.058      10168, 10375
M5 to M6   via5_6_120_288       1, 2               0.024x0.288   0.058      2542, 2573
=========  ===================  =================  ============  =========  ==============

Each stack from M2 to M5 also holds an M3 patch 0.034 um wide (10,168 VDD and
10,375 VSS), which pdngen adds for the M3 enclosure.

2.3 Supply pins
---------------

A supply pin is the part of an M6 strap that lies under one of the top's M7
straps, 0.544 um wide. The landings are placed symmetrically about the tile's
vertical centre line, so the same pins serve R0 and MY placements. They are
listed in the following table, in the tile's own frame.

=====  ==========  ========================  =============  ==============================
Net    Pin shapes  Landing centres (x)       Straps under   Source
=====  ==========  ========================  =============  ==============================
VDD    372         4.86 + 5.4k, k = 0 to 11  31 M6 straps   R2 tile database, FLW-0913
VSS    341         7.56 + 5.4k, k = 0 to 10  31 M6 straps   R2 tile database, FLW-0913
=====  ==========  ========================  =============  ==============================

2.4 Routing tracks taken by the straps
--------------------------------------

The straps take M5 and M6 tracks that tile routing needs at 62% utilization.
The share is counted on the R2 tile database by ``scripts/strap_tracks.py``
(``make strap-tracks``). A track inside the core is under a strap if a wire
of the layer's minimum width on it (0.024 um on M5, 0.032 um on M6) would
overlap strap metal, and lost if that wire would lie closer to a strap edge
than 0.072 um, the spacing that the technology LEF's SPACINGTABLE gives M5
and M6 next to metal wider than 0.025 and 0.033 um. The script also measures
every signal wire and via pad of M5 and M6 against the straps: on the R2
tile none lies closer than 0.072 um (nearest 0.072 um on M5, 0.079 um on
M6), so routing used no lost track. The strap pitch of 0.81 um is not a
multiple of the 0.048 um M5 track pitch, so a strap costs five or six M5
tracks depending on its position. The results are given in the following
table.

=====  ===========  ======================  ==================  =========================
Layer  Core tracks  Under the strap metal   Lost to spacing     Routed on the layer (R2)
=====  ===========  ======================  ==================  =========================
M5     1395         484 (34.7%)             980 (70.3%)         2,429 um
M6     1046         310 (29.6%)             450 (43.0%)         918 um
=====  ===========  ======================  ==================  =========================

The routed lengths are ``wire_length_M5_um`` and ``wire_length_M6_um`` of the
R2 tile ``report.json``. The free tracks are 66.96 um long, so the M5 tracks
left free (415) hold 27,790 um of wire, of which routing used 8.7%, and the
free M6 tracks (596) hold 39,910 um, of which routing used 2.3%.

3. Top Grid
===========

3.1 Straps and meshes
---------------------

The top's rails, straps and meshes are listed in the following table, read
from ``flow/rqu_top/grid.tcl`` and the R2 top floorplan database
(``build/rqu_top/flow/results/asap7/rqu_top/base/2_floorplan.odb``). The first centre is given for each net in
die coordinates.

=====  ==========  ================  =====  =====  ==================  ========  ==========================
Layer  Direction   Where             Width  Pitch  First centre        Count     Source
                                                   (VDD, VSS)          (VDD,
                                                                       VSS)
=====  ==========  ================  =====  =====  ==================  ========  ==========================
M1     horizontal  spine, channels   0.018  0.540  1.350, 1.080        537, 538  grid.tcl; R2 top database
M2     horizontal  spine, channels   0.018  0.540  1.350, 1.080        537, 538  grid.tcl; R2 top database
M5     vertical    spine, channels   0.120  5.400  4.080, 1.380        52, 52    outline.tcl; R2 top database
M6     horizontal  spine, channels   0.288  2.160  2.673, 1.593        134, 135  grid.tcl; R2 top database
M7     vertical    whole die         0.544  5.400  5.940, 8.640        51, 51    grid.tcl; R2 top database
M8     horizontal  whole die         2.000  7.500  5.625, 9.375        39, 38    grid.tcl; R2 top database
M9     vertical    whole die         2.000  7.500  5.625, 9.375        37, 37    grid.tcl; R2 top database
=====  ==========  ================  =====  =====  ==================  ========  ==========================

The spine's M5 straps run at the M7 pitch instead of the tile's 0.81 um,
because the spine carries the drain bus on M5 (``flow/rqu_top/outline.tcl``).
The tile columns stand a whole number of M7 pitches apart, so the M7 VDD
straps pass through the first VDD landing of both columns, and the top's
grid script stops the flow if any landing of any tile misses its strap.
M8 and M9 hold six strap pairs in every 45 um bump pitch, each pair centred
on a bump row or column.

3.2 Via stacks
--------------

The via arrays of the top are listed in the following table, read from the
R2 top database. The rails, the M2 to M5 stacks and the M5 to M6 arrays are
the same as in the tile (section 2.2).

=========  ===============================  =================  =========  ==========  ===========  =================================
Layers     Via                              Cuts (rows, cols)  Cut size   Cut pitch   Count (VDD,  Source of the cut pitch
                                                                                      VSS)
=========  ===============================  =================  =========  ==========  ===========  =================================
M6 to M7   via6_7_544_288_3_2_340_80        3, 2               0.032      0.34, 0.08  6404, 6313   grid_plan.tcl ``v6_cut_pitch``
M7 to M8   via7_8_544_2000_26_7_78_78       26, 7              0.032      0.078       1989, 1938   pdngen default
M8 to M9   via8_9_2000_2000_17_18_114_114   17, 18             0.040      0.114       1443, 1406   grid.tcl ``-cut_pitch``
=========  ===============================  =================  =========  ==========  ===========  =================================

The M6 to M7 arrays include the landings on the tiles, 372 VDD and 341 VSS
per tile. pdngen's default V6 and V8 pitches break the deck's cut spacing,
which is why both are set.

3.3 Bumps and feed points
-------------------------

The bump contract and the feed points are listed in the following table.

=======================  ====================================================  ===================================
Item                     Value                                                 Source
=======================  ====================================================  ===================================
Die                      281.880 x 292.140 um                                  R2 top database
Bump pitch               45 um, bump (i, j) at (22.5 + 45i, 22.5 + 45j) um     specification, section 8
Checkerboard             VDD where i + j is even, 6 x 6 bumps, 18 VDD, 18 VSS  bump_sources.tcl; rqu_top_power.toml
Landing                  16 um square centred on the bump                      bump_sources.tcl
Feed points              On the net's M9 straps inside the landing, 2 um       bump_sources.tcl; rqu_top_power.toml
                         apart, two straps of each net per landing, 16 points
                         per bump, 288 per net
Last bump row, column    Centre 247.5 um, landing edge 255.5 um, which leaves  derived from the two rows above
                         36.6 um of die to the north and 26.4 um to the east
=======================  ====================================================  ===================================

4. Current and IR Budget
========================

The IR limit is 3% per rail at 1.25 times the workload's power, which is
2.4% at its own power, shared as 0.4% in the tile and 2.0% at the top. The
current and the share of each level are given in the following table. The
current is the power of section 5 over the 0.7 V supply of the TT corner at
which sign-off runs the IR analysis. The resistance budget is the share in
volts over the current, and the measured resistance is the worst VDD drop of
section 5 over the same current.

=====  =========  =======  ============  ==================  ===================  =======================
Level  Current    Share    Share (mV)    Resistance budget   Measured resistance  Current per feed
=====  =========  =======  ============  ==================  ===================  =======================
tile   19.76 mA   0.4%     2.80          0.142 ohm           0.047 ohm            53 uA per VDD pin shape
top    193.1 mA   2.0%     14.0          0.073 ohm           0.044 ohm            10.7 mA per VDD bump,
                                                                                  0.67 mA per feed point
=====  =========  =======  ============  ==================  ===================  =======================

The tile's widths and pitches are checked against this current under
uniform load over the core (4,483.6 um2, ``core_area_um2`` of the R2 tile
in ``runs/signoff.csv``), which gives 4.41 uA per um2. The drop of each part
is given in the following table, with the via resistances (V2 and V3 17.2
ohm, V4 and V5 11.8 ohm a cut) and the sheet resistances (M1 1.268, M2 0.832,
M5 0.463, M6 0.380 ohm a square) of the technology LEF.

===================================================  ==========================================  =========
Part                                                 Arithmetic                                  Drop (mV)
===================================================  ==========================================  =========
M6 between two VDD landings, 5.4 um apart            4.41 uA/um2 x 2.16 um band x 5.4^2 x        0.046
                                                     (0.380 / 0.288) ohm/um / 8
V5 array (2 cuts), one of 2,542                      19.76 mA / 2,542 x 11.8 / 2 ohm             0.046
M2 to M5 stack (3, 2 and 2 cuts), one of 10,168      19.76 mA / 10,168 x 20.2 ohm                0.039
M5 between two VDD M6 straps, 2.16 um apart          4.41 uA/um2 x 0.81 um band x 2.16^2 x       0.008
                                                     (0.463 / 0.12) ohm/um / 8
M1 and M2 rails between two M5 straps, 0.81 um       4.41 uA/um2 x 0.54 um band x 0.81^2 x       0.005
                                                     27.9 ohm/um / 8
Sum                                                                                              0.144
===================================================  ==========================================  =========

Under uniform load the tile grid drops about 0.14 mV, a twentieth of its
2.80 mV share. The sign-off figure of 0.923 mV is six times higher because
the worst drop sits at a clock buffer, whose current is far above the mean.
The top has no such estimate in this note. Its feed was sized by the
sign-off runs (specification, section 8), and it is held by the figures of
section 5. The margin of each level is its share less its measured drop,
given in the last column of the table in section 5.

5. IR Drop and Power
====================

The worst static drop of each rail at each level is given in the following
table, with the instance and position at which it occurs. Tile positions
are in the tile's own frame. The drop is computed with ideal supplies at the
tile's M6 pin shapes and at the top's 288 feed points per net.

=====  ====  ========  =========  ======================================================================  ===============  ======================================
Level  Rail  Drop (%)  Drop (mV)  Location                                                                Margin (points)  Run and source
=====  ====  ========  =========  ======================================================================  ===============  ======================================
tile   VDD   0.1319    0.923      ``clkbuf_1_1__f_stage7_clk`` (34.452, 49.950)                           0.268 of 0.4     R2, build/signoff/rqu_tile/report.json
tile   VSS   0.1469    1.030      ``clkbuf_1_1__f_stage4_clk`` (34.074, 50.220)                           0.253 of 0.4     R2, build/signoff/rqu_tile/report.json
top    VDD   1.2063    8.44       ``u_drain_port/_2632_`` (174.285, 7.290)                                0.794 of 2.0     R2, build/signoff/rqu_top/report.json
top    VSS   1.1823    8.28       ``hold13324`` (105.489, 4.320)                                          0.818 of 2.0     R2, build/signoff/rqu_top/report.json
=====  ====  ========  =========  ======================================================================  ===============  ======================================

The top's figures see each tile only through its LEF pins and its own
run's power, so they are estimates over the tile area. The top's worst
points lie in the stage-1 band of the drain port at the south edge of the
spine, 4.3 to 7.3 um above the die's south edge and 7 to 10 um south of
the first bump row's landings (edge at 14.5 um), at a drain port gate and
a hold cell of the drain inputs. The drops of the
two levels are added per rail by ``scripts/ir_sum.py``, run on the two R2
reports, as the following table shows. The sum at 1.25 times the power is
the sum at 1.0 times the power multiplied by 1.25, because static drop is
linear in the load current.

====  =========================  ============================  =========
Rail  Sum at 1.0x (limit 2.4%)   Sum at 1.25x (limit 3.0%)     Result
====  =========================  ============================  =========
VDD   1.3382%, 9.363 mV          1.6727%                       pass
VSS   1.3292%, 9.310 mV          1.6614%                       pass
====  =========================  ============================  =========

The power behind these figures is given in the following table. Sign-off
runs the workload ``test=workload`` in mode ``func`` at the TT corner
(0.7 V), which is its default, since neither configuration sets a
``[power]`` corner. The window is bounded by the workload's printed
``workload_start_ns`` and ``workload_end_ns``, as the ``[power]`` tables of
``signoff/rqu_tile.limits.toml`` and ``signoff/rqu_top.limits.toml`` state.

================================  ======================  =======================  ========================================
Figure                            Tile                    Top (unit)               Run and source
================================  ======================  =======================  ========================================
Power                             13.83 mW                135.16 mW                R2, report.json ``power_mw``
Tiles within the top's figure     --                      8 x 13.83 mW             R2, top report.json power note
Top logic alone                   --                      24.51 mW                 135.16 less 110.65 mW (``macro_power_mw``)
Corner and mode                   TT, func                TT, func                 R2, report.json power item ``total``
Window                            411.62 to 1376.31 ns    411.62 to 1376.31 ns     R2, report.json power note
                                  of the run's 1421.1 ns  of the run's 1421.1 ns
Annotated pins                    100% of 65,926          100% of 45,716           R2, report.json power item ``annotated``
================================  ======================  =======================  ========================================

Glitch power is not counted, because the activity comes from a run without
cell delays. IR drop at the SS and FF corners was not run, and no figure is
available for them.
