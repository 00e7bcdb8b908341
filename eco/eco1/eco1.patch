--- a/rtl/rqu_lane_encode.sv
+++ b/rtl/rqu_lane_encode.sv
@@ -42,12 +42,13 @@
   assign saturate = overflow | (code_sum > {1'b0, max_code});
   assign code     = saturate ? max_code : code_sum[6:0];
 
-  // Encoding
+  // Encoding. A zero code is written with sign 0, because the consumer finds
+  // zero elements by comparing each element with 0.
   always_comb begin
     case (format)
       FMT_INT8: element = sign ? 8'd0 - {1'b0, code} : {1'b0, code};
-      FMT_FP4:  element = {4'd0, sign, code[2:0]};
-      default:  element = {sign, code};
+      FMT_FP4:  element = {4'd0, sign & (code[2:0] != 3'd0), code[2:0]};
+      default:  element = {sign & (code != 7'd0), code};
     endcase
   end
 
--- a/model/rqu_model.py
+++ b/model/rqu_model.py
@@ -247,6 +247,10 @@
             magnitude = ((binade - spec.emin) << spec.fraction) + rounded
         magnitude = min(magnitude, spec.max_code)
 
+    # A zero code carries no sign in any format
+    if magnitude == 0:
+        return 0
+
     if fmt == FMT_INT8:
         return (-magnitude) & 0xFF if item.sign else magnitude
     return (item.sign << (spec.width - 1)) | magnitude
--- a/model/test_rqu_model.py
+++ b/model/test_rqu_model.py
@@ -273,28 +273,55 @@
     values = [0.0, -0.0, 0x00000001, 0x807FFFFF]
     codes, scale = convert(values, FMT_E4M3)
     assert scale == 0
-    assert codes[:4] == [0x00, 0x80, 0x00, 0x80]
+    assert codes[:4] == [0x00, 0x00, 0x00, 0x00]
     assert model.tile_xp_max(block_bits(values, 8), [SCALE_ONE] * 8) == 0x600
 
 
-@pytest.mark.parametrize("fmt, code", [
-    (FMT_E4M3, 0x80),
-    (FMT_E5M2, 0x80),
-    (FMT_INT8, 0x00),
-    (FMT_FP4,  0x8),
-])
-def test_negative_zero(fmt, code):
-    # Lanes: -0.0 x 1.0, +0.0 x -1.0, and a negative value that rounds to zero
-    codes, scale = convert([1.0, NEGATIVE_ZERO, POSITIVE_ZERO, -(2.0**-40)], fmt,
-                           scales=[SCALE_ONE, SCALE_ONE, 0xBF80, SCALE_ONE])
+@pytest.mark.parametrize("fmt", [FMT_E4M3, FMT_E5M2, FMT_INT8, FMT_FP4])
+def test_negative_zero(fmt):
+    # Lanes: -0.0 x 1.0, +0.0 x -1.0, a negative value that rounds to zero,
+    # 1.0 x -0.0 and a negative subnormal times a negative subnormal scale
+    codes, scale = convert([1.0, NEGATIVE_ZERO, POSITIVE_ZERO, -(2.0**-40), 1.0, 0x80000001], fmt,
+                           scales=[SCALE_ONE, SCALE_ONE, 0xBF80, SCALE_ONE, 0x8000, 0x8001])
     assert scale == 127 - model.FORMATS[fmt].emax
-    assert codes[1:4] == [code, code, code]
+    assert codes[1:6] == [0, 0, 0, 0, 0]
+
+
+@pytest.mark.parametrize("fmt, values, expected", [
+    (FMT_E4M3, [256.0, -(2.0**-10), -1.5 * 2.0**-10, -(2.0**-9)],    [0x78, 0x00, 0x81, 0x81]),
+    (FMT_E5M2, [57344.0, -(2.0**-17), -1.5 * 2.0**-17, -(2.0**-16)], [0x7B, 0x00, 0x81, 0x81]),
+    (FMT_INT8, [1.0, -(2.0**-7), -1.5 * 2.0**-7, -(2.0**-6)],        [0x40, 0x00, 0xFF, 0xFF]),
+    (FMT_FP4,  [4.0, -0.25, -0.375, -0.5],                           [0x6, 0x0, 0x9, 0x9]),
+])
+def test_sign_of_the_smallest_code(fmt, values, expected):
+    # Half the smallest code is a tie that rounds to zero and loses its sign,
+    # and a little more rounds to the smallest code and keeps it
+    codes, scale = convert(values, fmt)
+    assert scale == 127
+    assert codes[:4] == expected
+
+
+@pytest.mark.parametrize("fmt", [FMT_E4M3, FMT_E5M2, FMT_INT8, FMT_FP4])
+def test_zero_elements_are_unsigned(fmt):
+    # Blocks over 40 binades with zero and negative scales, so that many
+    # negative lanes round to zero
+    generator = random.Random(12 + fmt)
+    for _ in range(50):
+        values = [generator.choice([-1.0, 1.0]) * generator.uniform(1.0, 2.0) * 2.0**generator.randint(-32, 8)
+                  for _ in range(30)]
+        acc_bits = block_bits(values + [NEGATIVE_ZERO, 0x80000001])
+        scale_bits = [generator.choice([SCALE_ONE, 0xBF80, 0x8000, 0x8001]) for _ in range(32)]
+        codes, scale = model.convert_block(acc_bits, scale_bits, fmt)
+        for acc, factor, code in zip(acc_bits, scale_bits, codes):
+            value = model.decode_element(code, fmt, scale)
+            assert value != 0 or code == 0
+            assert value == 0 or (value < 0) == bool(acc >> 31 ^ factor >> 15)
 
 
 def test_fp32_subnormal_flush():
     codes, scale = convert([0x00000001, 0x807FFFFF, 1.0], FMT_E5M2)
     assert scale == 112
-    assert codes[:3] == [0x00, 0x80, 0x78]
+    assert codes[:3] == [0x00, 0x00, 0x78]
 
     # A subnormal BF16 scale flushes the lane too
     codes, scale = convert([1.0, 2.0], FMT_E4M3, scales=[0x0001, SCALE_ONE])
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -368,6 +368,90 @@
     return config, rows
 
 
+# Lanes of a signed zero row, by what each one holds
+ZERO_KINDS = ["negative_zero", "positive_zero", "subnormal"]
+SIGNED_ZERO_KINDS = ZERO_KINDS + ["underflow", "underflow", "tie", "above_tie", "above_tie", "normal"]
+
+
+def smallest_code_exponent(fmt):
+    # Exponent of the smallest nonzero code, relative to the shared exponent
+    spec = model.FORMATS[fmt]
+    return (0 if spec.emin is None else spec.emin) - spec.fraction
+
+
+def signed_zero_scales(rnd, count):
+    # Normal scales of either sign have a significand of 1.0, so that ties are
+    # exact. About one in five is a zero or subnormal scale, mostly negative.
+    specials = [0x8000, 0x8000, 0x0000, 0x8001, 0x807F, 0x0040]
+    return [rnd.choice(specials) if rnd.random() < 0.2 else bf16(rnd.getrandbits(1), rnd.randint(124, 130), 0)
+            for _ in range(count)]
+
+
+def signed_zero_lane(rnd, kind, scale, shared, fmt):
+    # A product is negative three times in four. Underflow lies below half the
+    # smallest code, a tie exactly on it, and above_tie just over it.
+    exponent = scale_exponent(scale)
+    sign = int(rnd.random() < 0.75) ^ (scale >> 15)
+    if kind == "negative_zero":
+        return NEG_ZERO
+    if kind == "positive_zero":
+        return POS_ZERO
+    if kind == "subnormal":
+        return rnd.choice([0x80000001, 0x807FFFFF, 0x80400000, 0x00000100])
+    if exponent is None:
+        return random_normal(rnd, 100, 150)
+
+    lowest = smallest_code_exponent(fmt)
+    fraction = rnd.getrandbits(23)
+    if kind == "underflow":
+        element = lowest - 2 - rnd.randint(0, 24)
+    elif kind == "tie":
+        element, fraction = lowest - 1, 0
+    elif kind == "above_tie":
+        element = lowest - 1
+        fraction = rnd.choice([1, rnd.randrange(1, SIGNIFICAND_LOW)]) << (24 - model.SIG_W)
+    else:
+        element = rnd.randint(lowest, model.FORMATS[fmt].emax - 1)
+    field = shared + element - exponent + 127
+    if not 1 <= field <= 254:
+        return NEG_ZERO
+    return fp32(sign, field, fraction)
+
+
+def signed_zero_block(rnd, scales, fmt, top):
+    # Lane top holds the block maximum at emax, so the shared exponent is
+    # known. Without it the block is all zero.
+    spec = model.FORMATS[fmt]
+    shared = rnd.randint(-20, 20)
+    block = []
+    for lane, scale in enumerate(scales):
+        if lane == top:
+            block.append(fp32(rnd.getrandbits(1), shared + spec.emax - scale_exponent(scale) + 127, 0))
+        else:
+            kinds = SIGNED_ZERO_KINDS if top is not None else ZERO_KINDS
+            block.append(signed_zero_lane(rnd, rnd.choice(kinds), scale, shared, fmt))
+    return block
+
+
+def signed_zero_top(scales, row):
+    # A normal-scale lane that moves with the row, or None for an all-zero
+    # block in one row of eight
+    normal = [lane for lane, scale in enumerate(scales) if scale_exponent(scale) is not None]
+    if row % 8 == 7 or not normal:
+        return None
+    return normal[row % len(normal)]
+
+
+def signed_zero_tile(rnd, fmt):
+    config = Config(signed_zero_scales(rnd, CHANNELS), fmt)
+    rows = []
+    for row in range(TILE_ROWS):
+        low, high = config.scales[:BLOCK], config.scales[BLOCK:]
+        rows.append(signed_zero_block(rnd, low, fmt, signed_zero_top(low, row))
+                    + signed_zero_block(rnd, high, fmt, signed_zero_top(high, row + 4)))
+    return config, rows
+
+
 def directed_rows(rnd, scales, fmt):
     recipes = [
         lambda part: zero_block(rnd),
@@ -714,11 +798,18 @@
         test.program(index)
         test.tile(index, rows)
 
-    # Last, a tile that takes no random draw, with one sticky bit per lane
+    # Then a tile that takes no random draw, with one sticky bit per lane
     config, rows = lone_sticky_tile(fmt)
     index = test.config(config)
     test.program(index)
     test.tile(index, rows)
+
+    # Last, a tile of negative zero accumulators and scales, and of negative
+    # products that round to zero
+    config, rows = signed_zero_tile(rnd, fmt)
+    index = test.config(config)
+    test.program(index)
+    test.tile(index, rows)
     return test
 
 
@@ -993,6 +1084,14 @@
         run.config(scales, fmt, fmt % 2 == 1)
         for rotation in range(len(LEADING)):
             run.row(lone_sticky_block(scales, fmt, rotation, rotation % LANES))
+
+    # Signed zeros in each format, with the block maximum alone or in another tile
+    for fmt in (model.FMT_E4M3, model.FMT_E5M2, model.FMT_INT8, model.FMT_FP4):
+        scales = signed_zero_scales(rnd, LANES)
+        run.config(scales, fmt, fmt % 2 == 0)
+        for index in range(8):
+            row = signed_zero_block(rnd, scales, fmt, signed_zero_top(scales, index))
+            run.row(row, ("alone", "above")[index % 2])
     return run
 
 
