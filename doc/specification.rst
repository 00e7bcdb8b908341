..
   ============================================================================
   specification.rst : RQU requantization unit specification
   ============================================================================

=======================================
RQU Requantization Unit: Specification
=======================================

1. Design
=========

The RQU requantization unit drains a 64x64 FP32 accumulator tile from the
matrix engine's accumulator banks at one 64-element row per cycle. It writes
each row back as two MX blocks of 32 channels, each block with one shared
E8M0 scale. The element format is MXFP8 E4M3, MXFP8 E5M2, MXINT8 or MXFP4
E2M1, chosen per layer. The unit is built in ASAP7 for a 1.06 GHz core clock
(0.943 ns) at SS, 0.63 V, 100 C.

The unit has two levels. The hardened partition ``rqu_tile`` converts eight
channels and is placed eight times. The top level ``rqu_top`` holds the spine
logic and the tile instances ``u_tile0`` to ``u_tile7``. Tile t owns channels
8t to 8t+7. Tiles 0 to 3 form block 0 (channels 0 to 31) and tiles 4 to 7
form block 1 (channels 32 to 63). The unit has no macros and no memories.

The ports, the drain and write protocols, the register ring and its register
map are specified in the interface document (RQU Requantization Unit:
Interface). This document gives the architecture, the numerics, the physical
plan and the derivation of its sizes and margins.

2. Clocks, Resets and Modes
===========================

The unit has three clocks, asynchronous to each other, as the following table
shows.

============  ============  ========  =======  ==========================================
Clock         Port          Period    Mode     Use
============  ============  ========  =======  ==========================================
``clk``       ``clk``       0.943 ns  func     Core datapath, drain and write ports
``ring_clk``  ``ring_clk``  4.0 ns    func     Register ring and configuration shadows
``scan_clk``  ``scan_clk``  10.0 ns   shift    Scan shift of every register
============  ============  ========  =======  ==========================================

Every path between two of these clocks is bounded by ``set_max_delay
-ignore_clock_latency`` together with ``set_false_path -hold``. No clock
groups are used.

A clock-mux wrapper at the centre of the spine drives ``scan_clk`` onto both
clock roots when ``test_mode`` is 1. The tiles therefore see only ``clk`` and
``ring_clk``. The tile has no ``test_mode`` port, because nothing in it reads
one. In the ``shift`` mode ``scan_clk`` is the only clock, and ``scan_en`` (at
the top also ``test_mode``) is held at 1 by case analysis. In ``func`` both
are held at 0. The flow's own constraints leave ``test_mode`` and ``scan_en``
free, so that repair sees ``scan_clk`` on both trees and closes hold in
``shift`` on the paths between the core and ring domains, which ``func``
excludes from hold.

Each domain has its own active-low reset, ``rst_n`` for the core and
``ring_rst_n`` for the ring. Each is synchronized in the top by a two-stage
synchronizer wrapper and applied synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. The tiles receive the synchronized
resets as ordinary inputs. Datapath registers have no reset. The effect of
each reset alone, and the first access after it, are specified in the
interface document, section 3.

3. Architecture
===============

3.1 Data flow
-------------

The spine registers the 2,048-bit drain bus at its south end (stage 1) and
carries each tile's 256 bits north to the tile. Each tile rounds, scales and
normalizes its eight accumulators and reports its largest exponent to the
spine. Two block combiners in the spine take the maximum over four tiles,
subtract the format's largest element exponent and clamp the result to the
E8M0 range. The shared exponent returns to the tiles, which align, round,
saturate and encode their elements. The spine packs the 64 elements and the
two scales into the write port register at its north end.

3.2 Configuration
-----------------

Per-channel BF16 scales and the 2-bit format live in ring-domain shadow
registers, written over the register ring. A commit on the ring names the
accumulator tile at which the new configuration starts. As the commit passes
each ring node, the node copies its shadows into staged registers (the top
its format, as the commit enters). The core domain applies the commit by
``cfg_load``, which travels with row 0 of that tile or alone at the tile
boundary when no row is entering. Each tile copies its staged registers into
its active scale and format registers on the edge at which ``cfg_load``
enters stage 3. The scales are read only by the logic between stages 3 and 4, and
the format travels with the row from stage 3 on, so every row is converted
with exactly one configuration and a commit needs no bubble. The top keeps
its own active format, loaded from its staged format when it issues
``cfg_load``, and carries it with each row through its stages.

The staged registers cross into the core domain without a synchronizer. They
have no reset and change only when a write to COMMIT passes the node. Every
commit stages every node before it returns, and no commit can enter while
one is pending, so they are stable from before the commit returns until the
tiles have copied them. A ring reset clears the shadows but not the staged
registers. The core domain learns of its cancel through a synchronizer, so
it can still apply a returned commit up to the third ``clk`` edge after edge
3 of the ring reset, and the tiles copy two edges later. A new commit stages
the top no earlier than five ``ring_clk`` cycles after that edge 3, and
tile k no earlier than 7 + k cycles, so the copy is whole as long as ``clk``
runs through the ring reset and is faster than ``ring_clk``.

A core reset does not stop an application either. The tiles' load marker
(``stage2_load``) has no reset, so a core reset that acts one edge after the
top applied a commit still lets every tile copy it. ``cfg_load`` is 0
throughout a reset, which clears the marker.

3.3 Drain sequencing
--------------------

The top counts rows within each 64-row accumulator tile and counts tiles
modulo 65,536 since the core reset. It grants 8 credits when the core reset
ends and one for every accepted row. The credit loop (credit register, bank
register, bank launch, drain port register) is four cycles, so 8 credits leave
room for a bank that needs extra cycles. While a commit for tile T is pending
the credit for row 0 of tile T is withheld until the commit returns. The
commit is applied at the first tile boundary at which the signed 16-bit
difference between T and the tile count is zero or negative, and it carries
the error flag if that difference is negative.

4. Pipeline and Latency
=======================

A row enters in the cycle in which it is on ``drn_data`` and leaves in the
cycle in which it is on ``wr_data``. The requirement is at most 13 cycles.
The pipeline has ten stages, which leaves three in reserve for wire stages.
A reserve stage must be added to every tile path alike, so that the tiles stay
in lockstep. The stages are listed in the following table.

=====  =====  ========================================================================
Stage  Level  Register, and the logic ahead of it
=====  =====  ========================================================================
1      top    Drain port register at the spine's south end, ``cfg_load`` and row format
2      tile   Tile input register, after the spine wire
3      tile   FP32 decode, significand rounded to ``SIG_W`` bits, active scale and format load
4      tile   Special-scale decode, exponent sum with the scale, scale multiply with its final add
5      tile   Normalization, lane exponent, eight-lane maximum by all-pairs compare (``xp_max``)
6      top    Four-tile maximum
7      tile   ``xp_shared``. Ahead of the wire the top subtracts the format's largest
              element exponent and clamps to E8M0. Products wait in stages 6 and 7
8      tile   Element exponent, shift amount and alignment shift with sticky bit
9      tile   Round to nearest even, saturate and encode (``el_data``)
10     top    Row packing into the write port register. ``wr_scale`` is taken from
              the stage-6 value through stages 7 to 10 of the top
=====  =====  ========================================================================

The latency is therefore exactly 10 cycles for every row.

The scale exponent sum sits between stages 3 and 4, beside the multiply,
because the active scales load at the edge into stage 3. An exponent sum
ahead of stage 3 would read the old scale for the first row of a new
configuration while its significand product used the new one.

The exponent loop runs from stage 5 in the tile to stage 6 in the spine and
back to stage 7 in the tile. It crosses the partition boundary twice and
cannot be pipelined away, so both crossings are timed flat across the
hierarchy.

5. Numerics
===========

5.1 Notation
------------

Every lane converts the product of one FP32 accumulator ``a`` and one BF16
scale ``s``. The value of a normal FP32 or BF16 number with biased exponent
``E`` and fraction ``F`` of ``f`` bits is (-1)^sign x (1 + F/2^f) x
2^(E-127). ``RNE`` denotes rounding to the nearest integer, ties to even.

5.2 Accumulator decode
----------------------

The accumulator is classified by its exponent and fraction fields, as the
following table shows.

===============================  ==============  ==========================================
Exponent field, fraction field   Class           Treatment
===============================  ==============  ==========================================
0, 0                             zero            Lane is zero
0, not 0                         subnormal       Lane is zero (denormals are flushed)
1 to 254                         normal          Rounded as in section 5.3
255, 0                           infinity        Lane is NaN
255, not 0                       NaN             Lane is NaN
===============================  ==============  ==========================================

5.3 Significand rounding
------------------------

The 24-bit significand 1.F of a normal accumulator is rounded to ``SIG_W``
bits, ties to even, on the 24 - ``SIG_W`` bits dropped. If the rounding
carries out of ``SIG_W`` bits, the significand becomes 1.000...0 and the
exponent grows by one. The unbiased accumulator exponent ``ea`` therefore
lies between -126 and 128. ``SIG_W`` is a package constant, set to 20 (section
10.4).

5.4 Scale decode and product
----------------------------

The BF16 scale is decoded with the same classes as the accumulator: zero and
subnormal scales make the lane zero, and infinity and NaN make it NaN. A lane
is NaN if its accumulator or its scale is NaN or infinity. Otherwise it is
zero if its accumulator or its scale is zero or subnormal. Otherwise it is
normal.

A normal lane multiplies the rounded significand (``SIG_W`` bits, one integer
bit) by the scale's 8-bit significand 1.F exactly, giving a ``SIG_W`` + 8-bit
product P with two integer bits, 1 <= P < 4. The product exponent is
``ea`` + ``es``, where ``es`` is the unbiased scale exponent (-126 to 127).
The sign is the XOR of the two signs, also for zero and NaN lanes.

5.5 Lane exponent and tile maximum
----------------------------------

The lane exponent is ``L`` = ``ea`` + ``es`` + 1 if P >= 2, and ``ea`` +
``es`` otherwise, so the magnitude lies in [2^L, 2^(L+1)). ``L`` lies between -252
and 255 and is carried as a 10-bit two's complement number. The normalized
significand M = P / 2^(L - ``ea`` - ``es``) lies in [1, 2).

The tile reports, for its eight lanes, the largest ``L`` over its normal lanes
(or -512 if it has none), a zero flag (no normal lane and no NaN lane) and a
NaN flag (any NaN lane).

5.6 Shared scale
----------------

Each block combines its four tiles. The block is NaN if any tile reports NaN.
Otherwise its maximum exponent ``Lmax`` is the largest exponent reported,
which is -512 for a block of zero lanes only. The shared exponent is

    X = min(max(``Lmax`` - emax, -127), 127)

where emax is the largest element exponent of the format (table in section
5.7). ``wr_scale`` carries X + 127, or 255 for a NaN block. An all-zero block
therefore has the scale 0 (2^-127). The top returns the same byte to the
block's tiles in ``xp_shared`` bits 7:0, with bit 8 set for a NaN block.

5.7 Element formats
-------------------

The parameters of the element formats are listed in the following table.

=======  ====  ====  =========  ========  ===========  ================  =========
Format   Code  emax  emin       Fraction  Max code     Max value         Width
=======  ====  ====  =========  ========  ===========  ================  =========
E4M3     0     8     -6         3 bits    0x7E         448               8
E5M2     1     15    -14        2 bits    0x7B         57,344            8
INT8     2     0     --         6 bits    127          127/64            8
FP4      3     2     0          1 bit     0x7          6.0               4
=======  ====  ====  =========  ========  ===========  ================  =========

INT8 elements are two's complement integers with an implied scale of 2^-6.

5.8 Element conversion
----------------------

Each lane converts v = M x 2^e, where e = ``L`` - X is the element exponent.
For a floating-point format the quantum exponent is q = max(e, emin) - m,
where m is the fraction width. For INT8 it is q = -6. The magnitude is
rounded once, ties to even:

    N = RNE(M x 2^(e - q))

The rounding sees every bit of M, so the sticky bit covers every bit shifted
out. The code magnitude is then

* for a floating-point format, C = ((max(e, emin) - emin) x 2^m) + N, which
  yields the subnormal codes for e < emin and carries into the next binade
  when N reaches 2^(m+1);
* for INT8, C = N.

If C exceeds the format's maximum code, C becomes the maximum code
(saturation). This also covers an element of a block whose X was clamped at
127.

The element is encoded as follows.

* E4M3 and E5M2: bit 7 is the sign and bits 6:0 are C.
* FP4: bit 3 is the sign and bits 2:0 are C. In ``el_data`` bits 7:4 of the
  byte are 0.
* INT8: C for a positive sign, and the two's complement of C for a negative
  one. -128 is never produced.

From release 1.2 an element whose code C is 0 is written with sign 0 in every
format, because the consumer of the write port finds zero elements by
comparing each element with 0. This covers a zero lane of either sign
(section 5.4) and a negative result that rounds to C = 0. Releases 1.0 and 1.1
keep the sign in the floating-point formats. The element written for C = 0 is
given in the following table.

==========  ===========  ===================================================
Format      Release 1.2  Releases 1.0 and 1.1
==========  ===========  ===================================================
E4M3, E5M2  0x00         0x00 for sign 0, 0x80 for sign 1
FP4         0x0          0x0 for sign 0, 0x8 for sign 1
INT8        0x00         0x00
==========  ===========  ===================================================

5.9 NaN blocks
--------------

Every element of a NaN block is encoded as 0, and its scale is 255. The MX
definition makes every element of such a block NaN whatever its code, so the
element bits carry no information.

6. Register Ring
================

The ring runs from ``ring_in`` through the top node, then through tiles 0 to
7 in order, and back through the top to ``ring_out``. Each tile registers the
ring at its input and at its output, and the top has one register at
``ring_in``, one after its node and one on the return path. A packet that is
not a commit therefore passes 19 registers, about 76 ns at 4 ns. Only a commit
passes the top's parking register as well, where it waits for the core
domain. The packet format, the register map and the commit protocol are
specified in the interface document, section 6.

The commit crosses into the core domain by a four-phase handshake. The ring
side raises a pending level with the target tile three ``ring_clk`` cycles
after the commit is on ``ring_in``, and a returned level when it comes back. The core side synchronizes both, applies
the commit and raises an applied level, which the ring side synchronizes
before it releases the packet. A ring reset drops the pending level, which the
core domain reads as a cancel. A core reset raises a cancel request, held
until the ring side acknowledges it, and the ring side releases any pending
commit with the error flag in answer.

7. Floorplan
============

The tiles stand in two columns of four on either side of a vertical spine.
Row r, counted from the south, holds tile 2r on the west, placed R0, and tile
2r+1 on the east, placed MY, so the pin edge of every tile faces the spine.
Block 0 occupies rows 0 and 1 and block 1 rows 2 and 3, so each block's
exponent loop spans two rows only. The rules of the floorplan are listed in
the following table.

==================  ==========================================================================
Item                Rule
==================  ==========================================================================
Tile outline        Square, side S from 62% final utilization (all placed cells but fill and
                    decap, over the core area)
Tile pins           Every signal pin on the spine edge of the tile
Channels            Between tile rows and between a tile and the die edge, at most 10 um
Spine width         The wider of the span of the 2,051 south-edge pins and the width that
                    keeps the stage-1 band inside its bound, on the 5.4 um column step
Die                 2S plus the spine wide, 4S plus the channels tall
Drain port          South edge, under the spine
Write port          North edge, under the spine
Ring and resets     West edge, at the channel between rows 1 and 2
Routing layers      Tiles M1 to M6. The top M1 to M7 in the spine and channels and M7 only
                    over the tiles. M8 and M9 carry only power
==================  ==========================================================================

The spine registers the drain bus at its south end and carries each tile's
256 bits north. The two block combiners sit in the spine between rows 0 and 1
and between rows 2 and 3. The write port register and the row packer sit at
the north end.

Stage 1 is held in a band across the south end of the spine. Each tile's
slice of the drain port register, with its clock gate and output inverters,
lies under that slice's own pins, and the drain sequencer with the row
control lies above the band at the ``drn_valid`` and ``drn_credit`` pins. The
band's height follows from the slices' cell area at half density, so every
stage-1 register stays within the 30 um of its pin that section 10.2 allows.
The band is a placement region during global placement only. It is released
before legalization, so that the port and hold buffers of the drain inputs
are placed inside it, beside their registers.

The measured sizes, the tile side and the die are derived in section 10 and
recorded with the runs that produced them.

8. Power Grid and IR Drop
=========================

8.1 Grid plan
-------------

The package places VDD and VSS bumps in a checkerboard at 45 um pitch over
the whole block. Bump (i, j) lies at x = 22.5 + 45i um and y = 22.5 + 45j um
from the die's lower-left corner. It is VDD where i + j is even and VSS
otherwise. Each bump is taken to land on a 16 um square centred on it, and it
feeds its net at points on that net's M9 metal inside the square, no more
than 2 um apart along each strap. M9 of both nets runs under every bump
column. These points are the top's only supply sources.

The tile grid has M1 and M2 follow-pin rails and M5 and M6 straps. Its supply
pins are the M6 strap areas under the top's M7 straps, so the tile's own IR
figure includes the drop along M6 between the landings. The M7 landings are
placed symmetrically about the tile's vertical centre line, so the same pins
serve R0 and MY placements. The top adds the same rails and lower straps in
the spine and channels, M7 straps that land on the tiles' M6 pins, and M8
and M9 meshes for power alone. The current of a tile therefore runs from the
bumps down the M9 and M8 mesh to the M7 straps, along the tile's M6 straps,
and down through M5 and the via stacks to the M2 and M1 rails.

The layers, widths, pitches and positions of the straps, the bump contract,
and the IR and power figures of the release run are given in the grid note
(RQU Requantization Unit: Power Grid), and are not repeated here.

8.2 IR limit and budget
-----------------------

The IR limit is 3% per rail at 1.25 times the peak workload's power, which is
2.4% at the workload's own power. The drops of the two levels add, so the
limit is shared out as 0.4% inside the tile, fed at the M7 landings, and 2.0%
at the top, fed from the bumps. The peak workload is the testbench's
sustained drain of random full-scale accumulators to MXFP8 E4M3, with every
lane toggling, over the window between its printed start and end times.

The current of each level in run R2 and its share of the limit are given in
the following table. The current is the level's power in the grid note over
the 0.7 V of the TT corner, at which sign-off runs the IR analysis. The
resistance budget is the share in volts over the current, and the measured
resistance is the level's worst VDD drop in the grid note over the same
current.

=====  ========  =====  ==========  ==========  ==========  ============================
Level  Current   Share  Share (mV)  Resistance  Measured    Current per feed
                                    budget      resistance
=====  ========  =====  ==========  ==========  ==========  ============================
tile   19.76 mA  0.4%   2.80        0.142 ohm   0.047 ohm   53 uA per VDD pin shape
top    193.1 mA  2.0%   14.0        0.073 ohm   0.044 ohm   10.7 mA per VDD bump,
                                                            0.67 mA per feed point
=====  ========  =====  ==========  ==========  ==========  ============================

The tile's widths and pitches are checked against this current under uniform
load over the core (4,483.6 um2, ``core_area_um2`` of the R2 tile in
``runs/signoff.csv``), which gives 4.41 uA per um2. The drop of each part is
given in the following table, with the via resistances (V2 and V3 17.2 ohm,
V4 and V5 11.8 ohm a cut) and the sheet resistances (M1 1.268, M2 0.832, M5
0.463 and M6 0.380 ohm a square) of the technology LEF.

===============================================  ========================================  =========
Part                                             Arithmetic                                Drop (mV)
===============================================  ========================================  =========
M6 between two VDD landings, 5.4 um apart        4.41 uA/um2 x 2.16 um band x 5.4^2 x      0.046
                                                 (0.380 / 0.288) ohm/um / 8
V5 array (2 cuts), one of 2,542                  19.76 mA / 2,542 x 11.8 / 2 ohm           0.046
M2 to M5 stack (3, 2 and 2 cuts), one of 10,168  19.76 mA / 10,168 x 20.2 ohm              0.039
M5 between two VDD M6 straps, 2.16 um apart      4.41 uA/um2 x 0.81 um band x 2.16^2 x     0.008
                                                 (0.463 / 0.12) ohm/um / 8
M1 and M2 rails between two M5 straps, 0.81 um   4.41 uA/um2 x 0.54 um band x 0.81^2 x     0.005
                                                 27.9 ohm/um / 8
Sum                                                                                        0.144
===============================================  ========================================  =========

Under uniform load the tile grid drops about 0.14 mV, a twentieth of its
2.80 mV share. R2's sign-off drop on VDD is about six times higher, because
its worst point sits at a clock buffer, whose current is far above the mean.
The top has no such estimate. Its feed was sized by the sign-off runs and is
held by the figures of the grid note, which also gives the margin of each
level, its share less its measured drop.

8.3 Grid scripts and census
---------------------------

The strap plan of both levels is ``flow/scripts/grid_plan.tcl``. It is built
by ``flow/rqu_tile/grid.tcl`` and ``flow/rqu_tile/grid_pins.tcl`` in the tile
and by ``flow/rqu_top/grid.tcl`` at the top, and
``flow/rqu_top/bump_sources.tcl`` writes the feed points into
``signoff/rqu_top_power.toml`` (section 8.8).

Design values are taken from these scripts. Counts and positions are read
with ``scripts/grid_census.tcl`` from the databases of release run R2
(``runs/release_r2.rst``, one ``make signoff`` at commit c6dbcd8): the tile
after its hold ECO and the top floorplan
(``build/rqu_top/flow/results/asap7/rqu_top/base/2_floorplan.odb``). The
script gives the same lines on the R1 databases, and the counts equal those
of the earlier runs T2 and R0, because the grid scripts did not change.
Lengths are in um, and positions are centre lines measured from the
lower-left corner of the die of each level. pdngen measures a strap offset
from the core edge, which lies 1.08 um inside the die at both levels, to the
centre of the first strap. The tile's offsets in ``flow/scripts/grid_plan.tcl``
are 0.300 um on M5 and 0.513 um on M6, and the rails start at the core edge.
The first strap of every tile layer is VSS.

8.4 Tile straps and vias
------------------------

The rails and straps of the R2 tile are counted in the following table. M3
and M4 carry no straps.

=====  ==========  ================  ================
Layer  Use         Count (VDD, VSS)  Length (VDD, VSS)
=====  ==========  ================  ================
M1     rail        124, 125
M2     rail        124, 125
M5     strap       82, 83            66.47, 67.01
M6     strap, pin  31, 31            65.73, 66.54
=====  ==========  ================  ================

The M5 and M6 straps of the two nets differ in length, because pdngen ends a
strap at the last crossing of its own net.

The tile grid uses pdngen's default via arrays, because
``flow/rqu_tile/grid.tcl`` gives no cut pitch. They are listed in the
following table, read from the R2 tile database. The cut pitch is the cut
size plus the cut spacing along the row of cuts.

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

8.5 Tile supply pins
--------------------

A supply pin is the part of an M6 strap that lies under one of the top's M7
straps, 0.544 um wide. The pins of the R2 tile are listed in the following
table, in the tile's own frame.

=====  ==========  ========================  =============  ==============================
Net    Pin shapes  Landing centres (x)       Straps under   Source
=====  ==========  ========================  =============  ==============================
VDD    372         4.86 + 5.4k, k = 0 to 11  31 M6 straps   R2 tile database, FLW-0913
VSS    341         7.56 + 5.4k, k = 0 to 10  31 M6 straps   R2 tile database, FLW-0913
=====  ==========  ========================  =============  ==============================

8.6 Routing tracks under the tile straps
----------------------------------------

The straps take M5 and M6 tracks that tile routing needs at 62% utilization.
The share is counted on the R2 tile database by ``scripts/strap_tracks.py``
(``make strap-tracks``). A track inside the core is under a strap if a wire
of the layer's minimum width on it (0.024 um on M5, 0.032 um on M6) would
overlap strap metal, and lost if that wire would lie closer to a strap edge
than 0.072 um, the spacing that the technology LEF's SPACINGTABLE gives M5
and M6 next to metal wider than 0.025 and 0.033 um. The script also measures
every signal wire and via pad of M5 and M6 against the straps. On the R2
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

8.7 Top straps and vias
-----------------------

The top's rails, straps and meshes of R2 are counted in the following table,
read from the R2 top floorplan database.

=====  ================  ================  ==============================
Layer  Where             Count (VDD, VSS)  Set in
=====  ================  ================  ==============================
M1     spine, channels   537, 538          ``flow/rqu_top/grid.tcl``
M2     spine, channels   537, 538          ``flow/rqu_top/grid.tcl``
M5     spine, channels   52, 52            ``flow/rqu_top/outline.tcl``
M6     spine, channels   134, 135          ``flow/rqu_top/grid.tcl``
M7     whole die         51, 51            ``flow/rqu_top/grid.tcl``
M8     whole die         39, 38            ``flow/rqu_top/grid.tcl``
M9     whole die         37, 37            ``flow/rqu_top/grid.tcl``
=====  ================  ================  ==============================

The spine's M5 straps run at the M7 pitch instead of the tile's 0.81 um,
because the spine carries the drain bus on M5 (``flow/rqu_top/outline.tcl``).
The tile columns stand a whole number of M7 pitches apart, so the M7 VDD
straps pass through the first VDD landing of both columns, and the top's
grid script stops the flow if any landing of any tile misses its strap.
M8 and M9 hold six strap pairs in every 45 um bump pitch, each pair centred
on a bump row or column.

The via arrays of the top are listed in the following table, read from the
R2 top database, with their cuts as rows by columns. The rails, the M2 to M5
stacks and the M5 to M6 arrays are the same as in the tile (section 8.4).

========  ==============================  =======  =====  ==========  ==========  ================
Layers    Via                             Cuts     Cut    Cut pitch   Count       Cut pitch set by
                                                   size               (VDD, VSS)
========  ==============================  =======  =====  ==========  ==========  ================
M6 to M7  via6_7_544_288_3_2_340_80       3 x 2    0.032  0.34, 0.08  6404, 6313  ``v6_cut_pitch``
M7 to M8  via7_8_544_2000_26_7_78_78      26 x 7   0.032  0.078       1989, 1938  pdngen default
M8 to M9  via8_9_2000_2000_17_18_114_114  17 x 18  0.040  0.114       1443, 1406  ``-cut_pitch``
========  ==============================  =======  =====  ==========  ==========  ================

The M6 to M7 arrays include the landings on the tiles, 372 VDD and 341 VSS
per tile. pdngen's default V6 and V8 pitches break the deck's cut spacing,
which is why both are set. V6 takes ``v6_cut_pitch`` of
``flow/scripts/grid_plan.tcl``, and V8 the ``-cut_pitch`` of
``flow/rqu_top/grid.tcl``.

8.8 Bump feed points
--------------------

``flow/rqu_top/bump_sources.tcl`` reads the M9 straps of each net from the
database that holds the top grid. The bump columns and rows are those whose
centres lie inside the die. For every bump it clips the landing square to
the die, and on every M9 strap of the bump's net whose centre line lies
inside the landing it places points along that centre line, spread evenly
over the overlap and never more than 2 um apart. A bump that meets no strap
of its net stops the script. The points are written as the ``[power]``
sources of ``signoff/rqu_top_power.toml``, which ``signoff/rqu_top.toml``
includes.

In R2 the last bump row and column are centred at 247.5 um and their
landings end at 255.5 um, which leaves 36.6 um of die to the north and
26.4 um to the east.

8.9 IR and power analysis
-------------------------

Sign-off computes the static drop of each level with ideal supplies at the
tile's M6 pin shapes and at the top's feed points. The top sees each tile
only through its LEF pins and the power of its own run, so the top's figures
are estimates over the tile area. The drops of the two levels are added per
rail by ``scripts/ir_sum.py``, run on the two sign-off reports. The sum at
1.25 times the power is the sum at the workload's power multiplied by 1.25,
because static drop is linear in the load current.

In R2 the top's worst points of both rails lie in the stage-1 band of the
drain port at the south end of the spine, at a drain port gate and at a hold
cell of the drain inputs. They are close to the die's south edge, 7 to 10 um
south of the first bump row's landings, whose edge is at 14.5 um.

Sign-off runs the workload ``test=workload`` in mode ``func`` at the TT
corner (0.7 V), which is its default, because neither configuration sets a
``[power]`` corner. The window is bounded by the workload's printed
``workload_start_ns`` and ``workload_end_ns``, as the ``[power]`` tables of
``signoff/rqu_tile.limits.toml`` and ``signoff/rqu_top.limits.toml`` state.
The figures of the grid note are read from the sign-off reports of each level
(``build/signoff/rqu_tile/report.json`` and
``build/signoff/rqu_top/report.json``), as the following table shows.

==============================  ==============================================================
Figure                          Item of ``report.json``
==============================  ==============================================================
Drop, worst point and position  Items ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check
Power                           ``power_mw``
Tiles within the top's power    Power note of the top, eight times the tile's power
Tiles' share, top logic alone   ``macro_power_mw`` of the top, and ``power_mw`` less it
Corner and mode                 Power item ``total``
Window                          Power note
Annotated pins                  Power item ``annotated``
==============================  ==============================================================

Glitch power is not counted, because the activity comes from a run without
cell delays. IR drop at the SS and FF corners was not run, and no figure is
available for them.

9. Test
=======

Every register is a scan flip-flop. ASAP7's scan flip-flop has only an
inverted output, and synthesis maps plain flip-flops to a cell without a scan
twin, so the flow swaps the flip-flops after the floorplan and stitches the
chains by location after global placement. No chain mixes clock domains. Each
tile has three core-domain chains and one ring-domain chain, and the top has
four chains, each brought out to a top port.

Every register group has a clock gate behind a wrapper, and the gate's test
enable is ``scan_en``, so every register shifts in the ``shift`` mode.

In a capture cycle (``test_mode`` 1, ``scan_en`` 0) ``scan_clk`` drives both
trees, and the paths from the ring-domain staged registers to the core-domain
active registers of each tile are timed with the same clock at both ends. Their hold
depends on the skew between the tile's ``clk`` and ``ring_clk`` pins, which the
top's two trees set. This skew is bounded in test, the bound enters the
tile's hold repair, and a flat capture hold check at the top confirms it.

10. Implementation Budgets
==========================

10.1 Libraries
--------------

The library set is LVT with SLVT. LVT gives the flip-flops and clock buffers.
SLVT is at most 32% of the instances of each level.

10.2 Timing
-----------

A path between a tile and the spine is register to register. It has the full
period less the clock-to-output delay, setup, 28 ps of uncertainty and the 5%
derates, which leaves about 750 ps for about 350 um of wire at the longest.
The drain port path has 943 - 425 = 518 ps before uncertainty, so stage 1
must sit within about 30 um of its pins. The write port path has 473 ps after
the register. The tile's insertion delay is planned near 150 ps, and the top's
tree balances the tiles' clock pins, using the latency in the tile's timing
view, against the spine registers. Where the tree still reaches a tile's
clk pin so late that the tile's data inputs miss the hold margin before
repair, the top's ECO moves the buffer at that pin one stage up the tree,
while the tile's outputs keep their hold and its inputs their setup; in
release run R15 this moves tile 1's buffer, which the tree fed 110 um from
its leaf buffer. The tile's tree is built from BUFx4f to BUFx12f, with
BUFx6f leaf buffers, a BUFx12f root and no dummy loads. At its tree stage
in R15 the ``clk`` sink latencies at SS run from 143.0 ps (the earliest,
with the early derate) to 191.2 ps (the latest).

Hold inside the tile is repaired to 3 ps at the tree stage and to 2 ps
after routing, on sign-off's extraction. The flat top reads the hold inside
each tile within 0.1 ps of the tile's own figure (R15: 2.1 ps in each of
the eight tiles, as in the tile alone), so the tile keeps no allowance for
the top inside. Paths into the tile's inputs are repaired at the top on the
tile's view, with allowances of 20 ps of hold
and 30 ps of setup for the derates that the view leaves out, and the flat
check times them with the derates. The port budgets of the tile and the
margins between the levels are derived in the constraints document (RQU
Requantization Unit: Constraints).

10.3 Latency
------------

The ten stages of section 4 give a latency of 10 cycles against the limit of
13. The three reserve cycles may be spent on wire stages, added alike to
every tile path.

10.4 Size
---------

Each level was estimated from the requirements at 23,000 instances for the
tile and 13,000 for the top, about 197,000 in all. ``SIG_W`` may lie between
12 and 20 and is set once from the first synthesis to bring the tile nearest
23,000 instances. No logic is added to reach a size.

The first synthesis of the tile is listed in the following table, counted on
the synthesized netlist with the flow settings of the tile.

======  ==========  =====  ==========
SIG_W   Instances   Flops  Area (um2)
======  ==========  =====  ==========
12      15,725      2,046  1,999.0
16      16,685      2,206  2,137.0
20      18,080      2,366  2,310.9
======  ==========  =====  ==========

``SIG_W`` is therefore set to 20. Each bit adds about 294 instances, so the
tile stays about 21% below the estimate at the end of the range. The planned
size is corrected to about 18,100 instances for the synthesized tile and
about 145,000 for the eight tiles. The routed unit holds about
175,000 instances, leaving out taps, fill and decap, as 8 tiles of about
20,000 and a top of about 15,600, as counted on run T2 of the run records.

The tile side follows from this area and from the growth measured on the
first routed tile. Scan, placement repair, taps, the clock tree and hold
repair took the synthesized 2,310.9 um2 to 2,749.6 um2 after the tree, a
growth of 19%, and global routing added about 1% more. The placed cells are
therefore planned at 1.20 times the synthesized area, or 2,773 um2. At 62%
this needs a core of 4,473 um2. The core side is rounded up to 248 rows of
0.27 um, 66.96 um, and the 1.08 um margin on each side gives a tile side of
69.12 um.

The outline is held at that side: the sign-off limit of the tile's die area
is 4,778 um2, which is this outline. ``scripts/floorplan_check.tcl`` holds
the final tile to 62 +/- 1%. Release 1.3's RTL (section 11) has 2,496
flip-flops against 2,366, and its routed tile (release run R15, commit
7a3cac1) has 2,782.3 um2 of placed cells with the taps, 62.05% of the
core.

The mapping of the lane modules is not stable. ABC's result depends on the
order of its input, so the same lane RTL maps to up to 8% more or less
logic when anything else in the tile changes. The tile therefore keeps its
fixed overheads small. The clock tree is built from buffers sized to the
load, and hold is repaired to small margins (section 10.2). A flat
synthesis of the tile takes about 340 um2 less than the kept hierarchy
(run A9). It would leave this outline near 57% full against the 62%
target, so it waits for an outline sized to it.

10.5 Spine width
----------------

The spine is sized at floorplan time by ``flow/rqu_top/outline.tcl``, which
prints both figures below. The two tile columns stand a whole number of M7
strap pitches apart, so the spine grows in steps of 5.4 um.

The 2,051 south-edge pins (``drn_*`` and ``clk``) take every second track of
M3, M5 and M7 that the straps leave free, 29.34 pins per um, which spans
69.90 um. With the 2 um halo on each side this allows a 76.68 um spine.

The stage-1 band holds the drain port's eight slices, 838.3 um2 with each
flip-flop counted at its scan twin's size, at the region density of 0.5 over
the spine's rows. Its farthest register is estimated at the band's top edge
plus half a slice's width and the 1.2 um that legalization moved the band's
top registers in earlier runs. The spine widens until that figure is inside
the 30 um of section 10.2. The steps are listed in the following table.

===========  ==========  ===========  =================  ==============
Spine (um)   Rows (um)   Band (um)    Farthest (um)      Die (um2)
===========  ==========  ===========  =================  ==============
76.68        72.68       23.22        30.04, over        63,418
82.08        78.08       21.60        28.76              64,995
===========  ==========  ===========  =================  ==============

The spine is therefore 82.08 um and the die 222.48 x 292.14 um, 64,995 um2,
against 82,348 um2 in release 1.0, whose spine of 141.48 um was set by the
pins alone at every second free track of M5 and M7. The placed figures of
this outline (run N2 and release run R3) are 26.23 um after global placement
and 27.38 um after legalization (``runs/rqu_top_n1.rst``).

About 2,050 vertical wires cross the spine just above the band, which is
52% of the M3, M5 and M7 tracks that the global router's derating leaves
between the tiles' halos (R3).

10.6 IR split
-------------

The limit of 3% at 1.25 times the workload's power is 2.4% at its own power.
It is shared as 0.4% in the tile and 2.0% at the top. The project's own script
adds the worst drop of each level per rail, reports the location, and checks
the sum against the limit.

11. RTL Freeze
==============

The RTL was frozen at commit 7cb3498, which holds ``SIG_W`` 20 and the last
change of the lockstep assertion in ``rqu_top``. A later RTL change needs a
reason from a report, a review or a failing test, and is listed with it in
the run records. Release 1.3 has two: the unsigned zero elements of section
5.8 (commit f530c78), and the staged registers and the load marker without
reset of section 3.2 (commits 7dca15a and 82dd62a), whose failing tests are
the reset sweeps of the ``core_reset`` and ``ring_reset`` runs.

The tile is signed off in place, by the top-level testbench with
``instance`` set to ``dut.u_tile0``. A second testbench, ``tb/rqu_tile_tb.sv``,
drives the tile's own ports with rows from the reference model, and is run
with the tile's coverage and mutant checks. It reaches the lane maximum of a
tile with no normal lane, which the block combiner hides from every top-level
port.

12. Functional ECO 1: Unsigned Zero Elements
============================================

Release 1.2 made the unsigned zero elements of section 5.8 as an ECO on the
routed databases of release 1.1, with release 1.1's RTL, testbench,
constraints and flow scripts kept as they were. Release 1.3 carries the
change in its RTL, model and vectors and is laid out from them, so the ECO's
files are no longer built or run by ``make`` or CI. They stay in
``eco/eco1/``, and run at commit 2b67219 as that commit's ``make signoff``
describes.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
``eco1.patch``                 Encoder term, model rule and tests, vector rows
``tree.sh``                    Patched copy of the project tree under ``build/eco1/tree``
``tile_patch.tcl``             33 cells at the D inputs of a tile's sixteen sign registers,
                               start cells locked, only the changed nets routed again
``tile_repair.tcl``            Repair rounds of both modes on sign-off's extraction
``eco_steps.tcl``              Steps shared by the patch and the repair rounds
``rules.mk``                   Build rules of the ECO stages and their sign-off
``signoff/*.toml``             Sign-off configurations with ``[frozen]`` and the ECO's goals
=============================  ==============================================================

The patch gates the sign bits as

::

   D7' = D7 AND OR(D6 .. D0)
   D3' = D3 AND (NOT fp4 OR OR(D2 .. D0))

which the RTL of release 1.3 writes in the lane encoder. Trial run X1 of the
ECO is recorded in ``runs/eco1_x1.rst``.
