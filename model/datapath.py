# ------------------------------------------------------------------------------
# datapath.py : basis terms, tap array and slicer
# ------------------------------------------------------------------------------

from .arith import rnd, sat_s, sat_u

TERMS = 8
MAIN_TERM = 2
CORDIC_STEPS = 12
CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# ------------------------------------------------------------------------------
# Basis unit
# ------------------------------------------------------------------------------


def basis(x):
    """Linear and cubic terms (s12 frac 9) of one input symbol (s10 frac 8)."""
    power = x[0] * x[0] + x[1] * x[1]
    power_rounded = sat_u(rnd(power, 7), 12)
    linear = (x[0] << 1, x[1] << 1)
    cubic = (sat_s(rnd(x[0] * power_rounded, 8), 12),
             sat_s(rnd(x[1] * power_rounded, 8), 12))
    return linear, cubic


def regressor(window):
    """Eight terms of symbol n from the symbols [x[n+2], x[n+1], x[n], x[n-1], x[n-2]]."""
    terms = [basis(x) for x in window]
    linear = [term[0] for term in terms]
    cubic = [term[1] for term in terms[1:4]]
    return linear + cubic


# ------------------------------------------------------------------------------
# Tap array
# ------------------------------------------------------------------------------


def coefficient(word):
    """Tap coefficient (s12 frac 10) from a 14-bit kernel word."""
    return sat_s(word[0], 12), sat_s(word[1], 12)


def tap_array(coefficients, phi):
    """Equalized symbol (s12 frac 9) from eight coefficients and eight terms."""
    acc_i = 0
    acc_q = 0
    for w, p in zip(coefficients, phi):
        acc_i += w[0] * p[0] - w[1] * p[1]
        acc_q += w[0] * p[1] + w[1] * p[0]
    return sat_s(rnd(acc_i, 10), 12), sat_s(rnd(acc_q, 10), 12)


# ------------------------------------------------------------------------------
# Slicer
# ------------------------------------------------------------------------------


def cordic_angle(y_i, y_q):
    """Angle of (y_i, y_q) in turns, 65536 = 2 pi, by 12 vectoring steps."""
    if y_i < 0:
        x, y, z = -y_i, -y_q, 32768
    else:
        x, y, z = y_i, y_q, 0
    x <<= 2
    y <<= 2
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_TABLE[step]
    return z % 65536


def slicer_ring(y, thresholds):
    """Ring 0..3 from the power of y against the three thresholds."""
    power = y[0] * y[0] + y[1] * y[1]
    return sum(1 for level in thresholds if power >= level)


def slicer_sector(angle, count, offset):
    """Sector of an angle on a ring of count points rotated by offset * 2 pi / 256."""
    delta = (angle - offset * 256) % 65536
    sector = (delta * count + 32768) >> 16
    return 0 if sector == count else sector


def slicer_index(y, thresholds, rings):
    """Point index of y, with rings given as four (count, offset, base) entries."""
    count, offset, base = rings[slicer_ring(y, thresholds)]
    sector = slicer_sector(cordic_angle(y[0], y[1]), count, offset)
    return (base + sector) % 64
