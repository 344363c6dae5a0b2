# ------------------------------------------------------------------------------
# test_datapath.py : basis terms, tap array and slicer
# ------------------------------------------------------------------------------

import math
import random

import pytest

from model.apsk import APSK16, APSK32, APSK64
from model.datapath import (basis, coefficient, cordic_angle, regressor, slicer_index,
                            slicer_ring, slicer_sector, tap_array)

UNIT = [(0, 0), (0, 0), (1024, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]

# ------------------------------------------------------------------------------
# Basis unit
# ------------------------------------------------------------------------------


def test_basis_exact_terms():
    linear, cubic = basis((100, -50))
    assert linear == (200, -100)
    # p = 12500 (frac 16), pr = rnd(12500 / 128) = 98 (97.66)
    assert cubic == (round(100 * 98 / 256), round(-50 * 98 / 256))


def test_basis_saturation_points():
    # |x|^2 = 524288 at the negative corner rounds to 4096 and saturates to 4095
    linear, cubic = basis((-512, -512))
    assert linear == (-1024, -1024)
    assert cubic == (-2048, -2048)
    linear, cubic = basis((511, 511))
    assert cubic == (2047, 2047)
    # 1.0 cubed, and the first saturating cubic term on the I axis (x = 407)
    assert basis((256, 0))[1] == (512, 0)
    assert basis((407, 0))[1] == (2047, 0)
    assert basis((406, 0))[1] == (2043, 0)


def test_regressor_order():
    window = [(1, 0), (2, 0), (3, 0), (4, 0), (5, 0)]
    phi = regressor(window)
    assert [p[0] for p in phi[:5]] == [2, 4, 6, 8, 10]
    assert [p for p in phi[5:]] == [basis(x)[1] for x in window[1:4]]


# ------------------------------------------------------------------------------
# Tap array
# ------------------------------------------------------------------------------


def test_unit_kernel_is_identity():
    rng = random.Random(2)
    coefficients = [coefficient(w) for w in UNIT]
    for _ in range(2000):
        window = [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(5)]
        x = window[2]
        assert tap_array(coefficients, regressor(window)) == (2 * x[0], 2 * x[1])


def test_tap_array_complex_product_and_rounding():
    coefficients = [(0, 0)] * 8
    coefficients[1] = (0, 1024)
    phi = [(0, 0)] * 8
    phi[1] = (300, -200)
    assert tap_array(coefficients, phi) == (200, 300)
    coefficients[1] = (1, 0)
    phi[1] = (512 + 1024, 0)
    assert tap_array(coefficients, phi) == (2, 0)


def test_tap_coefficient_and_output_saturation():
    assert coefficient((3000, -5000)) == (2047, -2048)
    coefficients = [(2047, 0)] * 8
    phi = [(2047, 2047)] * 8
    assert tap_array(coefficients, phi) == (2047, 2047)
    assert tap_array([(-2048, 0)] * 8, phi) == (-2048, -2048)


# ------------------------------------------------------------------------------
# Slicer
# ------------------------------------------------------------------------------


def angle_error(y_i, y_q):
    reference = math.atan2(y_q, y_i) / (2 * math.pi) * 65536
    return (cordic_angle(y_i, y_q) - reference + 32768) % 65536 - 32768


def test_cordic_against_atan2():
    # The shifted terms are truncated, so the error grows as 1/radius
    for radius in (32, 64, 128, 256, 512, 1024, 2047):
        bound = 11 + 6000 / radius
        for step in range(2048):
            theta = 2 * math.pi * step / 2048
            y_i = max(-2048, min(2047, round(radius * math.cos(theta))))
            y_q = max(-2048, min(2047, round(radius * math.sin(theta))))
            assert abs(angle_error(y_i, y_q)) <= bound, (y_i, y_q)


def test_cordic_quadrant_boundaries():
    assert cordic_angle(1000, 0) in range(65530, 65536) or cordic_angle(1000, 0) < 6
    assert abs(cordic_angle(0, 1000) - 16384) <= 8
    assert abs(cordic_angle(-1000, 0) - 32768) <= 8
    assert abs(cordic_angle(0, -1000) - 49152) <= 8
    assert abs(cordic_angle(-1000, -1) - 32768) <= 8
    assert abs(cordic_angle(-2048, -2048) - 40960) <= 8


def test_sector_wraps_to_zero():
    assert slicer_sector(65535, 12, 0) == 0
    assert slicer_sector(65536 - 2730, 12, 0) == 0
    assert slicer_sector(65536 - 2731, 12, 0) == 11
    assert slicer_sector(1000, 0, 0) == 0
    assert slicer_sector(32 * 256, 4, 32) == 0
    assert slicer_sector(32 * 256 + 16384, 4, 32) == 1


def test_ring_thresholds_inclusive():
    assert slicer_ring((9, 4), (100, 200, 300)) == 0
    assert slicer_ring((10, 0), (100, 200, 300)) == 1
    assert slicer_ring((10, 0), (100, 100, 300)) == 2
    assert slicer_ring((0, 20), (100, 200, 400)) == 3
    assert slicer_ring((0, 0), (0, 0, 0)) == 3


@pytest.mark.parametrize("constellation", [APSK16, APSK32, APSK64], ids=["16apsk", "32apsk", "64apsk"])
def test_slicer_decides_every_point(constellation):
    thresholds = constellation.thresholds()
    rings = constellation.ring_table()
    for point in range(len(constellation)):
        assert slicer_index(constellation.centroid(point), thresholds, rings) == point


@pytest.mark.parametrize("constellation", [APSK16, APSK32, APSK64], ids=["16apsk", "32apsk", "64apsk"])
def test_slicer_with_small_offsets(constellation):
    # Offsets of a quarter of the smallest half distance never change the decision
    thresholds = constellation.thresholds()
    rings = constellation.ring_table()
    points = [constellation.centroid(p) for p in range(len(constellation))]
    half = min(math.dist(a, b) for a in points for b in points if a != b) / 2
    rng = random.Random(3)
    for point, (y_i, y_q) in enumerate(points):
        for _ in range(20):
            theta = rng.uniform(0, 2 * math.pi)
            shift = rng.uniform(0, half / 4)
            y = (round(y_i + shift * math.cos(theta)), round(y_q + shift * math.sin(theta)))
            assert slicer_index(y, thresholds, rings) == point
