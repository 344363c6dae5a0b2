# ------------------------------------------------------------------------------
# test_excitation.py : adaptation on one ring and through a fade
# ------------------------------------------------------------------------------

import cmath
import math
import random

import pytest

from model.apsk import APSK32, Apsk, Channel, quantize
from model.arith import pack_iq
from model.veq_model import REG_COMMAND, REG_CTRL, REG_DELTA, REG_MU, UPDATE_PERIOD, VeqModel, kernel_address

from .support import UNIT, program_context, tdata

MU_095 = 0x435E50D
MU_099 = 0x40A57EB
DELTA = 0x1000000
QPSK = Apsk((4,), (1.0,), (32,), outer=253 * math.sqrt(2) / 512)
APSK32_FULL_SCALE = Apsk((4, 12, 16), (0.25, 0.55, 0.9), (32, 11, 8), outer=0.9)


def adapting_model(constellation, mu):
    model = VeqModel()
    program_context(model, 0, constellation, UNIT)
    model.ahb_write(REG_MU, mu)
    model.ahb_write(REG_DELTA, DELTA)
    model.ahb_write(REG_CTRL, 1)
    return model


def run(model, constellation, segments, seed, level=1.0, channel=None, actions=None):
    """Drives (updates, fade) segments; returns the squared error and decision of each signal beat.

    fade is False for the signal, True for symbols of -1 to 1 LSB, ("scaled", a)
    for the signal through the channel with its amplitude scaled by a and the
    noise unchanged, or ("noise", sigma) for noise alone. actions maps an
    update number to a function of the model, called before that update's
    frame-start beat.
    """
    actions = actions or {}
    rng = random.Random(seed)
    if channel is None:
        channel = Channel(seed, taps={0: 1.0, 1: 0.05}, cubic=-0.05, noise=0.01)
    sent = {}
    results = []
    beat = 0
    for updates, faded in segments:
        beats = updates * UPDATE_PERIOD
        points = [rng.randrange(len(constellation)) for _ in range(2 * beats)]
        symbols = [level * constellation.points[p] for p in points]
        if isinstance(faded, tuple) and faded[0] == "scaled":
            received = channel.transmit(symbols, scale=faded[1])
        else:
            received = channel.transmit(symbols)
        for n in range(beats):
            if beat % UPDATE_PERIOD == 0 and beat // UPDATE_PERIOD in actions:
                actions[beat // UPDATE_PERIOD](model)
            if isinstance(faded, tuple) and faded[0] == "noise":
                pair = [quantize(complex(rng.gauss(0, faded[1]), rng.gauss(0, faded[1]))) for _ in range(2)]
            elif isinstance(faded, tuple):
                pair = received[2 * n:2 * n + 2]
            elif faded:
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


def right_fraction(results, first, last):
    decisions = [right for update, _, right in results if first <= update < last]
    return sum(decisions) / len(decisions)


# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------


class CompressingChannel:
    """Gain compression, AM/PM, ISI of the symbol before and white noise."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def drift(self):
        return 1.0

    def transmit(self, symbols, scale=1.0):
        received = []
        previous = 0
        for s in symbols:
            power = abs(s) ** 2
            value = 0.95 * (1 - 0.12 * power) * cmath.exp(0.15j * power) * s + 0.08 * previous
            value = scale * self.drift() * value + complex(self.random.gauss(0, 0.01), self.random.gauss(0, 0.01))
            received.append(quantize(value))
            previous = s
        return received


class DriftingCompressingChannel(CompressingChannel):
    """Gain and phase of the received signal that ramp update by update, noise unchanged."""

    def __init__(self, seed, start, updates, gain, phase):
        super().__init__(seed)
        self.start = start
        self.updates = updates
        self.gain = gain
        self.phase = phase
        self.sent = 0

    def drift(self):
        update = self.sent // (2 * UPDATE_PERIOD)
        self.sent += 1
        ramp = min(max(update - self.start, 0), self.updates) / self.updates
        return (1 + (self.gain - 1) * ramp) * cmath.exp(1j * self.phase * ramp)


class DriftingChannel(Channel):
    """Gain and phase that ramp symbol by symbol, ahead of the one-ring channel."""

    def __init__(self, seed, updates, gain, phase):
        super().__init__(seed, taps={0: 1.0, 1: 0.05}, cubic=-0.05, noise=0.01)
        symbols = 2 * UPDATE_PERIOD * updates
        self.gain_step = (gain - 1) / symbols
        self.phase_step = phase / symbols
        self.sent = 0

    def transmit(self, symbols):
        drifted = []
        for s in symbols:
            gain = 1 + self.gain_step * self.sent
            drifted.append(gain * cmath.exp(1j * self.phase_step * self.sent) * s)
            self.sent += 1
        return super().transmit(drifted)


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


def drifting_run(model):
    channel = DriftingChannel(33, 400, gain=0.8, phase=1.0)
    return run(model, QPSK, [(400, False)], seed=33, level=0.9, channel=channel)


# Listed miss. The unexcited diagonal entries stay at about 2^26, so the
# renormalization stays held, c sits at the top of u28 and the engine adapts
# as with lambda = 1. It follows the gain but lags the phase, up to an error
# of about 19,500 with every decision still right.
@pytest.mark.xfail(strict=True, reason="one ring at 0.95 lags a phase drift while the renormalization is held")
def test_one_ring_follows_a_slow_drift():
    # Over 400 updates the phase turns by 1 rad and the gain falls to 0.8 of
    # its start, so a kernel held fixed decides nearly every symbol wrong by
    # the end.
    held = adapting_model(QPSK, MU_095)
    held.ahb_write(REG_CTRL, 0)
    held_results = drifting_run(held)
    adapting = adapting_model(QPSK, MU_095)
    results = drifting_run(adapting)

    # Kernel held
    assert right_fraction(held_results, 360, 400) < 0.5
    assert mse(held_results, 380, 400) > 20000

    # Kernel adapting
    # An exact RLS at 0.95 lags the drift and stays below about 560 on this
    # stream. The bound allows about twice that.
    for first in range(20, 400, 20):
        assert mse(results, first, first + 20) < 1000
    assert all(right for update, _, right in results if update >= 20)
    assert adapting.gamma_clamps == 0 and not adapting.ssat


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


def test_adaptation_returns_after_a_fade_of_1000_updates():
    # Without the hold of quiet updates, P grew through the whole fade and the
    # kernel came back wrong, with most decisions after it wrong.
    model = adapting_model(APSK32, MU_099)
    results = run(model, APSK32, [(100, False), (1000, True), (60, False)], seed=32)
    assert mse(results, 80, 100) < 100
    assert mse(results, 1100, 1110) < 100
    assert mse(results, 1140, 1160) < 100
    assert all(right for update, _, right in results if update >= 1140)
    assert model.gamma_clamps == 0 and not model.ssat


@pytest.mark.parametrize("fade", [350, 354, 358])
def test_adaptation_returns_after_a_long_fade_on_32apsk(fade):
    # Without the hold of quiet updates, a fade of 340 updates or more wound
    # up P and the kernel settled on a wrong solution, with no clamp and no
    # saturation to show it.
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(60, False), (fade, True), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=41, channel=CompressingChannel(41))
    end = 60 + fade

    # Adapted before the fade
    assert mse(results, 50, 60) < 500

    # Error and decisions after the fade
    for first in range(end, end + 60, 10):
        assert mse(results, first, first + 10) < 1000
    for first in range(end + 60, end + 300, 10):
        assert mse(results, first, first + 10) < 300
    assert all(right for update, _, right in results if update >= end + 200)
    assert model.gamma_clamps == 0 and not model.ssat


# Fades whose symbols stay above the quiet bound: the signal scaled by 0.06 to
# 0.18 (15 to 24 dB down), of which 5% to 17% of the symbols are quiet, and
# noise alone of 10 to 17 LSB. Without the faded hold the slicer decided the
# weak symbols as inner-ring points, w moved towards them in every update,
# and the kernel came back wrong for good: an error of 6,300 to 35,000 in
# every 10 updates after the fade, with 22% to 58% of the last decisions
# right and no clamp or saturation to show it.
LONG_FADES = [(("scaled", level), fade) for level in (0.06, 0.1, 0.15, 0.18) for fade in (320, 400)]
LONG_FADES += [(("noise", sigma), fade) for sigma in (0.04, 0.05, 0.065) for fade in (320, 400)]


@pytest.mark.parametrize("faded, fade", LONG_FADES, ids=lambda v: "-".join(map(str, v)) if isinstance(v, tuple) else str(v))
def test_adaptation_returns_after_a_weak_fade_on_32apsk(faded, fade):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(60, False), (fade, faded), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=43, channel=CompressingChannel(43))
    end = 60 + fade

    # Adapted before the fade
    assert mse(results, 50, 60) < 500

    # Error and decisions after the fade
    for first in range(end, end + 60, 10):
        assert mse(results, first, first + 10) < 1000
    for first in range(end + 60, end + 300, 10):
        assert mse(results, first, first + 10) < 300
    assert all(right for update, _, right in results if update >= end + 200)
    assert model.gamma_clamps == 0 and not model.ssat


@pytest.mark.parametrize("scale", [0.1, 0.15])
def test_adaptation_returns_after_a_scaled_fade_of_350_updates(scale):
    # The fade of 350 updates above with the signal scaled by 0.1 or 0.15
    # instead of symbols of -1 to 1 LSB. Without the faded hold the error was
    # 22,000 to 31,000 (0.1) or 13,000 to 26,000 (0.15) in every 10 updates
    # after the fade, with 25% or 28% of the last decisions right.
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(60, False), (350, ("scaled", scale)), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=41, channel=CompressingChannel(41))
    for first in range(410, 710, 20):
        assert mse(results, first, first + 20) < 1000
    assert mse(results, 690, 710) < 300
    assert all(right for update, _, right in results if update >= 690)
    assert model.gamma_clamps == 0 and not model.ssat


# ------------------------------------------------------------------------------
# Slow fade and noise in place of the signal
# ------------------------------------------------------------------------------


def slow_fade(depth, fall, bottom):
    """Segments of a fall to depth in steps of 10 updates, the bottom, and the same rise."""
    steps = fall // 10
    levels = [depth ** ((k + 0.5) / steps) for k in range(steps)]
    return ([(10, ("scaled", a)) for a in levels] + [(bottom, ("scaled", depth))]
            + [(10, ("scaled", a)) for a in reversed(levels)])


def check_return(model, results, end, window_bound, last_bound):
    # Adapted before the case
    assert mse(results, 50, 60) < 500

    # Error and decisions at the end
    for first in range(end - 100, end, 20):
        assert mse(results, first, first + 20) < window_bound
    assert mse(results, end - 20, end) < last_bound
    assert all(right for update, _, right in results if update >= end - 100)
    assert model.gamma_clamps == 0 and not model.ssat


# A fall to 0.13 to 0.23 (18 to 13 dB down) over 1000 or 2000 updates in
# steps of 10 updates, held at the bottom and rising back the same way. The
# error average reaches its bound early in the fall and holds the kernel until
# the signal is back where the kernel fits it.
SLOW_FADES = [(0.13, 1000, 350, 41), (0.18, 1000, 350, 43), (0.23, 1000, 350, 45),
              (0.18, 1000, 300, 44), (0.23, 2000, 350, 41)]


@pytest.mark.parametrize("depth, fall, bottom, seed", SLOW_FADES)
def test_adaptation_returns_after_a_slow_fade_on_32apsk(depth, fall, bottom, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(60, False)] + slow_fade(depth, fall, bottom) + [(300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed))
    check_return(model, results, 60 + 2 * fall + bottom + 300, 500, 300)


# Noise alone in place of the signal, of 0.3 to 0.5 per component (about the
# signal's level) and of 1.0 (about twice it, held as swelled).
# Listed misses: seed 46 acquires more slowly since the bound before the lock
# holds its kernel in some early updates (locked in update 57, not 31), and
# its error in updates 50 to 60 is about 1,070 against the 500 asked here.
SLOW_46 = pytest.mark.xfail(strict=True, reason="seed 46 has not acquired by update 50")
NOISE_CASES = [pytest.param(0.3, 700, 46, marks=SLOW_46), (0.4, 800, 42), pytest.param(0.5, 600, 46, marks=SLOW_46),
               (1.0, 320, 44), (1.0, 400, 43), (1.0, 600, 44), (1.0, 800, 43)]


@pytest.mark.parametrize("sigma, length, seed", NOISE_CASES)
def test_adaptation_returns_after_noise_in_place_of_the_signal(sigma, length, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(60, False), (length, ("noise", sigma)), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed))
    check_return(model, results, 60 + length + 300, 1000, 500)


# ------------------------------------------------------------------------------
# Drift
# ------------------------------------------------------------------------------

# Listed miss. On this stream the lag behind the drift brings 5 E to 1.4 times
# the untrusted bound near its end, and most updates are held until about 200
# updates after the drift stops: an error of about 3,200 in the last 20
# updates with 94% of the last 100 decisions right.
DRIFT_SEEDS = [41, 43, pytest.param(46, marks=SLOW_46), pytest.param(44, marks=pytest.mark.xfail(
    strict=True, reason="the lag behind the drift reaches the untrusted bound and the updates are held"))]


@pytest.mark.parametrize("seed", DRIFT_SEEDS)
def test_adaptation_follows_a_gain_and_phase_drift_on_32apsk(seed):
    # The gain falls to 0.8 and the phase turns by 0.5 rad from update 60 to
    # 460. That turn is more than the half sector of the outer ring, so a kernel
    # that stopped adapting would decide the outer ring wrong by the end.
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    channel = DriftingCompressingChannel(seed, 60, 400, gain=0.8, phase=0.5)
    results = run(model, APSK32_FULL_SCALE, [(660, False)], seed=seed, channel=channel)
    assert mse(results, 50, 60) < 500

    # Lagging the drift by about 100 updates, the kernel sees an error of up to about 3,000
    for first in range(80, 660, 20):
        assert mse(results, first, first + 20) < 5000
    assert mse(results, 640, 660) < 500
    assert all(right for update, _, right in results if update >= 560)
    assert model.gamma_clamps == 0 and not model.ssat


# ------------------------------------------------------------------------------
# Noise and fades before the lock
# ------------------------------------------------------------------------------
# A context that has not locked (after a core reset, a re-initialization or a
# kernel write, or on a stream that acquires slowly) holds its kernel while
# the error average is at least 2/9 of the short level; S and c adapt in such
# updates. Noise in place of the signal there, on the 32APSK compressing
# channel at lambda = 0.99, must leave a kernel that decides the returning
# signal right.


def reinitialize(model):
    model.ahb_write(REG_COMMAND, 0x100)


def write_kernel(words):
    def action(model):
        for term, word in enumerate(words):
            model.ahb_write(kernel_address(0, term), word)
    return action


def check_kept(model, results, end, last_bound=500):
    for first in range(end - 100, end, 20):
        assert mse(results, first, first + 20) < 1000
    assert mse(results, end - 20, end) < last_bound
    assert all(right for update, _, right in results if update >= end - 100)
    assert model.gamma_clamps == 0 and not model.ssat


# (a) Noise that starts 15 updates after the core reset, whose first update
# re-initializes the context
# Listed miss: on seed 45 at 0.5 the error of the last 20 updates is 502.
EARLY_NOISE = [(0.3, 700, 41), (0.4, 730, 42), (0.3, 717, 43), (0.4, 800, 44),
               pytest.param(0.5, 600, 45, marks=pytest.mark.xfail(strict=True, reason="error of 502 at the end")),
               (0.4, 650, 46)]


@pytest.mark.parametrize("sigma, length, seed", EARLY_NOISE)
def test_noise_after_the_core_reset_keeps_the_kernel(sigma, length, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(15, False), (length, ("noise", sigma)), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed))
    check_kept(model, results, 15 + length + 300)


# (b) A re-initialization 3 to 20 updates into the noise, after 60 updates of
# signal in which the context has locked
# Listed miss: on seed 45 at 0.5 the kernel is lost (error of 15,876 in a
# window of the last 100 updates).
REINIT_NOISE = [(0.3, 700, 3, 41), (0.4, 754, 5, 42), (0.4, 700, 20, 43), (0.3, 720, 12, 44),
                pytest.param(0.5, 650, 8, 45, marks=pytest.mark.xfail(strict=True, reason="kernel lost")),
                (0.4, 800, 5, 46)]


@pytest.mark.parametrize("sigma, length, place, seed", REINIT_NOISE)
def test_noise_with_a_reinitialization_keeps_the_kernel(sigma, length, place, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(60, False), (length, ("noise", sigma)), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed),
                  actions={60 + place: reinitialize})
    check_kept(model, results, 60 + length + 300)


# (c) The eight kernel words written 5 to 12 updates into the noise: the
# values first programmed, or those read back after 55 updates
UNIT_WORDS = [pack_iq(word, 14) for word in UNIT]
# Listed miss: on seed 44 the kernel is lost (error of 8,345 in a window of
# the last 100 updates).
WRITE_NOISE = [(0.3, 711, 5, 41), (0.4, 700, 12, 42), (0.32, 711, 5, 43),
               pytest.param(0.4, 750, 8, 44, marks=pytest.mark.xfail(strict=True, reason="kernel lost")),
               (0.3, 700, 5, 45)]


@pytest.mark.parametrize("sigma, length, place, seed", WRITE_NOISE)
def test_noise_with_a_write_of_the_first_kernel_keeps_the_kernel(sigma, length, place, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(60, False), (length, ("noise", sigma)), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed),
                  actions={60 + place: write_kernel(UNIT_WORDS)})
    check_kept(model, results, 60 + length + 300)


@pytest.mark.parametrize("sigma, seed", [(0.3, 41), (0.4, 42), (0.3, 43), (0.4, 44), (0.4, 45), (0.3, 46)])
def test_noise_with_a_write_of_the_read_kernel_keeps_the_kernel(sigma, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    words = []

    def read(m):
        words.extend(m.ahb_read(kernel_address(0, term))[0] for term in range(8))

    segments = [(60, False), (700, ("noise", sigma)), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed),
                  actions={55: read, 65: lambda m: write_kernel(words)(m)})
    check_kept(model, results, 60 + 700 + 300)


# (d) Streams on which the context has not locked after 60 updates (seeds 60
# and 65 of this channel), followed by noise or by a fall to 0.18 over 900
# updates, 300 there and the same rise
# Listed miss: the fall on seed 65 loses the kernel (error of 18,474 in a
# window of the last 100 updates).
@pytest.mark.parametrize("case, seed", [("noise", 60), ("noise", 65), ("fall", 60), pytest.param(
    "fall", 65, marks=pytest.mark.xfail(strict=True, reason="kernel lost in the slow fall"))])
def test_a_slow_acquisition_keeps_the_kernel(case, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    middle = [(717, ("noise", 0.36))] if case == "noise" else slow_fade(0.18, 900, 300)
    segments = [(60, False)] + middle + [(400, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed))
    check_kept(model, results, sum(updates for updates, _ in segments))


# (e) Loud noise, of 0.6 and 0.8 a component, 15 updates after the core reset.
# Listed misses, all five: at 0.8 the kernel adapts on the first noise updates,
# whose error is below the bound, until it fits the noise and the context
# locks on it (updates 78 and 170 on seeds 43 and 44); on seed 41 at 0.8 and
# at 0.6 every decision is right again but the error of the last 20 updates
# stays at 750 to 1,050.
LOUD_MISS = pytest.mark.xfail(strict=True, reason="the context adapts on loud noise before the lock")
LOUD_NOISE = [pytest.param(0.6, 42, marks=LOUD_MISS), pytest.param(0.6, 44, marks=LOUD_MISS),
              pytest.param(0.8, 43, marks=LOUD_MISS), pytest.param(0.8, 44, marks=LOUD_MISS),
              pytest.param(0.8, 41, marks=LOUD_MISS)]


@pytest.mark.parametrize("sigma, seed", LOUD_NOISE)
def test_loud_noise_after_the_core_reset_keeps_the_kernel(sigma, seed):
    model = adapting_model(APSK32_FULL_SCALE, MU_099)
    segments = [(15, False), (700, ("noise", sigma)), (300, False)]
    results = run(model, APSK32_FULL_SCALE, segments, seed=seed, channel=CompressingChannel(seed))
    check_kept(model, results, 15 + 700 + 300)
