# ------------------------------------------------------------------------------
# arith.py : rounding, saturation and word packing
# ------------------------------------------------------------------------------


def rnd(value, shift):
    """value / 2**shift rounded to nearest, ties to even, for any sign."""
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat_s(value, bits):
    """Clamp to the signed range of a bits-wide word."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat_u(value, bits):
    """Clamp to the unsigned range of a bits-wide word."""
    return max(0, min((1 << bits) - 1, value))


def satsym_s(value, bits):
    """Clamp to the symmetric signed range, returning (value, saturated)."""
    high = (1 << (bits - 1)) - 1
    clamped = max(-high, min(high, value))
    return clamped, clamped != value


def signed(word, bits):
    """Read the low bits of word as a two's complement number."""
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def pack_iq(value, bits):
    """Pack a complex (I, Q) pair as {Q, I}, each bits wide."""
    mask = (1 << bits) - 1
    return (value[0] & mask) | ((value[1] & mask) << bits)


def unpack_iq(word, bits):
    """Split a {Q, I} word into a signed (I, Q) pair."""
    return signed(word, bits), signed(word >> bits, bits)
