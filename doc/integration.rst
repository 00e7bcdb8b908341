..
   ============================================================================
   integration.rst : What chip integration needs from the RQU
   ============================================================================

=====================================
RQU Requantization Unit: Integration
=====================================

1. Design
=========

The RQU is handed to chip integration as one hard block, ``rqu_top``, whose
GDS holds the eight ``rqu_tile`` layouts. Each tile is handed over as well,
with its abstract and timing views, so that the top can be timed and
rebuilt. The hand-off folder ``build/handoff`` is collected by
``make handoff``, which runs ``scripts/handoff.py`` on the final databases
of one build, those after each level's hold ECO. Its ``manifest.json``
gives each file's sha256 and size, the run name, the git commit of the
checkout and whether it held uncommitted changes. Release 1.3 writes zero
elements with sign 0 from its RTL (specification, section 5.8), so it has
no ECO stage for them and ``eco/eco1/`` is not built. The tile's pins,
abstract and clock arcs are those of the release 1.3 tile. Ports and
protocols are specified in the interface document (RQU Requantization Unit:
Interface), budgets and exceptions in the constraints document (RQU
Requantization Unit: Constraints), and the grid in the power grid note (RQU
Requantization Unit: Power Grid).

The hand-off is that of release run R15 of release 1.3
(``runs/release_r15.rst``), one ``make signoff RUN=R15`` at commit 7a3cac1
from an empty build folder. Its manifest names run R15 and that commit,
with no changed file. In R15 both levels give SIGNOFF PASS,
with ``--record`` and with ``--release``, the tile is 62.05% full, and
every own check passes. Every figure in this note is from R15. Figures
that rest on the tile's abstract or timing model are marked as estimates.

2. Clocks
=========

The clocks are listed in the following table. The three clocks are
asynchronous to each other, and every crossing is bounded as the constraints
document, section 7, describes. Each clock port expects the last buffer of
the driving tree, ``BUFx8_ASAP7_75t_L`` (constraints document, section 6).

============  ======  =========  =====  ========================================================
Clock port    Period  Pin edge   Mode   Source and path inside
============  ======  =========  =====  ========================================================
``clk``       0.943   south      func   Core clock of the matrix engine, through
              ns                        ``u_core_clock_mux`` to the spine and every tile's ``clk``
``ring_clk``  4.0 ns  west       func   Ring clock of the host, through ``u_ring_clock_mux`` to
                                        the ring nodes and every tile's ``ring_clk``
``scan_clk``  10.0    east       shift  Tester's shift clock, through both muxes onto both trees
              ns                        when ``test_mode`` is 1
============  ======  =========  =====  ========================================================

In test, the top brings ``scan_clk`` to the ``clk`` and ``ring_clk`` pins
of each tile within 60 ps of each other (constraints document, section 3.2).
The flat check measured +28.9 ps at most (tile 3, SS, with ``clk`` later
than ``ring_clk``) and -7.5 ps at least (tile 0, SS).

3. Resets
=========

Each domain has its own active-low reset port, synchronized in the top and
applied synchronously, as the following table shows. The clock of a domain
must run while its reset is low, for at least four cycles (interface
document, section 3.1).

==============  ======================  =======================================  =========================
Reset port      Synchronizer            Clock of the two flip-flops              Timing at the port
==============  ======================  =======================================  =========================
``rst_n``       ``u_core_reset_sync``   core root clock (``clk``, or             943 ps max, no hold
                                        ``scan_clk`` in test)                    check
``ring_rst_n``  ``u_ring_reset_sync``   ring root clock (``ring_clk``, or        943 ps max, no hold
                                        ``scan_clk`` in test)                    check
==============  ======================  =======================================  =========================

The first flip-flop of each synchronizer is ``meta_rst_n``, which the
sign-off crossings check lists as the reset crossing. The tiles receive the
synchronized resets as ordinary inputs.

4. Ports
========

The port budgets at the top are given in the constraints document, section
4, and the ports themselves in the interface document, section 2. The
register that meets each port group and the budget that the chip must meet
outside are listed in the following table.

===================================  =====  ========  ============  ==================================================
Ports                                Edge   Clock     Outside (ps)  Port register
===================================  =====  ========  ============  ==================================================
``drn_valid``, ``drn_data``          south  clk       425           ``u_drain_port`` slice registers (stage 1)
``drn_credit``                       south  clk       425           ``u_drain_sequencer`` credit register
``wr_valid``, ``wr_data``,           north  clk       470           ``u_row_packer`` write port register (stage 10)
``wr_scale``
``ring_in_*``, ``ring_out_*``        west   ring_clk  1600          ``u_ring_top`` input and output registers
``scan_in``, ``scan_out`` (core)     east   clk       377           first and last flip-flop of each chain
``scan_in``, ``scan_out`` (ring)     east   ring_clk  1600          first and last flip-flop of each chain
``rst_n``, ``ring_rst_n``            west   none      943           reset synchronizers (section 3)
``test_mode``, ``scan_en``           east   static    --            clock muxes and clock gates
===================================  =====  ========  ============  ==================================================

The pins are placed on 2,051 south, 529 north, 69 west and 75 east
positions. Outputs are timed with a 10 fF load. Sign-off meets every budget
at SS, TT and FF in ``func`` and ``shift``, with a worst setup of +24.3 ps
(SS, func, ``scan_out[29]`` from tile 7) and a worst hold of +5.4 ps (FF,
func and shift) at the top. The port registers' clock skew is within the
port bound, at 26.0 ps of 47.2 ps on ``clk`` at SS. These figures time the
tiles by their Liberty views, so they are estimates for paths that end
inside a tile. The flat check of the same databases passes every stage-1
to tile path, with hold at +44.1 ps (FF) and setup at +249.1 ps (SS).

5. Scan Chains
==============

Every chain shifts on ``scan_clk`` in ``shift`` mode, with ``test_mode`` and
``scan_en`` at 1. In ``func`` the chain ports are timed against the clock of
the chain's registers. The chains and their lengths are listed in the
following table, as ``scripts/scan_shift.py`` traced them in the final netlists
(``build/checks/scan_top/shift_scan_clk.log`` and
``build/checks/scan_tile``). ASAP7's scan flip-flop has only an inverted
output, so a chain with an odd number of inversions returns its data
inverted.

===================  =========  ================  ==============  ========  =========
Chains               Level      Registers         Clock in func   Length    Inverted
===================  =========  ================  ==============  ========  =========
4t, 4t+1 (t = 0..7)  tile t     core domain       clk             723       yes
4t+2                 tile t     core domain       clk             724       no
4t+3                 tile t     ring domain       ring_clk        326       no
32                   top        core domain       clk             919       yes
33, 34               top        core domain       clk             920       no
35                   top        ring domain       ring_clk        165       yes
===================  =========  ================  ==============  ========  =========

A complete load takes 920 shift cycles, set by chains 33 and 34. Each tile
holds 2,496 scan flip-flops and the top 2,924 of its own.

6. Supplies
===========

The block has one supply pair, VDD and VSS, at 0.7 V in the TT corner
where its IR drop is signed off. The package must place the bump
checkerboard of the specification, section 8, on the block's own origin:
bump (i, j) at (22.5 + 45i, 22.5 + 45j) um, VDD where i + j is even. On the
die of 222.480 x 292.140 um this gives 5 x 6 bumps, 15 of each net, and
the block is fed at 240 points per net on its M9 straps under the bumps'
16 um landings (power grid note, section 2). M8 and M9 carry only power,
so chip routing must not use them over the block.

Each tile's supply pins are its M6 strap areas under the top's M7 straps,
372 VDD and 341 VSS pin shapes (specification, section 8.5). Sign-off's
drops are 0.084% (VDD) and 0.096% (VSS) in the tile and 1.014% and 1.604%
at the top. The top figures see each tile only through its pins and its
own run's power, so they are estimates inside the tile area. Their sums at
1.25 times the workload's power, 1.373% and 2.124%, lie under the 3% limit
(power grid note, section 3).

7. Views and Corners
====================

The hand-off folder holds the views in the following table. The slow
corner is SS at 0.63 V and 100 C, the fast corner FF, and the typical
corner TT. ASAP7 has one extraction rule set, so the three SPEF files of a
level are the same parasitics under three corner names. When the sign-off
parasitics are not of the handed-off database, the level's ``6_final.spef``
is taken as one file for every corner, and the manifest notes it.

=============================  ================================  ============================================  ============
File                           Written from                      Content                                       Corners
=============================  ================================  ============================================  ============
rqu_tile/rqu_tile.gds          tile database after the hold ECO  layout                                        all
rqu_tile/rqu_tile.lef          tile views, slow session          abstract, pins and obstructions               all
rqu_tile/rqu_tile_slow.lib     tile views, one corner a session  timing model with the tree's insertion delay  SS
rqu_tile/rqu_tile_fast.lib     tile views, one corner a session  timing model                                  FF
rqu_tile/rqu_tile_typical.lib  tile views, one corner a session  timing model                                  TT
rqu_tile/rqu_tile.v            tile database after the hold ECO  netlist                                       all
rqu_tile/rqu_tile_*.spef       sign-off parasitics of that       parasitics                                    SS, FF, TT
                               database, else its 6_final.spef
rqu_tile/constraints/          ``scripts/handoff_sdc.tcl`` on    one stand-alone SDC a mode and corner         func, shift at
                               sign-off's copy of the database                                                 SS, FF, TT
rqu_top/rqu_top.gds            top after its ECO round           layout with the tiles' GDS merged             all
rqu_top/rqu_top.v              top after its ECO round           netlist, tiles as rqu_tile instances          all
rqu_top/rqu_top_*.spef         sign-off parasitics of that       top parasitics only, each tile's SPEF         SS, FF, TT
                               database, else its 6_final.spef   is read per instance with -path
rqu_top/constraints/           ``scripts/handoff_sdc.tcl`` on    one stand-alone SDC a mode and corner         func, shift at
                               sign-off's copy of the database                                                 SS, FF, TT
grid/                          grid scripts of both levels       strap plan, grids, tile pins, feed points     --
manifest.json                  scripts/handoff.py                sha256, size, run, commit, notes              --
=============================  ================================  ============================================  ============

7.1 Constraints
---------------

The constraints of each level are handed off as one stand-alone SDC for
each mode and corner, from ``rqu_tile_func_SS.sdc`` to
``rqu_top_shift_TT.sdc``. The project's mode files source
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` measures the clock tree
and gives every port delay the register clock pin nearest the mean arrival
as its reference pin. After sign-off, ``make handoff-sdc`` reads each mode
file in openroad as sign-off reads it, with the tree built, on sign-off's
copy of the final database with the parasitics and Liberty of one corner,
and writes the constraints with OpenSTA's ``write_sdc``. The files source
nothing, hold no procedure or Tcl expression, and keep every clock, case
analysis, derate, uncertainty, exception, driving cell and load.

Sign-off times each corner in a session of its own, and the register
nearest the mean differs between the three corners for every clock of the
tile: in ``func`` the SS, FF and TT files name three different registers
for ``clk`` and three for ``ring_clk``. Timing FF and TT with the SS file
would move the tile's port slacks by the difference of their arrivals, so
each corner must be timed with its own file.

A reader needs the level's netlist, the ASAP7 Liberty files of the corner,
for ``rqu_top`` also the tile's view of that corner, and the level's SPEF of
that corner, which OpenSTA reads with its default divider. In ``shift``,
``scan_en`` is held at 1, and OpenSTA then passes no rising edge through the
kit's clock gates, whose falling arc carries the condition
``(ENA) + (!ENA * SE)``. The condition must be removed from that arc in a
copy of each SEQ Liberty file, as sign-off's timer does, and
``make handoff-sdc-liberty`` writes such copies.

Each file is timed in plain ``sta`` with these views, and its worst setup
and hold slacks must agree with sign-off's figures of the same mode and
corner within 1 ps, with the same reference pins. The tile's files are also
compared port by port with a session of the project's mode file. At the top
that session can pick another reference pin than sign-off, because in plain
``sta`` the helper counts each tile's clock pin among the registers whose
mean arrival it takes, so there the files are held to sign-off's figures and
pins alone. The tile's files agree with sign-off's figures within 0.05 ps,
the rounding of its report, and with the project session in all 423 port
slacks to 0.001 ps. The top's files agree with sign-off's figures within
0.05 ps and name sign-off's reference pins at both modes and three corners.
The worst port slacks of the tile's files are given in the following table
in ps.

============  ===========  ==========  ============  ===========
Mode, corner  Input setup  Input hold  Output setup  Output hold
============  ===========  ==========  ============  ===========
func, SS      17.373       18.945      62.534        88.363
func, FF      157.862      5.332       183.001       40.386
func, TT      108.068      12.073      141.737       58.029
shift, SS     7618.096     22.725      7851.989      74.810
shift, FF     7779.573     6.347       7912.377      33.327
shift, TT     7726.766     12.018      7889.954      48.364
============  ===========  ==========  ============  ===========

7.2 Timing of the Top
---------------------

No abstract or timing view of ``rqu_top`` is written, so chip-level timing
of the block needs the top netlist and the tile netlist with their SPEF
files, read flat. Timing of the top through the tile's Liberty is an
estimate, because the model stands in for the tile's own paths. How the
views are written is given in the constraints document, section 6.1.

The tile views are written from the tile database after its hold ECO, the
database that its GDS and netlist come from, one corner a session. The view
script reads the tile's extraction back into the timer before it writes
them, and ``make view-check`` compares them arc by arc with the tile's own
timing. The hand-off takes them with no reason in its manifest.

The views are nominal: they leave out the derates, and a top derates their
delay arcs but not their setup and hold constraints. Where a chip times the
tile through its views, the tile's inputs therefore read up to 5% of the
tile's clock latency and input path optimistic, the gap that
``make view-check`` prints for each corner; keep that much margin at the
tile inputs, or time the tile flat. ``rqu_top`` does both: its ECO stage
repairs every tile input to its margins plus an allowance for the derates
(20 ps of hold and 30 ps of setup), which ``make view-check`` bounds, and
delays every tile scan input whose hold at FF is under 40 ps; the flat
timing check times every tile input with the derates. On R15's tile the
widest gaps are 18.2 ps of hold and 25.2 ps of setup, both at SS.
