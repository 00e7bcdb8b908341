..
   ============================================================================
   constraints.rst : RQU timing constraints and their derivation
   ============================================================================

=======================================
RQU Requantization Unit: Constraints
=======================================

1. Design
=========

Each level (``rqu_tile`` and ``rqu_top``) is constrained by one SDC file for
each sign-off mode, one for the flow, and a shared file that the other three
source. Times are in ps and loads in fF, the units of the ASAP7 Liberty. The
files are listed in the following table.

=======================  ================================================================
File                     Use
=======================  ================================================================
``*_func.sdc``           Sign-off in ``func``: ``clk`` and ``ring_clk``
``*_shift.sdc``          Sign-off in ``shift``: ``scan_clk`` alone
``*_flow.sdc``           ORFS (``SDC_FILE``), read again after the clock tree is built
``*_common.sdc``         Margins, drivers, loads and port budgets, sourced by the others
=======================  ================================================================

Every port budget is counted from the mean clock arrival at the registers,
through ``at_mean_arrival`` of the sign-off helper (``/opt/signoff/sdc.tcl``).
Before the tree is built it gives a plain ``-clock``, and after it a
reference pin at the mean arrival. The mode file sets ``core_clock`` and
``ring_clock``, the clocks that time the core and ring ports, before it
sources the shared file.

2. Clocks and Margins
=====================

The clocks are listed in the following table. Every clock has a setup
uncertainty of 28 ps and a hold uncertainty of 8 ps.

============  ===========================================  ========  =======================
Clock         Source                                       Period    Files
============  ===========================================  ========  =======================
``clk``       port ``clk``                                 943 ps    func, flow
``ring_clk``  port ``ring_clk``                            4000 ps   func, flow
``scan_clk``  top: port ``scan_clk``. Tile: ports ``clk``  10000 ps  shift, flow after the
              and ``ring_clk``                                       tree
============  ===========================================  ========  =======================

On-chip variation is modelled by derates of 0.95 early and 1.05 late on cell
and net delays, on clock and data paths alike. When the flow sets
``clock_tree_built`` to 1, every clock is propagated.

3. Modes
========

The case analysis of each mode is given in the following table.

=========  ==========================  =============  ===========
Mode       Clocks                      ``test_mode``  ``scan_en``
=========  ==========================  =============  ===========
func       ``clk``, ``ring_clk``       0              0
shift      ``scan_clk``                1              1
flow       all three, see below        free           free
=========  ==========================  =============  ===========

The tile has no ``test_mode`` port. In ``shift`` the tile's ``scan_clk`` is
created on both of its clock ports, because the top drives ``scan_clk``
through its two clock muxes (``rqu_clock_mux``, an AO22 cell each) onto both
trees when ``test_mode`` is 1.

3.1 Flow constraints
--------------------

The flow constraints time both modes in one session, so that repair closes
hold in ``shift`` too. Before the tree is built they hold ``clk`` and
``ring_clk`` only. With ``test_mode`` free, ``clk`` passes the core mux and
``ring_clk`` the ring mux, and the tree builder sees one clock on each net.

Once ``clock_tree_built`` is 1, ``scan_clk`` is created as well. At the top
it enters the second input of both muxes, so every core register is clocked
by ``clk`` and ``scan_clk`` and every ring register by ``ring_clk`` and
``scan_clk``. At the tile it is added on both clock ports. The muxes pass one
group or the other, so ``{clk ring_clk}`` and ``{scan_clk}`` are exclusive
groups (logically exclusive at the top, physically exclusive at the tile's
shared ports). The paths from the tile's staged registers to its active
registers then carry a hold check on ``scan_clk``, which ``func`` removes between the
asynchronous clocks.

``scan_clk`` waits for the tree because the tree builder stops with CTS-0114
("Clock scan_clk overlaps a previous clock") on a net that carries two
clocks. This was seen on the placed tile with ``scan_clk`` created from the
start.

The functional port budgets are timed against ``clk`` and ``ring_clk`` only.
They also bound ``shift``, because ``scan_clk`` reaches the same port
registers through the same trees below the muxes, with the same hold check
and a longer period. ``scan_en`` is timed with 40% of the period outside,
against ``clk`` before the tree and against ``scan_clk`` after it, so that its
fanout to every scan flip-flop and clock gate is buffered.

The flow constraints must be read at most once in a session after the
tree is built. Creating a clock again once input delays carry a reference pin
stops OpenROAD (ORD-2018, seen on the third reading in one session).

At the top, ``test_mode`` selects the clock ahead of every reference pin in
the flow constraints, and ``report_checks -from`` may then not end. The top's
flow must therefore set ``SKIP_REPORT_METRICS = 1``.

3.2 Clock pin skew in test
--------------------------

In test, ``scan_clk`` reaches each tile's ``clk`` and ``ring_clk`` pins
through the top's two trees. The top must bring it to the two pins of every
tile within 60 ps of each other, that is, each tree within 30 ps of a common
insertion target at the tile pins. The 30 ps are what sign-off allows port
registers around their mean on ASAP7. The tile's flow constraints give ``scan_clk`` a
source latency window of -60 to +60 ps at ``ring_clk``. Hold repair of the
paths from the staged registers to the active registers then allows for the skew,
while paths within one port lose the window as reconvergence pessimism. The
window is in the flow constraints only, because sign-off takes source
latency only on a clock. The top's flat capture hold check confirms the
bound.

4. Top-Level Port Budgets
=========================

The top's port budgets in ``func`` are given in the following table. The
minimum delay is 0 on every port.

==============================================  ============  =======  ========  =========================
Ports                                           Clock         Dir      Max (ps)  Value from
==============================================  ============  =======  ========  =========================
``drn_valid``, ``drn_data``                     ``clk``       in       425       requirement
``drn_credit``                                  ``clk``       out      425       project, section 4.1
``wr_valid``, ``wr_data``, ``wr_scale``         ``clk``       out      470       requirement
``ring_in_valid``, ``ring_in_data``             ``ring_clk``  in       1600      requirement
``ring_out_valid``, ``ring_out_data``           ``ring_clk``  out      1600      requirement
``scan_in``, ``scan_out`` of core chains        ``clk``       in, out  377       project, section 4.2
``scan_in``, ``scan_out`` of ring chains        ``ring_clk``  in, out  1600      project, section 4.2
``rst_n``, ``ring_rst_n``                       none          in       943       bound, section 7
==============================================  ============  =======  ========  =========================

In ``shift`` every signal port is timed against ``scan_clk``. The scan ports
get 4000 ps outside and the other ports keep the values of the table, which
lie far inside the 10 ns period.

4.1 Credit output
-----------------

``drn_credit`` is captured by the credit register of the same adjacent bank
that drives the drain bus, over the same distance. It gets the drain bus's
425 ps outside, which leaves the top 943 - 28 - 425 = 490 ps from its credit
register at the south end to the pin.

4.2 Scan ports
--------------

Chain 4t+3 of tile t and top chain 35 hold ring-domain registers, and every
other chain core-domain registers. Each scan port is timed against the clock
of its chain with 40% of that clock's period outside, as the ring ports are:
377 ps on ``clk``, 1600 ps on ``ring_clk`` and 4000 ps on ``scan_clk``. In
``func`` the ports carry no data, but the scan input of every ASAP7 scan
flip-flop keeps its setup and hold arcs whatever ``scan_en`` is, so the chain
inputs and outputs are timed in every mode.

5. Tile Port Budgets
====================

Every signal port of the tile is registered inside it, so every path between
the spine and a tile runs from register to register in one cycle. The parts
of the longest such path, 350 um of spine wire, are given in the following
table. They were computed in OpenSTA at SS with LVT cells and the platform's
wire RC (0.0323 kohm and 0.173 fF per um).

==============================================================  ==========
Part                                                            Delay (ps)
==============================================================  ==========
SDFHx1 clock to QN, light load                                  56
350 um of wire with four BUFx4f repeaters, about 87 um apart    248
SDFHx1 setup                                                    40
Late derate, 5% of the above                                    17
Setup uncertainty                                               28
Total                                                           389
==============================================================  ==========

Of the 943 ps period, 554 ps are left for logic at either end and for the
skew between spine and tile registers. The 915 ps after uncertainty are split
as 600 ps outside the tile and 315 ps inside it.

* Outside, the spine adds at most the subtraction and clamp ahead of
  ``xp_shared`` or the four-tile maximum behind ``xp_max``, and the wire
  is 350 um at the longest (``drn_data`` and ``el_data``). The worst outside
  part without spine logic is 56 + 248 plus 5%, about 320 ps, which leaves
  280 ps for spine logic and skew.
* Inside, the tile's part is an input buffer, a short wire and a setup, or a
  clock-to-output and an output buffer. Enables of clock gates (``drn_valid``,
  ``cfg_load``, ``xp_shared_valid``, ``rst_n``) are the longest, because the
  gate's clock arrives before the mean of its registers.

The ring ports and ``ring_rst_n`` get 2000 ps outside, half of the ring
period, since both sides need less than 300 ps. The minimum delay is 0 at
every port, so that the tile closes hold without credit for the spine's
clock-to-output. The tile's budgets are given in the following table.

=====================================================================  ============  ====  ========
Ports                                                                  Clock         Dir   Max (ps)
=====================================================================  ============  ====  ========
``drn_valid``, ``drn_data``, ``cfg_load``                              ``clk``       in    600
``xp_shared_valid``, ``xp_shared``, ``rst_n``, ``scan_in[2:0]``        ``clk``       in    600
``xp_max_valid``, ``xp_max``, ``el_valid``, ``el_data``                ``clk``       out   600
``scan_out[2:0]``                                                      ``clk``       out   600
``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``scan_in[3]``    ``ring_clk``  in    2000
``ring_out_valid``, ``ring_out_data``, ``scan_out[3]``                 ``ring_clk``  out   2000
=====================================================================  ============  ====  ========

In ``shift`` the same values are applied against ``scan_clk``.

The first placed tile was timed with these budgets at SS with placement
parasitics. The results are given in the following table.

===============================================  ==========  ==========
Worst tile-side path                             Clocks      Slack (ps)
===============================================  ==========  ==========
``rst_n`` to a clock-gate enable                 ideal       141
``scan_out[1]`` from its chain's last register   ideal       100
``drn_valid`` to a clock-gate enable             trial tree  78
===============================================  ==========  ==========

6. Drivers and Loads
====================

Drivers and loads are the same at both levels, as the following table shows.

=====================  =====================  ==================================================
Item                   Value                  Reason
=====================  =====================  ==================================================
Clock ports            ``BUFx8_ASAP7_75t_L``  Last buffer of the driving tree, the strongest
                                              drive that sign-off accepts
Other inputs           ``BUFx4_ASAP7_75t_L``  A repeater at the end of the sender's wire
Outputs                10 fF                  About 55 um of wire (9.5 fF) and a BUFx4 input
                                              (0.5 fF), up to the receiver's first repeater
=====================  =====================  ==================================================

6.1 Timing views of the tile
----------------------------

``flow/scripts/write_views.tcl`` writes the views from the tile's database
after its hold ECO, one corner a session, with OpenSTA's
``write_timing_model``. It reads the flow file ``rqu_tile_flow.sdc`` with
``clock_tree_built`` unset, so the views have arcs for ``clk`` and
``ring_clk`` and none for ``scan_clk``; it then propagates the clocks and sets
their source latency to 0, so that each arc starts at the clock port.

- Driving cells. ``write_timing_model`` adds the clock port's driving cell
  into every arc of the view (about 25 ps on ASAP7), so the top would read
  hold too optimistically. The tile's shared file therefore leaves out every
  ``set_driving_cell`` when the environment variable ``TIMING_MODEL_VIEW`` is
  1, as it is for the views.
- Wires. ``extract_parasitics`` does not pass its result to the timer; the
  script writes the extraction as SPEF and reads it back, and stops if a
  driver of a loaded net has no parasitics. Up to release run R3 it did not,
  and the views of release 1.0 and of R3 carry no wire delay or load: on R3's
  tile the hold constraint of ``scan_in[0]`` at FF is 59.5 ps in that view
  and 74.7 ps with the wires, and the clock-to-output delay of
  ``scan_out[2]`` at FF and 11.5 fF is 144.1 ps against 222.9 ps.
- Derates. ``write_timing_model`` times at nominal delays. The top's derates
  apply to the view's delay arcs, so the clock-to-output arcs are derated
  there as they would be in the tile, but not to its setup and hold
  constraints. At the tile's inputs the view therefore leaves out 5% of the
  tile's clock latency and input path.

``make view-check`` times every data input of the routed tile from an ideal
launch at its clock port, with the derates and without them, and compares
each setup and hold arc of the three views with it: every arc must give the
nominal figure within 0.5 ps, and the derated figure may exceed the view by
at most the allowance that the top's ECO adds at the tile inputs: 20 ps of
hold (``TOP_TILE_HOLD_GAP_PS``) and 30 ps of setup
(``TOP_TILE_SETUP_GAP_PS``). On the tile of release run R15 the widest
gaps are 18.2 ps of hold and 25.2 ps of setup, both at SS.

While the top's ECO repairs, the uncertainty at the tiles' clock pins is
the clock's (8 ps of hold, 28 ps of setup) plus those allowances
(``flow/rqu_top/eco_tile_allowance.tcl``), so that repair and the test that
ends the ECO loop give every tile input the flow's margins with the
derates. The script reads the clock's own uncertainty back from the slack
at the tile inputs, checks that each input then loses exactly the
allowances, and takes them off before the SDC is written; sign-off's
constraints do not have them. The ECO stage also delays each tile scan
input whose hold at FF on the view is under 40 ps, and the flat timing
check times every tile input with the derates after the ECO. In R15 the
flat check reads 44.1 ps of hold at FF from the drain port into the
tiles.

7. Crossings and Asynchronous Inputs
====================================

No clock groups separate asynchronous clocks. Every path between ``clk`` and
``ring_clk``, and from each asynchronous reset port, is bounded by
``set_max_delay -ignore_clock_latency`` and has its hold check removed by
``set_false_path -hold``. The bound is 943 ps, one period of the fastest
clock, for three reasons.

* A level reaches its synchronizer's first stage within one edge of the
  receiving clock, as it would with no wire.
* A held word (target tile, late flag, staged format and scales) settles at its
  capture register before its synchronized qualifier, which takes at least one
  more period of the receiving clock.
* No bound is tighter than an ordinary core path, so it costs the flow
  nothing.

The crossings are listed in the following table.

=====  =======================================================  ===============================  ============
Level  From                                                     To                               Scheme
=====  =======================================================  ===============================  ============
tile   ``u_ring.g_scale[*].staged``, ``u_ring.staged_format``   active scale and format          other
top    ``u_ring_top.commit_pending``, ``commit_returned``,      two-flop synchronizers           synchroniser
       ``cancel_ack`` (``ring_clk``)
top    ``u_commit_sync.commit_applied``, ``cancel_request``     two-flop synchronizers           synchroniser
       (``clk``)
top    ``u_ring_top.commit_tile``                               ``u_commit_sync.commit_tile``    qualified
top    ``u_commit_sync.commit_late``                            ``u_ring_top.late``              qualified
top    ``u_ring_top.staged_format``                             ``u_drain_port.active_format``   qualified
top    ports ``rst_n``, ``ring_rst_n``                          reset synchronizers              reset
=====  =======================================================  ===============================  ============

The tile's copy is listed as ``other``, because its qualifier ``cfg_load``
comes from a port of the tile. The top derives ``cfg_load`` from the
synchronized return of the commit. The staged registers have no reset and
are loaded only when a write to COMMIT passes a tile's ring node, or a commit
enters the top, so they are stable from before the commit returns until after the
copy. No other commit can enter while one is pending. A ring reset that
loses a returned commit clears the shadows but not the staged registers. The
core domain can still apply that commit up to the third ``clk`` edge after
edge 3 of the ring reset, and the tiles copy two edges later. With the shortest ring
reset, a new commit loads the top's staged format no earlier than five
``ring_clk`` cycles after that edge 3, and tile k's staged registers no
earlier than 7 + k cycles after it. The copy is therefore over long before,
as long as ``clk`` runs through the ring reset and is faster than
``ring_clk``.

The longest bound (``max_delay_ns``) is held to 0.943 ns in both sign-off
configurations.

8. Exceptions
=============

Every exception is listed in the following table. There is no multicycle
path and no false path inside one clock.

==============================================================================  ============  ===============================================
Exception                                                                       Files         Reason
==============================================================================  ============  ===============================================
``set_case_analysis 0`` on ``scan_en``                                          func          Shift off
``set_case_analysis 0`` on ``test_mode``                                        top func      Muxes pass ``clk`` and ``ring_clk``
``set_case_analysis 1`` on ``scan_en``                                          shift         Clock gates open, scan inputs selected
``set_case_analysis 1`` on ``test_mode``                                        top shift     Muxes pass ``scan_clk``
``set_clock_groups`` of ``{clk ring_clk}`` and ``{scan_clk}``                   flow          The muxes pass one group or the other
``set_max_delay 943 -ignore_clock_latency`` between ``clk`` and ``ring_clk``    func, flow    Asynchronous crossings, section 7
``set_false_path -hold`` between ``clk`` and ``ring_clk``                       func, flow    No hold relation between asynchronous clocks
``set_max_delay 943``, ``set_false_path -hold`` from ``rst_n``, ``ring_rst_n``  top, all      Asynchronous reset ports, section 7
==============================================================================  ============  ===============================================

The tile has only the ring-to-core direction, because nothing in it crosses
from ``clk`` to ``ring_clk``.

9. Verification
===============

``signoff run --early`` was run on both levels with these files. It judges
lock, sdc, constrained and exceptions in both modes at every corner, with
ideal clocks and no parasitics. The results are given in the following table.

=========  ===================================================  =======================================
Level      Database                                             Result
=========  ===================================================  =======================================
tile       after global placement, chains stitched              lock, placement, sdc, constrained,
                                                                exceptions pass
tile       synthesized netlist                                  lock, sdc, constrained, exceptions pass
top        after global placement, tiles without a view         lock, placement, sdc, constrained,
                                                                exceptions pass
=========  ===================================================  =======================================

At the top, paths into and out of the tiles were not judged by the early
run, because no tile view existed yet. The crossings check was run on both
placed databases. Every entry matched its crossings at both levels. At the
top it was run with tile views written from an unstitched trial netlist, so
the tiles' ``scan_out`` pins had no arcs and showed as unlisted crossings.
Views of the stitched tile should remove them, which has not been run yet. Slack, clock skew at port registers
and the reference pins are judged only by a whole run, which has not been
made. OpenSTA warns (STA-1010) that ``clk`` and ``ring_clk`` have no common
period, which is expected, since every path between them is bounded by
``set_max_delay``.
