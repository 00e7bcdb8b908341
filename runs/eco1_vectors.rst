..
   ============================================================================
   eco1_vectors.rst : ECO 1 vectors on the patched and the release 1.1 RTL
   ============================================================================

=====================================================
ECO 1: Vectors, Bench and Mutants of the Patched Copy
=====================================================

From release 1.2 an element whose code is 0 is written with sign 0 in E4M3,
E5M2 and FP4 (specification, section 5.8). The change is one term in each
lane's encoder, ``rtl/rqu_lane_encode.sv``, and one rule in the reference
model. Release 1.1 stays frozen in the project's tree, so the change, the
model's unit tests and the new rows of the vector generator are held in
``eco/eco1/eco1.patch``. ``eco/eco1/tree.sh`` copies the tree, applies the
patch, runs the model tests and regenerates ``tests/cases`` in the copy. The
bench reads its vectors from the folder in which sign-off starts, so every
run below was started from the copy's root (design review, row E1).

These runs were made on 2026-12-24 at 4 jobs each, with at most two side by
side. Only the function checks ran, on the RTL.

1. Copy and Model Tests
=======================

The copy was made from the working tree with an empty ``HOME``, in a folder
DEST outside the project:

::

   $ bash eco/eco1/tree.sh DEST
   tree.sh: copy 209 files to DEST
   tree.sh: apply eco/eco1/eco1.patch
   tree.sh: model unit tests, 49 passed in 0.31s
   tree.sh: regenerate tests/cases from the patched model
   tree.sh: done

With the model's change alone, five cases of the release 1.1 unit tests
fail (the all-zero block, negative zero in E4M3, E5M2 and FP4, and the FP32
subnormal flush), as row E4 of the design review expected. The patch changes
those three tests and adds two, which check the sign at half the smallest
code in every format and check random blocks over 40 binades for a zero
element with a sign bit. On the release 1.1 model the patched tests give 11
failed and 38 passed, and a model that drops every sign fails 17 of them.
A clone whose files belong to another user was copied as well, because the
script names the clone as safe on git's command line. A patch with a changed
context line or a failing model test makes the script exit 1.

2. New Rows
===========

Every format run of the bench gets one more tile at its end, with its own
ring program. Its scales are normal with a significand of 1.0, so that ties
are exact, or about one in five a zero or subnormal scale, mostly negative.
Each block has one lane at the block maximum, and the other lanes hold
negative and positive zeros, subnormals, products below half the smallest
code, exactly on it and just over it, and ordinary values. One row in eight
is an all-zero block. The tile testbench gets a configuration and eight rows
in each format, half of them with a larger exponent in another tile. The
earlier rows keep their accumulators, scales and ring programs, because the
new rows draw from each run's generator only after its last draw. The counts are given in the
following table, with the elements that release 1.1 writes with a sign bit
counted from the model.

======  ========  ==========  ===============================  ==========  ==========
Format  Bench     Tile bench  Zero elements with sign 1 in     All-zero    Smallest
        rows      rows        the bench rows: zero or          blocks      code with
                              subnormal accumulator, zero                  sign 1
                              scale, rounded to zero
======  ========  ==========  ===============================  ==========  ==========
E4M3    64        8           848, 228, 726                    16          483
E5M2    64        8           852, 117, 712                    16          552
INT8    64        8           799, 315, 617                    16          441
FP4     64        8           834, 302, 612                    16          453
======  ========  ==========  ===============================  ==========  ==========

INT8 writes 0 for these elements in both releases, so its rows check that
nothing changes there. In the new tile-bench rows 28, 31, 33 and 33 zero
elements (E4M3, E5M2, INT8, FP4) carry sign 1.

The regenerated expectations also change in earlier rows: 697 of the 1,024
rows of ``workload``, 216 of ``e4m3``, 207 of ``e5m2``, 225 of ``fp4``, 64 of
``commit_boundary``, 352 of ``commit_offsets``, 8 of ``scale_specials`` and
43 of the 86 tile-bench rows. ``int8``, ``slow_bank``, ``core_reset``,
``ring_reset`` and ``ring_registers`` are unchanged. The bench's twelve runs
took 2.2 s of simulator wall time together (1.8 s before).

3. Patched Copy
===============

Both configurations were run side by side from the copy's root:

::

   signoff run signoff/rqu_tile_eco1.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/check_tile
   signoff run signoff/rqu_top_eco1.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/check_top

::

   SIGNOFF PARTIAL rqu_tile_eco1 (not signed off): 4 passed; not run: lock, gatesim, size, ...
   SIGNOFF PARTIAL rqu_top_eco1 (not signed off): 4 passed; not run: lock, gatesim, size, ...

The results are compared with the same configurations run on an unpatched
copy (release 1.1 RTL and vectors) in the following table.

==============================  =============================  =============================
Check                           Release 1.1 copy               Patched copy
==============================  =============================  =============================
Tile bench                      16 of 16                       16 of 16
Tile coverage                   lines 147 of 147, branches     lines 147 of 147, branches
                                46 of 46                       46 of 46
Tile mutants                    30 of 30, control 20 of 20     30 of 30, control 20 of 20
Tile mutants, own bench alone   96.7% (survivor 22)            96.7% (survivor 21)
Top bench                       17 of 17                       17 of 17
Top coverage                    lines 319 of 319, branches     lines 319 of 319, branches
                                101 of 102                     101 of 102
Top mutants                     30 of 30, control 20 of 20     30 of 30, control 20 of 20
Run time (tile, top)            1 min 33 s, 4 min 40 s         1 min 29 s, 4 min 20 s
==============================  =============================  =============================

The tile draws the same 30 mutants in both copies, numbered in another
order. The one that only the tile testbench catches, a constant's bit 0 in
``rqu_tile_maximum``, is mutant 22 of release 1.1 and mutant 21 of the
patched copy. The top draws one mutant on the new term in place of one in
``rqu_lane_product`` (mutant 7, ``sign`` stuck at 0 in
``sign & (code[2:0] != 3'd0)``), which ``commit_boundary`` catches. No mutant survives in the patched copy. A second draw of the tile
(``--only mutants --seed 2``) leaves the same control survivor in both
copies (``rst_n`` stuck at 1 in the logic of ``stage2_load``), and in the
patched copy it proves ``~shared_nan`` stuck at 1 in the element sign of
``rqu_lane_align`` equivalent, because a NaN block's codes are 0.

4. Release 1.1 RTL on the New Vectors
=====================================

A second copy was made by the same script, and the release 1.1
``rtl/rqu_lane_encode.sv`` was put back in it. The same two commands with
``--only design,bench`` fail, in 25 s and 22 s:

::

   FAIL  bench        9 of 16 items passed, 24 s
   fail run/test=workload: BENCH FAIL workload at 421.050 ns: row 0 of tile 0 (vector 0): wr_data byte 34 is 80, expected 00
   fail run/test=e4m3: BENCH FAIL e4m3 at 405.019 ns: row 0 of tile 0 (vector 0): wr_data byte 35 is 80, expected 00
   fail run/test=fp4: BENCH FAIL fp4 at 400.303 ns: row 0 of tile 0 (vector 0): wr_data byte 1 is 80, expected 00
   SIGNOFF FAIL rqu_tile_eco1 (not signed off): 1 passed; failed: bench; ...

   FAIL  bench        10 of 17 items passed, 20 s
   SIGNOFF FAIL rqu_top_eco1 (not signed off): 1 passed; failed: bench; ...

Seven runs fail at both levels: ``workload``, ``e4m3``, ``e5m2``, ``fp4``,
``commit_boundary``, ``commit_offsets`` and ``scale_specials``. The other
five pass, since their rows hold no negative zero in a floating-point
format. The bench stops at its eighth error, in the first rows, so two more
runs checked the new rows and each term:

* With only the new tile in each format run, the release 1.1 RTL fails
  ``e4m3``, ``e5m2`` and ``fp4`` at its first row and passes ``int8``.
* With the FP4 term alone taken out, ``fp4``, ``commit_boundary`` and
  ``commit_offsets`` fail. With the E4M3 and E5M2 term alone taken out,
  ``workload``, ``e4m3``, ``e5m2``, ``commit_offsets`` and
  ``scale_specials`` fail.

The tile testbench, compiled with Verilator outside sign-off on the release
1.1 RTL and run from the copy's root, stops at its eighth error. Its first
is ``entry 3 ... el_data is 0080008000800080, expected 0000000000000000``,
a row of negative zeros.

5. Not Run
==========

Only ``design``, ``bench``, ``coverage`` and ``mutants`` were run. The gate
simulations, equivalence, the physical checks and the power of the patched
workload belong to the tile's ECO stage and were not run here. ``lock`` has
nothing to compare in the copy. The copy was made from a working tree whose
ECO sign-off configurations were not yet committed. The clean-clone check
placed them and the two ECO files beside a clone of the last commit.
