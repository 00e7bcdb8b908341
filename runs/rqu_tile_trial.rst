..
   ============================================================================
   rqu_tile_trial.rst : First routed tile and its sign-off run
   ============================================================================

=================================
rqu_tile: First Routed Tile (T1)
=================================

1. Run
======

Run T1 took the tile at ``SIG_W`` 20 from synthesis to GDS on a 66.96 um
square, with the flow of commit 7cb3498 before the changes that this record
gives reasons for (the scan output buffers and the 69.12 um side). It ran at
8 threads. Its sign-off run was ``signoff run signoff/rqu_tile.toml -j 4``.

2. Hold Repair After the Tree
=============================

The first clock-tree stage stopped with RSZ-0060 after 3,788 hold buffers,
at a worst hold slack of -57 ps. A probe of the tree before repair found
2,035 endpoints under hold, of which 183 were the capture paths from the ring
shadows to the active registers (down to -113 ps with the 60 ps skew window)
and about 1,500 were scan and functional paths in the core domain (down to
-36 ps). Two causes were found in the reports.

The platform estimates clock wires at 51 ohm/um, while the tree is routed on
M4 and M5 at about 20. The estimate put 54 ps of skew inside the 130 sinks of
one clock gate. With the clock wires estimated on M5, the probe found 1,235
endpoints under hold instead of 2,035.

The capture paths need more than 100 ps each. The platform bars every cell
named ``*xp*``, which includes the HB delay cells, so repair placed plain
buffers of about 12 ps. With the HB cells freed for hold repair alone, and
the hold margin at 5 ps, repair finished with 1,435 hold buffers.

====================  ==============  ==============
Clock-tree stage      First attempt   Second attempt
====================  ==============  ==============
Hold endpoints        2,035           1,235
Hold buffers          3,788 (stop)    1,435
Worst hold (ps)       -57             +4.6
Worst setup (ps)      not reached     +6.7
Utilization           not reached     65.5%
====================  ==============  ==============

3. Results
==========

Global routing had no overflow (M2 at 43% of its resources). Detailed
routing ended with no violations after 22 minutes. The final report gave a
worst setup slack of +11.7 ps at SS.

The sign-off run passed 24 checks and failed three. The lines below are
from its output.

::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed2: rqu_top.sv:220: Assertion failed
   ERROR record       runs/signoff.csv has no row for rqu_tile

Figures of the run: setup +11.8 ps at SS, hold +1.6 ps at FF, 19,829 placed
cells, utilization 65.7%, power 14.0 mW over the workload, IR drop 0.12%,
clock latency 178 ps (``clk``) and 121 ps (``ring_clk``) at SS.

4. Fixes Taken Into the Next Run
================================

* Synthesis ties ``scan_out`` with no port buffer, and stitching hung the
  chain's tail on the port. Stitching now adds a port buffer where none
  exists.
* The lockstep assertion in ``rqu_top`` fired in gate-level runs from random
  registers before any reset. It now waits for a reset.
* Utilization was 65.7% against 62%, because the tree and hold repair grew
  the cells by 19% over synthesis, not the 12% planned. The tile side is
  69.12 um, derived in the specification (section 10.4).
* The record check needs a ``--record`` run, which the final sign-off makes.
