# ------------------------------------------------------------------------------
# test_arith.py : rounding, saturation and packing
# ------------------------------------------------------------------------------

import random
from fractions import Fraction

from model.arith import pack_iq, rnd, sat_s, sat_u, satsym_s, signed, unpack_iq


def test_round_half_to_even_both_signs():
    cases = [
        (3, 1, 2), (5, 1, 2), (1, 1, 0), (7, 1, 4),
        (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
        (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
        (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
        (0, 4, 0), (8, 4, 0), (24, 4, 2), (-8, 4, 0), (-24, 4, -2),
        (123, 0, 123), (-123, 0, -123),
    ]
    for value, shift, expected in cases:
        assert rnd(value, shift) == expected, (value, shift)


def test_round_matches_exact_rational():
    rng = random.Random(1)
    for _ in range(20000):
        shift = rng.randint(1, 40)
        value = rng.randint(-(1 << 60), 1 << 60)
        if rng.random() < 0.3:
            value = (rng.randint(-(1 << 20), 1 << 20) << shift) + (1 << (shift - 1))
        assert rnd(value, shift) == round(Fraction(value, 1 << shift))


def test_saturation_points():
    assert sat_s(2047, 12) == 2047
    assert sat_s(2048, 12) == 2047
    assert sat_s(-2048, 12) == -2048
    assert sat_s(-2049, 12) == -2048
    assert sat_u(4095, 12) == 4095
    assert sat_u(4096, 12) == 4095
    assert sat_u(-1, 12) == 0
    assert sat_s(1 << 40, 28) == (1 << 27) - 1
    assert sat_s(-(1 << 40), 28) == -(1 << 27)


def test_symmetric_saturation_flags_clamping():
    top = (1 << 27) - 1
    assert satsym_s(top, 28) == (top, False)
    assert satsym_s(-top, 28) == (-top, False)
    assert satsym_s(-(1 << 27), 28) == (-top, True)
    assert satsym_s(top + 1, 28) == (top, True)


def test_packing_puts_i_in_the_low_bits():
    assert pack_iq((-1, 1), 12) == 0x001FFF
    assert unpack_iq(0x001FFF, 12) == (-1, 1)
    assert signed(0x2000, 14) == -8192
    for value in [(-512, 511), (0, -1), (17, -300)]:
        assert unpack_iq(pack_iq(value, 10), 10) == value
