# ------------------------------------------------------------------------------
# reference.py : slicer decision and centroid store reference
# ------------------------------------------------------------------------------

ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]

# ------------------------------------------------------------------------------
# Slicer function
# ------------------------------------------------------------------------------


def power(y_real, y_imag):
    return y_real * y_real + y_imag * y_imag


def ring_of(pw, thresholds):
    return sum(1 for threshold in thresholds if pw >= threshold)


def angle(y_real, y_imag):
    if y_real < 0:
        x, y, z = -y_real, -y_imag, 32768
    else:
        x, y, z = y_real, y_imag, 0
    x <<= 2
    y <<= 2
    for i, step in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z % 65536


def point(a, count, offset, base):
    delta = (a - offset * 256) % 65536
    sector = (delta * count + 32768) >> 16
    if sector == count:
        sector = 0
    return (base + sector) % 64


def index(y_real, y_imag, thresholds, ring_table, ring=None):
    if ring is None:
        ring = ring_of(power(y_real, y_imag), thresholds)
    count, offset, base = ring_table[ring]
    return point(angle(y_real, y_imag), count, offset, base)


# ------------------------------------------------------------------------------
# Word packing
# ------------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(y_real, y_imag):
    return ((y_imag & 0xFFF) << 12) | (y_real & 0xFFF)


def pack_ring(count, offset, base):
    return (base << 15) | (offset << 7) | count
