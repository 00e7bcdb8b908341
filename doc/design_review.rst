..
   ============================================================================
   design_review.rst : RQU review findings and their coverage
   ============================================================================

==========================================
RQU Requantization Unit: Design Review
==========================================

1. Findings
===========

The plan was reviewed by reading it against the requirements, working
concrete cases through it. Each finding below was shown by a failing case.
A row stays open until the test or run in its last column exists and passes.
Rows R1, R2, R8, R11, R12 and S1 to S4 are closed on the bench, mutant and
synthesis runs of commit 7c59dfd. R3, R4, R6, R9, R10 and S5 are closed on
the routed run T2: the tile's sign-off, the top's IR, power and flat timing
checks and the IR sum. R5 and R7 are closed on the top's run T3: its sign-off meets
hold in ``shift`` at SS, TT and FF, and its stage-1 registers lie within
24.1 um of their south-edge pins with no global routing overflow. The
findings are listed in the following table.

=====  ========  ====================================================  =========================================================  ======================================  ========
No.    Severity  Failing case                                          Fix                                                        Covered by                              Status
=====  ========  ====================================================  =========================================================  ======================================  ========
R1     high      Two E4M3 tiles with scales 1.0 then 2.0: row 0 of     Every configuration register loads on the edge that moves  Bench run ``test=commit_boundary``      closed
                 the second tile at 3.0e5 reads the old scale and      the marked row into the register feeding its reader, so
                 gives ``wr_scale`` 137 instead of 138                 scales and format load as the row enters stage 3
R2     high      A commit sent as a layer's last tile starts lands     The commit names its tile, the credit for that tile's      Bench run ``test=commit_offsets``       closed
                 one tile into the next layer                          row 0 is withheld until it returns, a late commit is
                                                                       applied at the next boundary with the error flag
R3     high      Stage 5 held a 24-bit add, the exponent select and a  Final add moved to stage 4, all-pairs compare, stage 6     Synthesis and placed timing of the      closed
                 compare tree (1.1 to 1.5 ns at SS), stage 6 the wire  registers only the four-tile maximum, subtraction and      exponent loop, flat across the
                 and three operations                                  clamp ahead of the return wire                             boundary
R4     high      One feed point a bump at 45 um reads about 3.3% of    Each bump feeds every point of its net's M9 inside a       Top IR run and the IR sum script        closed
                 drop at the top, over its 2.0% share                  16 um landing, at most 2 um apart
R5     high      ``shift`` hold between the core and ring domains is   The flow's SDC leaves ``test_mode`` and ``scan_en`` free,  Shift-mode hold at FF, both levels      closed
                 never repaired (about -28 ps at FF, 130 endpoints     so repair sees ``scan_clk`` on both trees
                 a tile)
R6     high      A tile ``test_mode`` port has no load, and its case   The tile has no ``test_mode`` port                         Tile ports, structure and SDC checks    closed
                 analysis matches nothing
R7     medium    2,050 south-edge pins in a 65 um spine need one pin   Spine width derived from the pin pitch on M5 and M7        Pin placement and south-end congestion  closed
                 per 32 nm
R8     medium    A core reset after row 30 shifts every later tile     The banks share the core reset, which clears the sender's  Bench run ``test=core_reset``           closed
                 boundary by 31 rows                                   credits and row position
R9     medium    The drop along the tile's M6 between the top's M7     Tile supply pins only under the M7 landings, split 0.4%    Tile IR run with pins at the landings   closed
                 landings is in neither level's figure                 tile and 2.0% top
R10    medium    A workload of eight tiles is about 40% idle lead-in,  The workload drains at least 16 tiles and prints its       Power window from the workload's        closed
                 so power reads about a third low                      start and end times, which bound the power window          FIGURE lines
R11    low       A bank with one extra read cycle sends 4 rows in 5    8 credits                                                  Bench run ``test=slow_bank``            closed
                 cycles with 4 credits
R12    low       ``SIG_W`` moves the tile by only about 6% over its    None to the rule. The tile side is derived from the        First synthesis count of both levels    closed
                 range                                                 measured area, and the specification corrects the size
=====  ========  ====================================================  =========================================================  ======================================  ========

2. Second Review
================

A second reading of the plan found the cases below. Each held for the plan as
it stood, and the specification now settles each one. They are listed in the
following table.

=====  ========  ====================================================  =========================================================  ======================================  ========
No.    Severity  Failing case                                          Fix                                                        Covered by                              Status
=====  ========  ====================================================  =========================================================  ======================================  ========
S1     high      With 8 credits out, rows 0 to 7 of tile N can be      Only the credit for row 0 of the named tile is withheld.   Bench run ``test=commit_offsets``       closed
                 credited before a commit naming N is noted. They      If it was granted before the commit was noted and row 0
                 enter with the old configuration while the commit is  enters first, the commit is late: applied at the next
                 still on the ring                                     boundary with the error flag
S2     high      A ring reset loses a pending commit, so withheld      The core domain reads the loss of the pending level as a   Bench runs ``test=ring_reset`` and      closed
                 credits never return. A core reset restarts the tile  cancel. A core reset raises a held cancel request, and     ``test=core_reset``
                 count while a commit waits for tile 40                the ring side returns the commit unapplied with the error
                                                                       flag
S3     high      Row 0 right behind row 63 with a new scale of         The scale exponent sum and special-scale decode sit        Bench run ``test=commit_boundary``      closed
                 4.0 x 1.5 gets the old exponent with the new          between stages 3 and 4, beside the multiply
                 significand (1.5x instead of 6x), because the
                 exponent sum read the scale a stage early
S4     medium    After 65,536 tiles (3.96 ms) a commit named 2 seems   Tile count modulo 65,536, "already started" from the       Unit test of the sequencer across the   closed
                 already started and lands three tiles early           signed 16-bit difference, commits at most 32,767 tiles      wrap, from a preloaded count
                                                                       ahead
S5     high      In capture (``test_mode`` 1, ``scan_en`` 0) the ring  The skew between each tile's ``clk`` and ``ring_clk``      Tile hold repair with the bound, and a  closed
                 to core paths of a tile are timed in neither mode.    pins in test is bounded, the bound enters the tile's        flat capture hold check
                 Skew between the two trees at the tile pins breaks    hold repair, and a flat capture hold check runs at the
                 their hold on the tester                              top
=====  ========  ====================================================  =========================================================  ======================================  ========

3. Narrower Spine
=================

The outline of release 1.1, a spine sized from the drain bus rather than
from a sparse pin pattern, was reviewed the same way against the requirements
and the figures of release 1.0. Its findings are listed in the following
table.

=====  ========  ====================================================  =========================================================  ======================================  ========
No.    Severity  Failing case                                          Fix                                                        Covered by                              Status
=====  ========  ====================================================  =========================================================  ======================================  ========
D1     high      At a 71.28 um spine sized by the pins alone the       The spine is the wider of the pin span and the band,       ``make top-check`` on N1, N2, R3 and    closed
                 stage-1 band needs about 25 um of rows, and its top   both computed and printed by the outline script at         R6: 26.23, 26.16 um after global
                 registers lie 31.4 to 31.9 um from their pins after   floorplan time on the 5.4 um column step: 82.08 um         placement; 27.38, 26.84 um after
                 legalization                                                                                                     legalization; 0 over 30 um
                                                                                                                                  (``runs/rqu_top_n1.rst``,
                                                                                                                                  ``runs/release_r6.rst``)
D2     medium    With 15 bumps a net the VSS drop at the band rises    Reinforce laterally on M8 or M6 near the south edge if     Top IR of R3: VSS 1.610%, VDD 0.983%;   closed
                 to an estimated 1.8 to 1.9% of the top's 2.0%         the IR run needs it, never on the pin strip's M5 tracks    of R6: VSS 1.603%, VDD 0.969%; IR
                                                                                                                                  sum VSS 1.750% at 1.0x, 2.187% at
                                                                                                                                  1.25x (``runs/release_r6.rst``);
                                                                                                                                  no reinforcement needed
D3     medium    About 2,180 wires cross just above the band, about    Judge the global-route trial by its overflow and its       Global route of R3 and R6: no           closed
                 two thirds of the tracks, not the 40% the plan        congestion map at that cut before detailed routing         overflow; 2,049 and 2,068 guides
                 counted                                                                                                          across the cut, 52% of 3,953 usable
                                                                                                                                  tracks (R6 map:
                                                                                                                                  ``rqu_top_congestion_r6.png``)
=====  ========  ====================================================  =========================================================  ======================================  ========

4. Functional ECO 1
===================

The plan of release 1.2, the unsigned zero elements made as an ECO on
release 1.1 (specification, section 12), was reviewed the same way. Its
findings are listed in the following table.

=====  ========  ====================================================  =========================================================  ======================================  ========
No.    Severity  Failing case                                          Fix                                                        Covered by                              Status
=====  ========  ====================================================  =========================================================  ======================================  ========
E1     high      Started from the project root, the ECO bench reads    The patched tree is a whole project copy with the patch    CI ``bench_tile_eco1`` and              closed
                 release 1.1's vectors, which expect 0x80 in 1,295     applied and its vectors regenerated, and the ECO's         ``bench_top_eco1`` from the tree; the
                 elements over 697 of the 1,024 workload rows          sign-off starts from its root                              tree's bench fails on the release 1.1
                                                                                                                                  encoder (``runs/eco1_vectors.rst``)
E2     high      The top's database is unchanged, so a frozen start    The top's ``[frozen]`` starts from the release 1.1 top's   ``frozen`` of ``rqu_top_eco1`` on       closed
                 equal to it is the final file and cannot be           final netlist, keeping ports, netlist and clock tree       trial X1: 0 changes of ports, netlist
                 compared                                                                                                         and clock tree
E3     high      The top's GDS still holds the release 1.1 tile, so    After the tile ECO only the top's GDS merge runs again,    ``drc``, ``lvs`` and ``levels`` of      closed
                 LVS against the patched tile fails, or the chip       with the patched tile's GDS and abstract                   ``rqu_top_eco1`` on the merged GDS of
                 still writes 0x80                                                                                                trial X1
E4     medium    Three model tests assert the old sign, so the         The patch changes those tests with the model, and the      CI ``eco1_tree`` (model tests in the    closed
                 patched model fails five cases, and CI runs the       tree script runs them before it writes the vectors         tree, 49 passed)
                 model tests only on the unpatched tree
E5     medium    Copying the resynthesised cones of the sixteen sign   D7' = D7 AND OR(D6..D0) and D3' = D3 AND (NOT fp4 OR       ``equiv`` of ``rqu_tile_eco1`` against  closed
                 registers adds several hundred nets and breaks the    OR(D2..D0)), 33 cells a tile, proved against the patched   the patched synthesis; its ``frozen``
                 2% reroute goal; bit 7 alone leaves FP4 at 0x8        synthesis                                                  figures on trial X1: 2,366 registers
                                                                                                                                  proved, 33 cells added, 195 of 19,951
                                                                                                                                  nets rerouted
=====  ========  ====================================================  =========================================================  ======================================  ========

5. Whole Commits Under Resets
=============================

The staged registers and the load marker without reset of release 1.3
(specification, section 3.2) were reviewed the same way, with the two
failing cases that the change mends. The findings are listed in the
following table.

=====  ========  ====================================================  =========================================================  ======================================  ========
No.    Severity  Failing case                                          Fix                                                        Covered by                              Status
=====  ========  ====================================================  =========================================================  ======================================  ========
C1     high      A ring reset alone that acts from about two clk       Each ring node copies its shadows into staged registers    Bench ``ring_reset``: sweep of 140      closed
                 cycles before a commit's application to two after     as the commit passes it, and the core domain copies the    points, 29 failing on the unmended
                 it lets the core domain copy the cleared              staged registers, which no reset changes                   RTL (f530c78), none on the mended one
                 shadows: every later row has scale 0x0000 and
                 elements 0x00
C2     high      A core reset acting one clk edge after the            The tiles' load marker ``stage2_load`` has no reset        Bench ``core_reset``: sweep of 140      closed
                 application clears the tiles' load marker after the                                                              points, 9 failing on the unmended RTL,
                 top took the new format and raised the applied                                                                   none on the mended one
                 level: rows mix B's shared scale with A's elements
C3     high      The tile's own bench sent a read of COMMIT, so the    The tile bench forwards a write to COMMIT before           CI ``bench_tile`` (coverage and         closed
                 tile's staged registers never loaded and every        ``cfg_load``, and checks that a read, a broadcast write    mutants with the tile bench): 50 of
                 active copy took zeros                                and an error-marked write of COMMIT stage nothing          50 mutants caught
C4     medium    A returned commit can still be applied after a ring   Interface 6.5 lists the window: up to the third clk edge   Interface, section 6.5; bench           closed
                 reset has cancelled it, which interface 3.1 alone     after edge 3 of the ring reset, applied in full            ``ring_reset`` accepts either whole
                 does not allow                                                                                                   configuration
C5     low       Any write to COMMIT passing a tile stages it, not     The waivers, SDC comments and documents say "a write to    ``crossings`` of both levels            closed
                 only a commit, so "only a commit loads them" is       COMMIT"; every commit stages every node before it
                 untrue                                                returns, so no port shows it
C6     low       Nine clock gates of a tile share one enable           One gate for the 130 staged registers of a tile            Tile synthesis of release 1.3           closed
=====  ========  ====================================================  =========================================================  ======================================  ========

The window of C4 is bounded by counting register stages: the last
application is at the third clk edge after edge 3 of the ring reset and the
tiles copy at the fifth, while a new commit stages the top no earlier than
five ring_clk cycles and tile 0 no earlier than seven after that edge 3,
with the shortest ring reset allowed. The margin holds while clk runs
through the ring reset and is faster than ring_clk.
