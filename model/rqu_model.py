# =============================================================================
# rqu_model.py : bit-exact reference model of the RQU conversion
# =============================================================================

import math
import operator
import re
import struct
from pathlib import Path
from typing import NamedTuple, Optional

# =============================================================================
# Package constants
# =============================================================================

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "rqu_pkg.sv"

SIG_W_MIN = 12
SIG_W_MAX = 20


def read_sig_w(path):
    text = Path(path).read_text()
    matches = re.findall(r"^\s*localparam\s+int\s+SIG_W\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(matches) != 1:
        raise ValueError(f"{path}: expected one 'localparam int SIG_W = N;', found {len(matches)}")
    value = int(matches[0])
    if not SIG_W_MIN <= value <= SIG_W_MAX:
        raise ValueError(f"{path}: SIG_W = {value} is outside {SIG_W_MIN} to {SIG_W_MAX}")
    return value


SIG_W = read_sig_w(PACKAGE_PATH)

LANES = 8
TILES_PER_BLOCK = 4
BLOCK_CHANNELS = LANES * TILES_PER_BLOCK
ROW_CHANNELS = 2 * BLOCK_CHANNELS

NO_EXPONENT = -512

# =============================================================================
# Element formats
# =============================================================================

FMT_E4M3 = 0
FMT_E5M2 = 1
FMT_INT8 = 2
FMT_FP4 = 3


class Format(NamedTuple):
    name: str
    emax: int
    emin: Optional[int]
    fraction: int
    max_code: int
    width: int


FORMATS = {
    FMT_E4M3: Format("E4M3", 8,   -6, 3, 0x7E, 8),
    FMT_E5M2: Format("E5M2", 15, -14, 2, 0x7B, 8),
    FMT_INT8: Format("INT8", 0,  None, 6, 127, 8),
    FMT_FP4:  Format("FP4",  2,    0, 1, 0x7, 4),
}


def _format(fmt):
    if fmt not in FORMATS:
        raise ValueError(f"format {fmt!r} is not one of 0 to 3")
    return FORMATS[fmt]


def _sig_w(sig_w):
    if sig_w is None:
        return SIG_W
    if not isinstance(sig_w, int) or not SIG_W_MIN <= sig_w <= SIG_W_MAX:
        raise ValueError(f"sig_w {sig_w!r} is outside {SIG_W_MIN} to {SIG_W_MAX}")
    return sig_w


def _bits(values, count, width, what):
    values = list(values)
    if len(values) != count:
        raise ValueError(f"{what}: expected {count} values, got {len(values)}")
    result = []
    for value in values:
        try:
            value = operator.index(value)
        except TypeError:
            raise ValueError(f"{what}: {value!r} is not an integer") from None
        if not 0 <= value < (1 << width):
            raise ValueError(f"{what}: {value!r} is not a {width}-bit pattern")
        result.append(value)
    return result


# =============================================================================
# Rounding
# =============================================================================

def rne_shift(value, shift):
    """Return value / 2^shift rounded to nearest, ties to even (value >= 0)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_significand(significand, sig_w=None):
    """Round the 24-bit significand 1.F to sig_w bits. Returns (significand, exponent step)."""
    sig_w = _sig_w(sig_w)
    rounded = rne_shift(significand, 24 - sig_w)
    if rounded >> sig_w:
        return 1 << (sig_w - 1), 1
    return rounded, 0


# =============================================================================
# Lane decode and product
# =============================================================================

ZERO = "zero"
NORMAL = "normal"
NAN = "nan"


class Lane(NamedTuple):
    kind: str
    sign: int
    exponent: int = NO_EXPONENT
    significand: int = 0
    fraction_bits: int = 0


# Infinity counts as NaN, and a subnormal counts as zero
def _classify(exponent_field):
    if exponent_field == 0xFF:
        return NAN
    if exponent_field == 0:
        return ZERO
    return NORMAL


def lane(acc, scale, sig_w=None):
    """Decode one accumulator and its scale into a lane (L and M = significand / 2^fraction_bits)."""
    sig_w = _sig_w(sig_w)
    acc, scale = operator.index(acc), operator.index(scale)
    if not 0 <= acc < (1 << 32) or not 0 <= scale < (1 << 16):
        raise ValueError(f"lane operands {acc!r}, {scale!r} are not FP32 and BF16 patterns")

    acc_sign = acc >> 31
    acc_exponent = (acc >> 23) & 0xFF
    acc_fraction = acc & 0x7FFFFF
    acc_kind = _classify(acc_exponent)

    scale_sign = scale >> 15
    scale_exponent = (scale >> 7) & 0xFF
    scale_fraction = scale & 0x7F
    scale_kind = _classify(scale_exponent)

    sign = acc_sign ^ scale_sign
    if NAN in (acc_kind, scale_kind):
        return Lane(NAN, sign)
    if ZERO in (acc_kind, scale_kind):
        return Lane(ZERO, sign)

    acc_significand, step = round_significand((1 << 23) | acc_fraction, sig_w)
    ea = acc_exponent - 127 + step
    es = scale_exponent - 127

    # Product has sig_w + 6 fraction bits, so P >= 2 sets bit sig_w + 7
    product = acc_significand * ((1 << 7) | scale_fraction)
    carry = product >> (sig_w + 7)
    return Lane(NORMAL, sign, ea + es + carry, product, sig_w + 6 + carry)


# =============================================================================
# Tile maximum and shared exponent
# =============================================================================

def _encode_xp_max(exponent, zero, nan):
    return (exponent & 0x3FF) | (zero << 10) | (nan << 11)


def _decode_exponent(xp_max_value):
    field = xp_max_value & 0x3FF
    return field - 0x400 if field & 0x200 else field


def tile_xp_max(acc_bits, scale_bits, sig_w=None):
    acc_bits = _bits(acc_bits, LANES, 32, "tile accumulators")
    scale_bits = _bits(scale_bits, LANES, 16, "tile scales")
    lanes = [lane(acc, scale, sig_w) for acc, scale in zip(acc_bits, scale_bits)]
    return _xp_max_of(lanes)


def _xp_max_of(lanes):
    normal = [item.exponent for item in lanes if item.kind == NORMAL]
    nan = any(item.kind == NAN for item in lanes)
    exponent = max(normal) if normal else NO_EXPONENT
    zero = not normal and not nan
    return _encode_xp_max(exponent, int(zero), int(nan))


def xp_shared(xp_max_values, fmt):
    spec = _format(fmt)
    xp_max_values = _bits(xp_max_values, TILES_PER_BLOCK, 12, "xp_max values")
    if any(value >> 11 for value in xp_max_values):
        return 0x1FF
    block_max = max(_decode_exponent(value) for value in xp_max_values)
    shared = min(max(block_max - spec.emax, -127), 127)
    return shared + 127


# =============================================================================
# Element conversion
# =============================================================================

def encode_element(item, xp_shared_value, fmt):
    spec = _format(fmt)
    xp_shared_value = operator.index(xp_shared_value)
    if not 0 <= xp_shared_value < 0x200:
        raise ValueError(f"xp_shared {xp_shared_value!r} is not a 9-bit value")
    if xp_shared_value >> 8:
        return 0
    if xp_shared_value == 0xFF:
        raise ValueError("xp_shared 0xFF without the NaN bit is outside the E8M0 clamp")
    if item.kind == NAN:
        raise ValueError("NaN lane in a block whose xp_shared is not NaN")

    magnitude = 0
    if item.kind == NORMAL:
        element_exponent = item.exponent - (xp_shared_value - 127)
        if spec.emin is None:
            quantum = -spec.fraction
            magnitude = rne_shift(item.significand, item.fraction_bits - (element_exponent - quantum))
        else:
            binade = max(element_exponent, spec.emin)
            quantum = binade - spec.fraction
            rounded = rne_shift(item.significand, item.fraction_bits - (element_exponent - quantum))
            magnitude = ((binade - spec.emin) << spec.fraction) + rounded
        magnitude = min(magnitude, spec.max_code)

    # A zero code carries no sign in any format
    if magnitude == 0:
        return 0

    if fmt == FMT_INT8:
        return (-magnitude) & 0xFF if item.sign else magnitude
    return (item.sign << (spec.width - 1)) | magnitude


def tile_elements(acc_bits, scale_bits, xp_shared_value, fmt, sig_w=None):
    acc_bits = _bits(acc_bits, LANES, 32, "tile accumulators")
    scale_bits = _bits(scale_bits, LANES, 16, "tile scales")
    lanes = [lane(acc, scale, sig_w) for acc, scale in zip(acc_bits, scale_bits)]
    return [encode_element(item, xp_shared_value, fmt) for item in lanes]


def convert_block(acc_bits, scale_bits, fmt, sig_w=None):
    _format(fmt)
    acc_bits = _bits(acc_bits, BLOCK_CHANNELS, 32, "block accumulators")
    scale_bits = _bits(scale_bits, BLOCK_CHANNELS, 16, "block scales")

    tiles = [slice(LANES * index, LANES * (index + 1)) for index in range(TILES_PER_BLOCK)]
    maxima = [tile_xp_max(acc_bits[part], scale_bits[part], sig_w) for part in tiles]
    shared = xp_shared(maxima, fmt)

    codes = []
    for part in tiles:
        codes += tile_elements(acc_bits[part], scale_bits[part], shared, fmt, sig_w)
    return codes, shared & 0xFF


def convert_row(acc_bits, scale_bits, fmt, sig_w=None):
    acc_bits = _bits(acc_bits, ROW_CHANNELS, 32, "row accumulators")
    scale_bits = _bits(scale_bits, ROW_CHANNELS, 16, "row scales")
    low_codes, low_scale = convert_block(acc_bits[:BLOCK_CHANNELS], scale_bits[:BLOCK_CHANNELS], fmt, sig_w)
    high_codes, high_scale = convert_block(acc_bits[BLOCK_CHANNELS:], scale_bits[BLOCK_CHANNELS:], fmt, sig_w)
    return low_codes + high_codes, [low_scale, high_scale]


# =============================================================================
# Write port packing
# =============================================================================

def pack_row(codes, fmt):
    width = _format(fmt).width
    codes = _bits(codes, ROW_CHANNELS, width, "row codes")
    data = 0
    for channel, code in enumerate(codes):
        data |= code << (width * channel)
    return data


def pack_scale(scales):
    scales = _bits(scales, 2, 8, "block scales")
    return scales[0] | (scales[1] << 8)


# =============================================================================
# Float conversion helpers
# =============================================================================

def fp32_bits(x):
    """FP32 pattern of x, rounded to nearest even. Raises OverflowError beyond the FP32 range."""
    return struct.unpack(">I", struct.pack(">f", x))[0]


def bf16_bits(x):
    """BF16 pattern of x, rounded to FP32 and then to BF16, both to nearest even."""
    bits = fp32_bits(x)
    if (bits & 0x7FFFFFFF) > 0x7F800000:
        return (bits >> 16) | 0x0040
    return (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16


def decode_element(code, fmt, scale_byte):
    spec = _format(fmt)
    if not 0 <= code < (1 << spec.width):
        raise ValueError(f"code {code!r} is not a {spec.width}-bit {spec.name} code")
    if not 0 <= scale_byte <= 0xFF:
        raise ValueError(f"scale {scale_byte!r} is not an E8M0 byte")
    if scale_byte == 0xFF:
        return math.nan

    if fmt == FMT_INT8:
        value = (code - 256 if code & 0x80 else code) / 64
        return math.ldexp(value, scale_byte - 127)

    sign = -1.0 if code >> (spec.width - 1) else 1.0
    magnitude = code & ((1 << (spec.width - 1)) - 1)
    if fmt == FMT_E4M3 and magnitude == 0x7F:
        return math.nan
    if fmt == FMT_E5M2 and magnitude >= 0x7C:
        return sign * math.inf if magnitude == 0x7C else math.nan

    exponent_field = magnitude >> spec.fraction
    mantissa = magnitude & ((1 << spec.fraction) - 1)
    if exponent_field == 0:
        value = math.ldexp(mantissa, spec.emin - spec.fraction)
    else:
        value = math.ldexp((1 << spec.fraction) + mantissa, exponent_field - 1 + spec.emin - spec.fraction)
    return math.copysign(math.ldexp(value, scale_byte - 127), sign)
