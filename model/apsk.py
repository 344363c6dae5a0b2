# ------------------------------------------------------------------------------
# apsk.py : APSK constellations and a test channel
# ------------------------------------------------------------------------------

import cmath
import math
import random

from .arith import sat_s

OUTER_RADIUS = 200 / 256
UNUSED_THRESHOLD = 0xFFFFFF

# ------------------------------------------------------------------------------
# Constellations
# ------------------------------------------------------------------------------


class Apsk:
    """APSK constellation whose points sit exactly where the slicer expects them."""

    def __init__(self, counts, ratios, offsets, outer=OUTER_RADIUS):
        self.counts = list(counts)
        self.offsets = list(offsets)
        self.radii = [outer * ratio / ratios[-1] for ratio in ratios]
        self.bases = [sum(self.counts[:ring]) for ring in range(len(self.counts))]
        self.points = []
        self.rings = []
        for ring, (count, radius, offset) in enumerate(zip(self.counts, self.radii, self.offsets)):
            for sector in range(count):
                angle = 2 * math.pi * (offset / 256 + sector / count)
                self.points.append(cmath.rect(radius, angle))
                self.rings.append(ring)

    def __len__(self):
        return len(self.points)

    def ring_table(self):
        """Four (count, offset, base) entries; unused rings have no points."""
        table = list(zip(self.counts, self.offsets, self.bases))
        return table + [(0, 0, 0)] * (4 - len(table))

    def thresholds(self):
        """Power thresholds (y frac 9 squared) half way between adjacent rings."""
        levels = []
        for inner, outer in zip(self.radii, self.radii[1:]):
            levels.append(round(((inner + outer) / 2 * 512) ** 2))
        return levels + [UNUSED_THRESHOLD] * (3 - len(levels))

    def centroid(self, point):
        """Ideal point in y units, s12 frac 9."""
        value = self.points[point]
        return round(value.real * 512), round(value.imag * 512)


APSK16 = Apsk((4, 12), (1.0, 2.85), (32, 11))
APSK32 = Apsk((4, 12, 16), (1.0, 2.84, 5.27), (32, 11, 8))
APSK64 = Apsk((4, 12, 20, 28), (1.0, 2.4, 4.3, 7.0), (32, 11, 6, 5))

# ------------------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------------------

MILD_TAPS = {-1: 0.03 - 0.02j, 0: 1.0, 1: 0.07 + 0.04j, 2: -0.03 + 0.02j}
MILD_CUBIC = -0.06


def quantize(value, frac=8, bits=10):
    """Complex float to a saturated (I, Q) integer pair."""
    scale = 1 << frac
    return (sat_s(round(value.real * scale), bits), sat_s(round(value.imag * scale), bits))


class Channel:
    """Linear ISI, a cubic term on the current symbol and white noise."""

    def __init__(self, seed, taps=None, cubic=MILD_CUBIC, noise=0.004):
        self.random = random.Random(seed)
        self.taps = dict(MILD_TAPS if taps is None else taps)
        self.cubic = cubic
        self.noise = noise

    def transmit(self, symbols):
        """Received samples (s10 frac 8) for a list of complex transmitted symbols."""
        received = []
        for n, s in enumerate(symbols):
            value = self.cubic * s * abs(s) ** 2
            for shift, tap in self.taps.items():
                if 0 <= n - shift < len(symbols):
                    value += tap * symbols[n - shift]
            value += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
            received.append(quantize(value))
        return received
