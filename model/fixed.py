"""Q16.16 arithmetic exactly as the tile lanes and the reciprocal unit do it."""

ONE = 1 << 16
WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1
SUM_MIN = -(1 << 63)
SUM_MAX = (1 << 63) - 1


def to_signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits=32):
    return value & ((1 << bits) - 1)


def from_float(x):
    """Nearest Q16.16 word, saturated."""
    return max(WORD_MIN, min(WORD_MAX, int(round(x * ONE))))


def to_float(word):
    return to_signed(word) / ONE


def product(a, b, negate=False):
    p = to_signed(a) * to_signed(b)
    return -p if negate else p


def accumulate(total, addend):
    """64-bit sum saturated on every add; returns (sum, saturated)."""
    s = total + addend
    if s > SUM_MAX:
        return SUM_MAX, True
    if s < SUM_MIN:
        return SUM_MIN, True
    return s, False


def round_saturate(total):
    """Shift right by 16, round to nearest even, saturate; returns (word, clamped)."""
    quotient = total >> 16
    fraction = total & 0xFFFF
    if fraction > 0x8000 or (fraction == 0x8000 and quotient & 1):
        quotient += 1
    if quotient > WORD_MAX:
        return WORD_MAX, True
    if quotient < WORD_MIN:
        return WORD_MIN, True
    return quotient, False


def reciprocal(d):
    """round_to_nearest_even(2^32 / D) for D > 2; D <= 2 gives 0x7FFFFFFF and the flag."""
    d = to_signed(d)
    if d <= 2:
        return WORD_MAX, True
    quotient, remainder = divmod(1 << 33, d)
    result = quotient >> 1
    if quotient & 1 and (result & 1 or remainder):
        result += 1
    return result, False
