# ------------------------------------------------------------------------------
# test_rls.py : RLS update, convergence and matrix layout
# ------------------------------------------------------------------------------

import random

import pytest

from model.apsk import APSK16, APSK32, APSK64, Channel
from model.datapath import coefficient, regressor, slicer_index, tap_array
from model.rls import (LEVEL_START, clear_error, error_level, error_word, holds, kernel_holds, level_step, locked,
                       symbol_level, trust_step)
from model.rls import (ONE_SCALE, initial_matrix, matrix_address, matrix_bank, published_word,
                       restored, low_bits, rls_kernel_step, rls_matrix_step, rls_update, spare_byte)

MU = 0x40A57EB          # 1/0.99
DELTA = 0x0400000       # 0.25
CENTRE = [(0, 0), (0, 0), (1 << 24, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
ZERO = [(0, 0)] * 8
# The weakest main term that is not quiet, alone in phi
FAINT = [(0, 0), (0, 0), (16, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]

# ------------------------------------------------------------------------------
# Single updates
# ------------------------------------------------------------------------------


def test_one_term_moves_towards_the_reference():
    # phi = j and d = j: with u = conj(phi) the tap moves towards +1, never -1
    phi = [(0, 0)] * 8
    phi[2] = (0, 512)
    S, c, w, flags = rls_update(initial_matrix(1 << 24), ONE_SCALE, ZERO, phi, (0, 512), MU)
    assert w[2][0] > (1 << 23)
    assert abs(w[2][1]) < (1 << 10)
    assert all(v == (0, 0) for k, v in enumerate(w) if k != 2)
    assert flags == (False, False)


def test_matrix_stays_hermitian():
    rng = random.Random(4)
    S = initial_matrix(DELTA)
    c = ONE_SCALE
    for _ in range(30):
        phi = [(rng.randrange(-1024, 1024), rng.randrange(-1024, 1024)) for _ in range(8)]
        S, c, _, _ = rls_update(S, c, ZERO, phi, (0, 0), MU)
        for i in range(8):
            assert S[i][i][1] == 0
            for j in range(8):
                assert S[j][i] == (S[i][j][0], -S[i][j][1])


def test_renormalization_doubles_s_and_halves_c():
    step = rls_matrix_step(initial_matrix(DELTA), 0x7F00000, FAINT, MU)
    assert step.c_new >= 1 << 27
    assert step.matrix[3][3] == (2 * DELTA, 0)
    assert step.scale == (step.c_new + 1) >> 1 or step.scale == step.c_new >> 1
    assert step.g == (step.c_new << 20) // step.gamma


def test_gamma_clamp_on_negative_t():
    phi = [(300, 100)] * 8
    step = rls_matrix_step(initial_matrix(-DELTA), ONE_SCALE, phi, MU)
    assert step.t < 0
    assert step.gamma == 1 << 20
    assert step.flags.gamma_clamp
    assert step.g == step.c_new


def test_renormalization_holds_while_a_diagonal_entry_reaches_two_to_the_26():
    limit = 1 << 26
    cases = [(limit - 1, False, True), (limit, False, False), (-limit - 1, False, True),
             ((1 << 27) - 1, False, False), (limit, True, True)]
    for diagonal, reinitialized, doubled in cases:
        S = initial_matrix(DELTA)
        S[5][5] = (diagonal, 0)
        step = rls_matrix_step(S, 0x7F00000, FAINT, MU, reinitialized)
        assert step.c_new >= 1 << 27
        if doubled:
            assert step.matrix[3][3] == (2 * DELTA, 0)
            assert step.scale == (step.c_new + 1) >> 1 or step.scale == step.c_new >> 1
        else:
            assert step.matrix[3][3] == (DELTA, 0)
            assert step.scale == step.c_new
            assert not step.flags.ssat

    # c then stops at the top of u28, so P no longer grows
    top = (1 << 28) - 1
    step = rls_matrix_step(initial_matrix(limit), top, FAINT, MU)
    assert step.scale == top
    assert step.matrix[3][3] == (limit, 0)


def test_matrix_saturation_sets_flag():
    top = (1 << 27) - 1
    S = initial_matrix(DELTA)
    S[0][1] = (top, 0)
    S[1][0] = (top, 0)
    step = rls_matrix_step(S, 0x7F00000, FAINT, MU)
    assert step.flags.ssat
    assert step.matrix[0][1] == (top, 0)
    assert step.matrix[0][0] == (2 * DELTA, 0)
    step = rls_matrix_step(S, ONE_SCALE, FAINT, MU)
    assert not step.flags.ssat


def test_quiet_symbol_holds_s_c_and_w():
    # Main terms on either side of 2^8, with S wide enough to renormalize
    rng = random.Random(7)
    S = initial_matrix(DELTA)
    S[0][4] = (123456, -654321)
    S[4][0] = (123456, 654321)
    w = [(rng.randrange(-1 << 24, 1 << 24), rng.randrange(-1 << 24, 1 << 24)) for _ in range(8)]
    for main, quiet in [((15, 5), True), ((11, -11), True), ((0, 0), True), ((-15, 0), True),
                        ((16, 0), False), ((0, -16), False), ((12, 11), False), ((-12, -11), False)]:
        phi = [(300, -200), (-5, 7), main, (1000, 1000), (0, 0), (-2048, 2047), (0, 0), (2047, 0)]
        for reinitialized in (False, True):
            c = ONE_SCALE if reinitialized else 0x7F00000
            step = rls_matrix_step(S, c, phi, MU, reinitialized)
            _, new_w = rls_kernel_step(w, phi, (512, -512), step.k)
            assert step.quiet == quiet
            assert step.c_new >= 1 << 27 or reinitialized
            if quiet:
                assert step.g == 0
                assert step.k == [(0, 0)] * 8
                assert step.matrix == S
                assert step.scale == c
                assert new_w == w
            else:
                assert step.matrix != S
                assert step.scale != c
                assert new_w != w


def test_faded_update_holds_s_c_and_w():
    rng = random.Random(8)
    S = initial_matrix(DELTA)
    S[1][6] = (-98765, 4321)
    S[6][1] = (-98765, -4321)
    w = [(rng.randrange(-1 << 24, 1 << 24), rng.randrange(-1 << 24, 1 << 24)) for _ in range(8)]
    phi = [(300, -200), (-5, 7), (200, -90), (1000, 1000), (0, 0), (-2048, 2047), (0, 0), (2047, 0)]
    for faded in (False, True):
        step = rls_matrix_step(S, 0x7F00000, phi, MU, hold=faded)
        _, new_w = rls_kernel_step(w, phi, (512, -512), step.k)
        assert not step.quiet and step.held == faded
        if faded:
            assert step.g == 0 and step.k == [(0, 0)] * 8
            assert step.matrix == S and step.scale == 0x7F00000 and new_w == w
        else:
            assert step.matrix != S and step.scale != 0x7F00000 and new_w != w


def main_term(level):
    """phi whose main term has the symbol level given, on the I axis."""
    return [(0, 0), (0, 0), (2 * level, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]


def test_symbol_level():
    for main, level in [((200, 0), 100), ((0, -200), 100), ((200, 200), 150), ((-201, 101), 125),
                        ((1, 1), 0), ((-1024, -1024), 768), ((-2048, 2047), 1023), ((-2048, 0), 1023),
                        ((-1364, 0), 682), ((15, 0), 7)]:
        phi = [(0, 0), (0, 0), main, (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
        assert symbol_level(phi) == level


def test_level_averages():
    # From a re-initialization, F and L start at the first level
    level = level_step(LEVEL_START, main_term(100))
    assert level == LEVEL_START._replace(fast=100, slow=3200)

    # F averages over 8 updates and L over 256, never below 32 F
    for _ in range(1000):
        level = level_step(level, main_term(100))
    assert level.fast >> 3 == 100 and level.slow >> 8 == 100
    assert not level.faded

    # A step down to 0.4 of the level is faded once 64 F < L
    fade = level
    steps = 0
    while not fade.faded and steps < 100:
        previous = fade
        fade = level_step(fade, main_term(40))
        steps += 1
    assert 64 * previous.fast >= previous.slow and 64 * fade.fast < fade.slow
    assert fade.slow == previous.slow
    assert 8 <= steps <= 20

    # L is frozen through the fade, and the fade ends at 128 F >= 3 L
    for _ in range(500):
        fade = level_step(fade, main_term(40))
        assert fade.faded and fade.slow == previous.slow
    back = fade
    steps = 0
    while back.faded and steps < 100:
        back = level_step(back, main_term(100))
        assert back.faded == (128 * back.fast < 3 * previous.slow)
        steps += 1
    assert not back.faded

    # A step down to 0.55 of the level is followed, not held
    step = level
    for _ in range(300):
        step = level_step(step, main_term(55))
        assert not step.faded

    # A quiet symbol leaves L as it is
    quiet = level_step(level, main_term(5))
    assert not quiet.faded and quiet.slow == level.slow

    # A fall of 1 dB in every 100 updates, to a fifth, moves L with it and holds nothing
    slow = level
    for step in range(1600):
        slow = level_step(slow, main_term(round(100 * 10 ** (-min(step, 1400) / 2000))))
        assert not slow.faded


# ------------------------------------------------------------------------------
# Error average and trust
# ------------------------------------------------------------------------------


def error_of(level):
    """Error e whose error level is the one given, on the I axis."""
    return (-(level << 16), 0)


def test_error_level():
    for e, level in [((0, 0), 0), ((100 << 16, 0), 100), ((0, -(100 << 16)), 100),
                     ((-(100 << 16), 50 << 16), 125), (((1 << 16) - 1, -(1 << 16) + 1), 0),
                     (((1023 << 16) + 0xFFFF, 0), 1023), ((1024 << 16, 0), 1023),
                     ((-(1 << 27), 0), 1023), ((0, -(1 << 27)), 1023), ((-(1 << 27), -(1 << 27)), 1023),
                     (((1 << 27) - 1, (1 << 27) - 1), 1023)]:
        assert error_level(e) == level

    # E settles below the top of u13 under an error of -2^27 in every update
    level = LEVEL_START._replace(fast=800, slow=25600, count=16)
    for _ in range(300):
        level = trust_step(level, (-(1 << 27), -(1 << 27)))
    assert level.error < 1 << 13 and level.error >> 3 == 1023
    assert level.untrusted


def test_context_locks_after_16_trusted_updates():
    start = LEVEL_START._replace(fast=800, slow=25600)
    level = start
    for count in range(1, 17):
        assert not locked(level)
        level = trust_step(level, error_of(10))
        assert level.count == count and not level.untrusted
    assert locked(level)

    # The first large error after the lock leaves the next update untrusted
    assert trust_step(level, error_of(1000)).untrusted

    # At 15 a large error only resets the count
    almost = start._replace(count=15)
    assert not locked(almost)
    reset = trust_step(almost, error_of(1000))
    assert reset.count == 0 and not reset.untrusted
    reached = trust_step(almost, error_of(10))
    assert reached.count == 16 and locked(reached) and not reached.untrusted


def test_count_resets_once_8e_reaches_f():
    level = LEVEL_START._replace(fast=800, slow=25600, count=9)
    assert trust_step(level, error_of(99)).count == 10
    assert trust_step(level, error_of(100)).count == 0

    # E carries 7/8 of its last value
    carried = level._replace(error=80)
    assert trust_step(carried, error_of(29)).error == 99
    assert trust_step(carried, error_of(29)).count == 10
    assert trust_step(carried, error_of(30)).count == 0


def test_untrusted_once_5e_reaches_the_smaller_level():
    # F the smaller
    level = LEVEL_START._replace(fast=1000, slow=32 * 2000, count=16)
    assert trust_step(level, error_of(200)).untrusted
    assert not trust_step(level, error_of(199)).untrusted

    # L / 32 the smaller, with the bits below 32 dropped
    level = LEVEL_START._replace(fast=3000, slow=32 * 1000 + 31, count=16)
    assert trust_step(level, error_of(200)).untrusted
    assert not trust_step(level, error_of(199)).untrusted

    # The flag clears as soon as E is back below the bound
    untrusted = trust_step(level, error_of(200))
    cleared = trust_step(untrusted._replace(error=0), error_of(199))
    assert not cleared.untrusted and cleared.count == 16


def test_kernel_write_sets_the_error_average_to_a_quarter_of_f():
    level = LEVEL_START._replace(fast=1234, slow=40000, faded=True, error=300, count=16, untrusted=True,
                                 swelled=True, age=3)
    cleared = clear_error(level)
    assert (cleared.fast, cleared.slow, cleared.faded) == (1234, 40000, True)
    assert (cleared.error, cleared.count, cleared.untrusted, cleared.swelled, cleared.age) == (308, 0, False,
                                                                                             False, 0)
    assert not locked(cleared)


def test_untrusted_before_the_lock_from_the_second_update_at_two_ninths():
    # 9 E >= 2 F with F = 900: E of 200 is untrusted, 199 is not
    level = LEVEL_START._replace(fast=900, slow=28800, age=1)
    assert trust_step(level, error_of(200)).untrusted
    assert not trust_step(level, error_of(199)).untrusted
    assert trust_step(level, error_of(200)).count == 0

    # The first update after a re-initialization or a kernel write is not tested
    first = trust_step(level._replace(age=0), error_of(1000))
    assert not first.untrusted and first.age == 1

    # age counts updates up to 3
    assert trust_step(level._replace(age=2), error_of(0)).age == 3
    assert trust_step(level._replace(age=3), error_of(0)).age == 3

    # A locked context keeps its own bound
    locked_level = level._replace(count=16)
    assert not trust_step(locked_level, error_of(179)).untrusted
    assert trust_step(locked_level, error_of(180)).untrusted


def test_untrusted_update_before_the_lock_keeps_w_and_adapts_s_and_c():
    rng = random.Random(11)
    S = initial_matrix(DELTA)
    w = [(rng.randrange(-1 << 24, 1 << 24), rng.randrange(-1 << 24, 1 << 24)) for _ in range(8)]
    phi = [(300, -200), (-5, 7), (200, -90), (1000, 1000), (0, 0), (-2048, 2047), (0, 0), (2047, 0)]
    level = level_step(LEVEL_START._replace(fast=800, slow=25600, count=3, untrusted=True, age=3), phi)
    assert not level.faded and not holds(level) and kernel_holds(level)

    # L follows the level and its floor, as in a trusted update before the lock (a = 122)
    assert level.fast == 822 and level.slow == max(25600 - 100 + 122, 32 * 822)
    step = rls_matrix_step(S, 0x2000000, phi, MU, hold=holds(level))
    free = rls_matrix_step(S, 0x2000000, phi, MU)
    assert not step.held and step.k == free.k and step.k != [(0, 0)] * 8
    assert step.matrix == free.matrix and step.scale == free.scale != 0x2000000
    e, new_w = rls_kernel_step(w, phi, (512, -512), step.k, kernel_holds(level))
    assert new_w == w and e == rls_kernel_step(w, phi, (512, -512), step.k)[0]
    assert rls_kernel_step(w, phi, (512, -512), step.k)[1] != w


def test_l_floor_applies_before_the_lock_only():
    level = LEVEL_START._replace(fast=800, slow=20000)
    acquiring = level_step(level, main_term(100))
    assert acquiring.fast == 800 and not acquiring.faded
    assert acquiring.slow == 800 << 5

    locked_level = level_step(level._replace(count=16), main_term(100))
    assert locked_level.fast == 800 and not holds(locked_level)
    assert locked_level.slow == 20000 - 78 + 100


def test_l_is_frozen_while_untrusted():
    level = LEVEL_START._replace(fast=800, slow=25600, count=16, untrusted=True)
    for a in (20, 100, 400):
        step = level_step(level, main_term(a))
        assert step.fast == 800 - 100 + a
        assert step.slow == 25600
        assert step.untrusted and holds(step)

    # Once trusted again L follows the level
    trusted = level_step(level._replace(untrusted=False), main_term(400))
    assert trusted.slow == 25600 - 100 + 400 and not holds(trusted)


def test_swell_holds_a_locked_context_only():
    # 64 F > 3 L from F = 1201 with L = 25600
    level = LEVEL_START._replace(fast=1200, slow=25600, count=16)
    at_bound = level_step(level, main_term(150))
    assert at_bound.fast == 1200 and not at_bound.swelled and not holds(at_bound)
    assert at_bound.slow == 25600 - 100 + 150
    swelled = level_step(level, main_term(151))
    assert swelled.fast == 1201 and swelled.swelled and holds(swelled)
    assert swelled.slow == 25600

    # Before the lock the same rise is followed, with L floored at 32 F
    acquiring = level_step(level._replace(count=15), main_term(151))
    assert not acquiring.swelled and not holds(acquiring)
    assert acquiring.slow == 1201 << 5

    # The swell ends as soon as 64 F is back at 3 L
    back = level_step(swelled, main_term(149))
    assert back.fast == 1200 and not back.swelled


def test_holds():
    level = LEVEL_START._replace(fast=800, slow=25600, count=16)
    assert not holds(level)
    assert holds(level._replace(faded=True))
    assert holds(level._replace(untrusted=True))
    assert holds(level._replace(faded=True, untrusted=True))


def test_untrusted_update_holds_s_c_and_w():
    rng = random.Random(9)
    S = initial_matrix(DELTA)
    S[2][5] = (54321, -1234)
    S[5][2] = (54321, 1234)
    w = [(rng.randrange(-1 << 24, 1 << 24), rng.randrange(-1 << 24, 1 << 24)) for _ in range(8)]
    phi = [(300, -200), (-5, 7), (200, -90), (1000, 1000), (0, 0), (-2048, 2047), (0, 0), (2047, 0)]
    level = level_step(LEVEL_START._replace(fast=800, slow=25600, count=16, untrusted=True), phi)
    assert not level.faded and holds(level)
    step = rls_matrix_step(S, 0x7F00000, phi, MU, hold=holds(level))
    _, new_w = rls_kernel_step(w, phi, (512, -512), step.k)
    assert not step.quiet and step.held
    assert step.g == 0 and step.k == [(0, 0)] * 8
    assert step.matrix == S and step.scale == 0x7F00000 and new_w == w


def test_error_and_kernel_saturate():
    top = (1 << 27) - 1
    w = [(top, 0)] * 8
    phi = [(2047, 0)] * 8
    k = [(top, 0)] * 8
    e, new_w = rls_kernel_step(w, phi, (0, 0), k)
    assert e == (-(1 << 27), 0)
    assert new_w == [(-(1 << 27), 0)] * 8


# ------------------------------------------------------------------------------
# Convergence
# ------------------------------------------------------------------------------


def training_run(constellation, delta, count, seed):
    rng = random.Random(seed)
    points = [rng.randrange(len(constellation)) for _ in range(count + 4)]
    received = Channel(seed).transmit([constellation.points[p] for p in points])
    S = initial_matrix(delta)
    c = ONE_SCALE
    w = list(ZERO)
    errors = []
    for n in range(2, count + 2):
        phi = regressor(received[n - 2:n + 3][::-1])
        step = rls_matrix_step(S, c, phi, MU)
        e, w = rls_kernel_step(w, phi, constellation.centroid(points[n]), step.k)
        S, c = step.matrix, step.scale
        errors.append((e[0] ** 2 + e[1] ** 2) / float(1 << 48))
    return errors, w


@pytest.mark.parametrize("constellation", [APSK16, APSK32, APSK64], ids=["16apsk", "32apsk", "64apsk"])
def test_training_converges_from_zero_kernel(constellation):
    # Known symbols as reference on the mild channel: the a priori MSE of the
    # last 500 updates is at least 300 times (25 dB) below that of the first 50
    errors, w = training_run(constellation, DELTA, 1500, seed=11)
    first = sum(errors[:50]) / 50
    last = sum(errors[-500:]) / 500
    assert first / last >= 300
    assert abs(w[2][0] / (1 << 24) - 1.0) < 0.05


def test_decision_directed_from_centre_tap_does_not_diverge():
    constellation = APSK64
    thresholds = constellation.thresholds()
    rings = constellation.ring_table()
    rng = random.Random(12)
    count = 3000
    points = [rng.randrange(len(constellation)) for _ in range(count + 4)]
    received = Channel(12).transmit([constellation.points[p] for p in points])
    S = initial_matrix(DELTA)
    c = ONE_SCALE
    w = list(CENTRE)
    errors = []
    wrong = []
    for n in range(2, count + 2):
        phi = regressor(received[n - 2:n + 3][::-1])
        y = tap_array([coefficient(published_word(v)) for v in w], phi)
        decided = slicer_index(y, thresholds, rings)
        wrong.append(decided != points[n])
        step = rls_matrix_step(S, c, phi, MU)
        e, w = rls_kernel_step(w, phi, constellation.centroid(decided), step.k)
        S, c = step.matrix, step.scale
        assert not step.flags.gamma_clamp and not step.flags.ssat
        errors.append((e[0] ** 2 + e[1] ** 2) / float(1 << 48))
    assert sum(wrong[-1000:]) == 0
    assert sum(errors[-1000:]) <= sum(errors[:1000])
    assert max(abs(v) for tap in w for v in tap) < 2 << 24


# ------------------------------------------------------------------------------
# Kernel words and matrix banks
# ------------------------------------------------------------------------------


def test_published_word_and_restore_are_exact():
    rng = random.Random(5)
    for _ in range(1000):
        w = (rng.randrange(-(1 << 27), 1 << 27), rng.randrange(-(1 << 27), 1 << 27))
        word = published_word(w)
        assert -(1 << 13) <= word[0] < 1 << 13
        assert restored(word, low_bits(w)) == w
    assert published_word((-1, -(1 << 14) - 1)) == (-1, -2)


def test_matrix_entries_fill_both_banks_once():
    seen = {}
    for i in range(8):
        for j in range(8):
            location = (matrix_bank(i, j), matrix_address(i, j))
            assert location not in seen
            seen[location] = (i, j)
            if i != j:
                assert matrix_address(j, i) == matrix_address(i, j)
                assert matrix_bank(j, i) != matrix_bank(i, j)
    assert sorted(seen) == [(bank, addr) for bank in (0, 1) for addr in range(32)]


def test_spare_bytes_carry_the_low_bits():
    w = [(((k + 1) << 14) + 0x1234 + k, -(k << 14) + 0x2ABC) for k in range(8)]
    for row in range(8):
        low_i, low_q = low_bits(w[row])
        packed = sum(spare_byte(w, row, col) << (8 * col) for col in range(4))
        assert packed == low_i | (low_q << 14)
        assert spare_byte(w, row, 3) >> 4 == 0
        assert all(spare_byte(w, row, col) == 0 for col in range(4, 8))


def test_spare_bytes_of_row_0_carry_the_level_word():
    w = [(0, 0)] * 8
    level = LEVEL_START._replace(fast=0x1A5C, slow=0x2B3F1, faded=True)
    word = sum(spare_byte(w, 0, col, level) << (8 * (col - 4)) for col in range(4, 8))
    assert word == 0x1A5C | (0x2B3F1 << 13) | (1 << 31)
    assert all(spare_byte(w, row, col, level) == 0 for row in range(1, 8) for col in range(4, 8))
    assert all(spare_byte(w, 0, col, level) == spare_byte(w, 0, col) for col in range(4))


def test_spare_bytes_of_row_1_carry_the_error_word():
    w = [(0, 0)] * 8
    for error, count, untrusted, age in [(0x1A5C, 16, True, 3), (0x0FFF, 11, False, 1), (0x1FFF, 31, True, 2),
                                         (0, 0, False, 0)]:
        level = LEVEL_START._replace(fast=0x1A5C, slow=0x2B3F1, faded=True, error=error, count=count,
                                     untrusted=untrusted, age=age)
        word = sum(spare_byte(w, 1, col, level) << (8 * (col - 4)) for col in range(4, 8))
        assert word == error_word(level) == error | (count << 13) | (int(untrusted) << 18) | (age << 19)
        assert word >> 21 == 0
        assert all(spare_byte(w, row, col, level) == 0 for row in range(2, 8) for col in range(4, 8))
        assert all(spare_byte(w, 1, col, level) == spare_byte(w, 1, col) for col in range(4))
