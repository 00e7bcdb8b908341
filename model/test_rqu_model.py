# =============================================================================
# test_rqu_model.py : hand-computed cases for the reference model
# =============================================================================

import math
import random

import pytest

import rqu_model as model
from rqu_model import FMT_E4M3, FMT_E5M2, FMT_FP4, FMT_INT8, bf16_bits, fp32_bits

SCALE_ONE = 0x3F80
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000


def block_bits(values, length=32):
    bits = [value if isinstance(value, int) else fp32_bits(value) for value in values]
    return bits + [POSITIVE_ZERO] * (length - len(bits))


def convert(values, fmt, scales=(), sig_w=None):
    scale_bits = list(scales) + [SCALE_ONE] * (32 - len(scales))
    return model.convert_block(block_bits(values), scale_bits, fmt, sig_w)


# =============================================================================
# Helpers and package constant
# =============================================================================

def test_fp32_and_bf16_patterns():
    assert fp32_bits(3.0e5) == 0x48927C00
    assert fp32_bits(448.0) == 0x43E00000
    assert fp32_bits(-0.0) == NEGATIVE_ZERO
    assert bf16_bits(1.0) == 0x3F80
    assert bf16_bits(6.0) == 0x40C0
    assert bf16_bits(1.0 + 2.0**-8) == 0x3F80
    assert bf16_bits(1.0 + 3 * 2.0**-8) == 0x3F82
    assert bf16_bits(math.inf) == 0x7F80
    assert bf16_bits(math.nan) & 0x7FFF > 0x7F80


def test_sig_w_read_from_package(tmp_path):
    package = tmp_path / "pkg.sv"
    package.write_text("package p;\n  localparam int SIG_W = 14;\nendpackage\n")
    assert model.read_sig_w(package) == 14

    package.write_text("package p;\n  localparam int SIG_W = 21;\nendpackage\n")
    with pytest.raises(ValueError):
        model.read_sig_w(package)

    package.write_text("package p;\n  localparam int PROD_W = 24;\nendpackage\n")
    with pytest.raises(ValueError):
        model.read_sig_w(package)

    assert model.SIG_W == model.read_sig_w(model.PACKAGE_PATH)


def test_bad_arguments_are_refused():
    with pytest.raises(ValueError):
        model.convert_block([0] * 31, [SCALE_ONE] * 31, FMT_E4M3)
    with pytest.raises(ValueError):
        model.convert_block([0] * 32, [SCALE_ONE] * 32, 4)
    with pytest.raises(ValueError):
        model.convert_block([0] * 32, [SCALE_ONE] * 32, FMT_E4M3, sig_w=11)
    with pytest.raises(ValueError):
        model.pack_row([16] * 64, FMT_FP4)


# =============================================================================
# Significand rounding at SIG_W
# =============================================================================

def test_significand_ties_to_even():
    assert model.round_significand(0x800080, 16) == (0x8000, 0)
    assert model.round_significand(0x800180, 16) == (0x8002, 0)
    assert model.round_significand(0x800081, 16) == (0x8001, 0)
    assert model.round_significand(0x80007F, 16) == (0x8000, 0)
    assert model.round_significand(0x800800, 12) == (0x800, 0)
    assert model.round_significand(0x801800, 12) == (0x802, 0)
    assert model.round_significand(0x800008, 20) == (0x80000, 0)
    assert model.round_significand(0x800018, 20) == (0x80002, 0)


def test_significand_rounding_carry():
    assert model.round_significand(0xFFFF80, 16) == (0x8000, 1)
    assert model.round_significand(0xFFFF7F, 16) == (0xFFFF, 0)

    # 1.99999237 rounds up to 2.0 at 16 bits and is exact at 20 bits
    tile = [0x3FFFFF80] + [POSITIVE_ZERO] * 7
    assert model.tile_xp_max(tile, [SCALE_ONE] * 8, sig_w=16) == 0x001
    assert model.tile_xp_max(tile, [SCALE_ONE] * 8, sig_w=20) == 0x000
    assert model.tile_xp_max(tile, [SCALE_ONE] * 8, sig_w=12) == 0x001

    # Largest FP32 carries to exponent 128, times 2^127 gives L = 255
    tile = [0x7F7FFFFF] + [POSITIVE_ZERO] * 7
    assert model.tile_xp_max(tile, [0x7F00] * 8, sig_w=16) == 0x0FF


def test_significand_tie_seen_in_element():
    # 256 x (1.0625 + 2^-16) is a tie at 16 bits that rounds to 1.0625, then an
    # element tie that rounds to even (0x78); 17 bits keep it above the tie (0x79)
    assert fp32_bits(256 * (1.0625 + 2.0**-16)) == 0x43880080
    codes, scale = convert([0x43880080], FMT_E4M3, sig_w=16)
    assert (codes[0], scale) == (0x78, 127)
    codes, scale = convert([0x43880080], FMT_E4M3, sig_w=17)
    assert (codes[0], scale) == (0x79, 127)

    # 1.0625 + 3 x 2^-16 is a tie on an odd significand and rounds up
    codes, scale = convert([256 * (1.0625 + 3 * 2.0**-16)], FMT_E4M3, sig_w=16)
    assert codes[0] == 0x79


# =============================================================================
# Largest codes and saturation
# =============================================================================

@pytest.mark.parametrize("fmt, largest, above, code", [
    (FMT_E4M3, 448.0,       480.0,     0x7E),
    (FMT_E5M2, 57344.0,     61440.0,   0x7B),
    (FMT_INT8, 127 / 64,    255 / 128, 0x7F),
    (FMT_FP4,  6.0,         7.0,       0x7),
])
def test_largest_code_and_saturation(fmt, largest, above, code):
    codes, scale = convert([largest, above, 1.0], fmt)
    assert scale == 127
    assert codes[0] == code
    assert codes[1] == code
    assert model.decode_element(code, fmt, scale) == largest


def test_negative_saturation():
    codes, _ = convert([-480.0], FMT_E4M3)
    assert codes[0] == 0xFE
    codes, _ = convert([-61440.0], FMT_E5M2)
    assert codes[0] == 0xFB
    codes, _ = convert([-7.0], FMT_FP4)
    assert codes[0] == 0xF


def test_e4m3_tie_below_saturation():
    # 464 = 1.8125 x 2^8 is a tie between 448 and 480, and rounds to 448 by the even rule
    codes, scale = convert([464.0], FMT_E4M3)
    assert (codes[0], scale) == (0x7E, 127)


def test_int8_never_minus_128():
    codes, scale = convert([-255 / 128, -127 / 64, -(2.0**-6)], FMT_INT8)
    assert scale == 127
    assert codes[:3] == [0x81, 0x81, 0xFF]

    codes, scale = convert([-2.0], FMT_INT8)
    assert (codes[0], scale) == (0xC0, 128)

    generator = random.Random(7)
    for _ in range(200):
        values = [generator.choice([-1, 1]) * generator.uniform(0.5, 2.0) for _ in range(32)]
        codes, _ = convert(values, FMT_INT8)
        assert 0x80 not in codes


def test_saturation_at_the_upper_clamp():
    # 2^127 x 2^127 gives L = 254, so X clamps at 127 and the element saturates
    tile_acc = [0x7F000000, 0x3F800000]
    for fmt, code in [(FMT_E4M3, 0x7E), (FMT_E5M2, 0x7B), (FMT_INT8, 0x7F), (FMT_FP4, 0x7)]:
        codes, scale = convert(tile_acc, fmt, scales=[0x7F00, SCALE_ONE])
        assert scale == 254
        assert codes[0] == code
        assert codes[1] == 0


# =============================================================================
# Subnormal element codes
# =============================================================================

def test_e4m3_subnormal_codes():
    values = [256.0, 2.0**-7, 2.0**-9, 2.0**-10, 1.5 * 2.0**-10, 1.5 * 2.0**-9,
              1.25 * 2.0**-8, 1.9375 * 2.0**-7, -(2.0**-9)]
    codes, scale = convert(values, FMT_E4M3)
    assert scale == 127
    assert codes[:9] == [0x78, 0x04, 0x01, 0x00, 0x01, 0x02, 0x02, 0x08, 0x81]


def test_e5m2_subnormal_codes():
    values = [57344.0, 2.0**-16, 2.0**-17, 1.5 * 2.0**-16, 2.0**-15, 2.0**-14]
    codes, scale = convert(values, FMT_E5M2)
    assert scale == 127
    assert codes[:6] == [0x7B, 0x01, 0x00, 0x02, 0x02, 0x04]


def test_fp4_subnormal_codes():
    values = [4.0, 0.5, 0.25, 0.75, 0.375, -0.5]
    codes, scale = convert(values, FMT_FP4)
    assert scale == 127
    assert codes[:6] == [0x6, 0x1, 0x0, 0x2, 0x1, 0x9]


# =============================================================================
# Shared exponent and its E8M0 clamp
# =============================================================================

def test_e8m0_lower_clamp():
    # 2^-126 x 2^-126 gives L = -252, far below the clamp
    tile = [0x00800000] + [POSITIVE_ZERO] * 7
    assert model.tile_xp_max(tile, [0x0080] * 8) == 0x304
    codes, scale = convert([0x00800000], FMT_E4M3, scales=[0x0080])
    assert (codes[0], scale) == (0x00, 0)

    # L = -118, -119 and -120 against E4M3: X = -126, -127 and -127 (clamped)
    assert convert([2.0**-118], FMT_E4M3) == ([0x78] + [0] * 31, 1)
    assert convert([2.0**-119], FMT_E4M3) == ([0x78] + [0] * 31, 0)
    assert convert([2.0**-120], FMT_E4M3) == ([0x70] + [0] * 31, 0)


def test_e8m0_upper_clamp():
    # 2^127 x 2^8 gives L = 135, so X = 127 exactly; 2^127 x 2^9 needs X = 128
    assert convert([0x7F000000], FMT_E4M3, scales=[0x4380]) == ([0x78] + [0] * 31, 254)
    assert convert([0x7F000000], FMT_E4M3, scales=[0x4400]) == ([0x7E] + [0] * 31, 254)


def test_xp_shared_values():
    assert model.xp_shared([0x000, 0x001, 0x3FF, 0x600], FMT_E4M3) == 120
    assert model.xp_shared([0x600] * 4, FMT_E5M2) == 0
    assert model.xp_shared([0x0FF, 0x600, 0x600, 0x600], FMT_INT8) == 254
    assert model.xp_shared([0x000, 0x800, 0x000, 0x000], FMT_FP4) == 0x1FF
    assert model.xp_shared([0x005] * 4, FMT_FP4) == 130


# =============================================================================
# NaN and infinity
# =============================================================================

@pytest.mark.parametrize("acc, scale", [
    (0x7FC00000, SCALE_ONE),
    (0x7F800000, SCALE_ONE),
    (0xFF800000, SCALE_ONE),
    (0x3F800000, 0x7FC0),
    (0x3F800000, 0x7F80),
    (POSITIVE_ZERO, 0x7F80),
    (0x7FC00000, 0x0000),
])
def test_nan_lane_makes_a_nan_block(acc, scale):
    acc_bits = block_bits([-256.0, 1.0, -3.0], 64)
    scale_bits = [SCALE_ONE] * 64
    acc_bits[13] = acc
    scale_bits[13] = scale
    acc_bits[32] = fp32_bits(-256.0)
    codes, scales = model.convert_row(acc_bits, scale_bits, FMT_E4M3)
    assert scales == [255, 127]
    assert codes[:32] == [0] * 32
    assert codes[32] == 0xF8


def test_tile_nan_flag():
    scales = [SCALE_ONE] * 8
    assert model.tile_xp_max([0x3F800000, 0x7FC00000] + [0] * 6, scales) == 0x800
    assert model.tile_xp_max([0x7FC00000] * 8, scales) == 0xA00
    assert model.tile_xp_max([0x7F800000] + [0] * 7, scales) == 0xA00


def test_nan_block_elements_are_zero():
    codes, scale = convert([-1.0, 0x7FC00000, -0.0, 3.0], FMT_FP4)
    assert (codes, scale) == ([0] * 32, 255)
    assert math.isnan(model.decode_element(0, FMT_FP4, 255))


# =============================================================================
# Zero lanes and blocks
# =============================================================================

def test_all_zero_block():
    values = [0.0, -0.0, 0x00000001, 0x807FFFFF]
    codes, scale = convert(values, FMT_E4M3)
    assert scale == 0
    assert codes[:4] == [0x00, 0x00, 0x00, 0x00]
    assert model.tile_xp_max(block_bits(values, 8), [SCALE_ONE] * 8) == 0x600


@pytest.mark.parametrize("fmt", [FMT_E4M3, FMT_E5M2, FMT_INT8, FMT_FP4])
def test_negative_zero(fmt):
    # Lanes: -0.0 x 1.0, +0.0 x -1.0, a negative value that rounds to zero,
    # 1.0 x -0.0 and a negative subnormal times a negative subnormal scale
    codes, scale = convert([1.0, NEGATIVE_ZERO, POSITIVE_ZERO, -(2.0**-40), 1.0, 0x80000001], fmt,
                           scales=[SCALE_ONE, SCALE_ONE, 0xBF80, SCALE_ONE, 0x8000, 0x8001])
    assert scale == 127 - model.FORMATS[fmt].emax
    assert codes[1:6] == [0, 0, 0, 0, 0]


@pytest.mark.parametrize("fmt, values, expected", [
    (FMT_E4M3, [256.0, -(2.0**-10), -1.5 * 2.0**-10, -(2.0**-9)],    [0x78, 0x00, 0x81, 0x81]),
    (FMT_E5M2, [57344.0, -(2.0**-17), -1.5 * 2.0**-17, -(2.0**-16)], [0x7B, 0x00, 0x81, 0x81]),
    (FMT_INT8, [1.0, -(2.0**-7), -1.5 * 2.0**-7, -(2.0**-6)],        [0x40, 0x00, 0xFF, 0xFF]),
    (FMT_FP4,  [4.0, -0.25, -0.375, -0.5],                           [0x6, 0x0, 0x9, 0x9]),
])
def test_sign_of_the_smallest_code(fmt, values, expected):
    # Half the smallest code is a tie that rounds to zero and loses its sign,
    # and a little more rounds to the smallest code and keeps it
    codes, scale = convert(values, fmt)
    assert scale == 127
    assert codes[:4] == expected


@pytest.mark.parametrize("fmt", [FMT_E4M3, FMT_E5M2, FMT_INT8, FMT_FP4])
def test_zero_elements_are_unsigned(fmt):
    # Blocks over 40 binades with zero and negative scales, so that many
    # negative lanes round to zero
    generator = random.Random(12 + fmt)
    for _ in range(50):
        values = [generator.choice([-1.0, 1.0]) * generator.uniform(1.0, 2.0) * 2.0**generator.randint(-32, 8)
                  for _ in range(30)]
        acc_bits = block_bits(values + [NEGATIVE_ZERO, 0x80000001])
        scale_bits = [generator.choice([SCALE_ONE, 0xBF80, 0x8000, 0x8001]) for _ in range(32)]
        codes, scale = model.convert_block(acc_bits, scale_bits, fmt)
        for acc, factor, code in zip(acc_bits, scale_bits, codes):
            value = model.decode_element(code, fmt, scale)
            assert value != 0 or code == 0
            assert value == 0 or (value < 0) == bool(acc >> 31 ^ factor >> 15)


def test_fp32_subnormal_flush():
    codes, scale = convert([0x00000001, 0x807FFFFF, 1.0], FMT_E5M2)
    assert scale == 112
    assert codes[:3] == [0x00, 0x00, 0x78]

    # A subnormal BF16 scale flushes the lane too
    codes, scale = convert([1.0, 2.0], FMT_E4M3, scales=[0x0001, SCALE_ONE])
    assert (codes[:2], scale) == ([0x00, 0x78], 120)


# =============================================================================
# Row packing
# =============================================================================

def test_fp4_packing_order():
    row = block_bits([6.0, -0.5, 1.0], 64)
    row[63] = fp32_bits(-4.0)
    codes, scales = model.convert_row(row, [SCALE_ONE] * 64, FMT_FP4)
    assert scales == [127, 127]
    assert codes[:3] == [0x7, 0x9, 0x2]
    assert codes[63] == 0xE

    data = model.pack_row(codes, FMT_FP4)
    assert data & 0xFFF == 0x297
    assert (data >> 252) & 0xF == 0xE
    assert data >> 256 == 0

    assert model.pack_row([channel % 16 for channel in range(64)], FMT_FP4) == int("fedcba9876543210" * 4, 16)


def test_byte_packing_order():
    assert model.pack_row(list(range(64)), FMT_E4M3) == int(bytes(range(63, -1, -1)).hex(), 16)
    data = model.pack_row([0x81] + [0] * 62 + [0x7F], FMT_INT8)
    assert data & 0xFF == 0x81
    assert data >> 504 == 0x7F
    assert model.pack_scale([0x12, 0x34]) == 0x3412


# =============================================================================
# Scale loading hazards
# =============================================================================

def test_row_0_after_scale_change():
    # Row 0 of each tile at 3.0e5 (2^18 x 1.1444), first with scale 1.0 then 2.0
    row = [0x48927C00] * 64
    codes, scales = model.convert_row(row, [0x3F80] * 64, FMT_E4M3)
    assert scales == [137, 137]
    assert set(codes) == {0x79}
    assert model.decode_element(0x79, FMT_E4M3, 137) == 294912.0

    codes, scales = model.convert_row(row, [0x4000] * 64, FMT_E4M3)
    assert scales == [138, 138]
    assert set(codes) == {0x79}
    assert model.decode_element(0x79, FMT_E4M3, 138) == 589824.0


def test_scale_six_is_exponent_and_significand():
    # 6.0 = 1.5 x 2^2. Channel 1 at 256.0 holds the block scale at 127, so the
    # element of channel 0 moves from 2.0 (0x40) to 12.0 (0x54). Reading the
    # old exponent with the new significand would give 3.0 (0x44).
    assert bf16_bits(6.0) == 0x40C0
    codes, scale = convert([2.0, 256.0], FMT_E4M3, scales=[SCALE_ONE, SCALE_ONE])
    assert (codes[:2], scale) == ([0x40, 0x78], 127)
    codes, scale = convert([2.0, 256.0], FMT_E4M3, scales=[0x40C0, SCALE_ONE])
    assert (codes[:2], scale) == ([0x54, 0x78], 127)
    assert model.decode_element(0x54, FMT_E4M3, 127) == 12.0

    # Whole block scaled: the scale byte takes the exponent and the code the significand
    codes, scale = convert([2.0] * 32, FMT_E4M3)
    assert (set(codes), scale) == ({0x78}, 120)
    codes, scale = convert([2.0] * 32, FMT_E4M3, scales=[0x40C0] * 32)
    assert (set(codes), scale) == ({0x7C}, 122)
    assert model.decode_element(0x7C, FMT_E4M3, 122) == 6 * model.decode_element(0x78, FMT_E4M3, 120)


# =============================================================================
# Tile interface
# =============================================================================

def test_tile_exponent_is_twos_complement():
    scales = [SCALE_ONE] * 8
    assert model.tile_xp_max([fp32_bits(0.5)] + [0] * 7, scales) == 0x3FF
    assert model.tile_xp_max([fp32_bits(-3.0), fp32_bits(0.75)] + [0] * 6, scales) == 0x001
    assert model.tile_xp_max([0] * 8, scales) == 0x600


def test_tile_elements_match_block():
    acc = block_bits([1.5, -0.1, 3.0e3, 2.0**-3, -7.25, 0.0, 100.0, -100.0], 8)
    scales = [SCALE_ONE, 0x3F00, 0x4040, SCALE_ONE, 0xC000, SCALE_ONE, 0x3E80, SCALE_ONE]
    xp_max = model.tile_xp_max(acc, scales)
    assert xp_max == 0x00D
    shared = model.xp_shared([xp_max, 0x600, 0x600, 0x600], FMT_E4M3)
    assert shared == 132
    codes = model.tile_elements(acc, scales, shared, FMT_E4M3)
    block_codes, block_scale = model.convert_block(acc + [0] * 24, scales + [SCALE_ONE] * 24, FMT_E4M3)
    assert block_scale == 132
    assert codes == block_codes[:8]
    assert codes[2] == 0x79
