# ------------------------------------------------------------------------------
# test_excitation.py : adaptation on one ring and through a fade
# ------------------------------------------------------------------------------

import math
import random

from model.apsk import APSK32, Apsk, Channel
from model.veq_model import REG_CTRL, REG_DELTA, REG_MU, UPDATE_PERIOD, VeqModel

from .support import UNIT, program_context, tdata

MU_095 = 0x435E50D
MU_099 = 0x40A57EB
DELTA = 0x1000000
QPSK = Apsk((4,), (1.0,), (32,), outer=253 * math.sqrt(2) / 512)


def adapting_model(constellation, mu):
    model = VeqModel()
    program_context(model, 0, constellation, UNIT)
    model.ahb_write(REG_MU, mu)
    model.ahb_write(REG_DELTA, DELTA)
    model.ahb_write(REG_CTRL, 1)
    return model


def run(model, constellation, segments, seed, level=1.0):
    """Drives (updates, faded) segments; returns the squared error and decision of each signal beat."""
    rng = random.Random(seed)
    channel = Channel(seed, taps={0: 1.0, 1: 0.05}, cubic=-0.05, noise=0.01)
    sent = {}
    results = []
    beat = 0
    for updates, faded in segments:
        beats = updates * UPDATE_PERIOD
        points = [rng.randrange(len(constellation)) for _ in range(2 * beats)]
        received = channel.transmit([level * constellation.points[p] for p in points])
        for n in range(beats):
            if faded:
                pair = [(rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(2)]
            else:
                pair = received[2 * n:2 * n + 2]
                sent[beat] = points[2 * n:2 * n + 2]
            for out in model.beat(tdata(*pair), 8 if beat % UPDATE_PERIOD == 0 else 0):
                for y, index, point in zip(out.y, out.index, sent.pop(out.beat, ())):
                    d = constellation.centroid(point)
                    results.append((out.beat // UPDATE_PERIOD,
                                    (y[0] - d[0]) ** 2 + (y[1] - d[1]) ** 2, index == point))
            beat += 1
    return results


def mse(results, first, last):
    errors = [error for update, error, _ in results if first <= update < last]
    return sum(errors) / len(errors)


# ------------------------------------------------------------------------------
# One ring
# ------------------------------------------------------------------------------


def test_one_ring_keeps_the_kernel():
    # The cubic terms are multiples of the linear ones, so most directions of
    # P see no excitation. At 0.95 the unbounded recursion wound up after
    # about 60 updates.
    model = adapting_model(QPSK, MU_095)
    results = run(model, QPSK, [(150, False)], seed=31, level=0.9)
    for first in range(20, 150, 10):
        assert mse(results, first, first + 10) < 150
    assert all(right for update, _, right in results if update >= 100)
    assert model.gamma_clamps == 0 and not model.ssat


# ------------------------------------------------------------------------------
# Fade
# ------------------------------------------------------------------------------


def test_adaptation_returns_after_a_fade():
    # Symbols of -1 to 1 LSB give no cubic power. A fade of 280 updates at
    # 0.99 destroyed the kernel before the bound.
    model = adapting_model(APSK32, MU_099)
    results = run(model, APSK32, [(100, False), (280, True), (60, False)], seed=32)
    assert mse(results, 80, 100) < 100
    assert mse(results, 420, 440) < 100
    assert all(right for update, _, right in results if update >= 420)
    assert model.gamma_clamps == 0 and not model.ssat
