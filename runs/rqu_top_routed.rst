..
   ============================================================================
   rqu_top_routed.rst : Routed top, its ECO rounds and sign-off runs
   ============================================================================

===================================
rqu_top: Routed Top and ECO Rounds
===================================

1. Trial Against Early Tile Views (T1)
=======================================

The top was first placed against views of the placed 66.96 um tile. Placed
setup slack was -68 ps, all of it on ``scan_en`` into the tiles. The top
gave ``scan_en`` 40% of the period outside and used another 236 ps of wire,
while the tile also assumed 40% outside and needs 317 ps inside. The top now
leaves 20% to its port before the tree (``constraints/rqu_top_flow.sdc``).
Sign-off times ``scan_en`` only in shift, against ``scan_clk``.

The trial's clock tree inserted chains of 20 delay buffers ahead of the
spine registers. The early views state a 404 ps clock tree path for the tile,
from unbuffered gated nets, and the tree builder balanced the spine to it.
Hold then failed on 2,658 endpoints. The top was therefore built only
against the routed tile's views, whose clock tree paths are 129 to 178 ps
at SS.

2. Routed Top (T2)
==================

The top was built against the routed 69.12 um tile from synthesis to GDS.
After the tree, setup was -2.6 ps on one clock-gate enable and hold +9.7 ps,
with 2,017 hold buffers. Global routing had no overflow (M3 at 34%), and
repair added 955 hold buffers. Detailed routing ended with no violations.
The final report first stopped with PSM-0021, because M8 and M9 have no
resistance in the platform, and the GDS merge needed the tile's layout.

Its sign-off run passed 27 checks, DRC and LVS among them, and failed two.

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 61 pins over; worst u_drain_port/_2258_/Y 0.4214 ns (at most 0.32)
   FAIL  slack        24 of 30 items passed
         fail hold/func/SS: -0.013927 ns, drn_data[656] to u_drain_port/g_slice[2].slice_data[144]

3. ECO Rounds
=============

Both rounds read the routed database with sign-off's own SPEF at SS and FF,
repair slew and hold (the second round also setup), reroute every net of a
new or moved cell, and write their own GDS.

The flat check of the routed top showed the ``clk`` pins of tiles 4 to 6
reached up to 69 ps before their ``ring_clk`` pins at SS in capture, over
the 60 ps that the tile's hold repair allowed, and the ring shadow paths of
tiles 4 and 5 missed hold by 4 to 5 ps at FF. The first round also puts two
buffers ahead of the ``ring_clk`` pins of tiles 4 to 6.

==========================  ===========  =============  =============
Sign-off figure             Routed       First round    Second round
==========================  ===========  =============  =============
Slew misses at SS           61 pins      25 pins        13 pins    
Worst setup at SS           +37.3 ps     -2.4 ps        -71.3 ps   
Worst hold (any corner)     -21.4 ps     -14.5 ps       -15.3 ps   
Cells added                              193            451
==========================  ===========  =============  =============

The first round repaired hold at a 6 ps margin against the SS and FF
corners that the flow loads. Sign-off also times hold at TT and in shift,
where drain inputs with long wires to the drain-port slices still missed.
The second round used a 12 ps margin, a 30% slew margin and a setup margin
of 8 ps.

4. Cause Left Open
==================

The second round left one setup miss of 71 ps, where the rerouted drain
input came out longer, and one or two hold misses per corner. Every miss is
a drain input. The drain-port registers of slices 4 to 7 stand 114 to 248 um
from the south edge (slice 0 at 2 to 55 um), because the placer pulls each
slice toward the tile that it feeds. The specification plans stage 1 within
30 um of its pins. The ECO rounds repair around these wires, and each
reroute moves the miss. The next top run needs a placement region that holds
the drain-port registers at the south end of the spine, and the two misses
stand in ``signoff/pending`` until then.

The flat check on the second round's database passed in func, shift and
capture. The worst ``clk`` to ``ring_clk`` skew at the tile pins in capture
is 53.1 ps (tile 7, SS) and the worst shadow hold +14.9 ps. The capture
check leaves out the SI pins, which ``scan_en`` 0 makes don't-care. Its
first run on this database also reported the SI pins behind the top's
``scan_in`` ports, at down to -35 ps.

5. Not Done
===========

No third ECO round was made, and the top was not placed again. The tile
views were not written again after the tile's ECO.
