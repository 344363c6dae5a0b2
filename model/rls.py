# ------------------------------------------------------------------------------
# rls.py : one RLS update and the matrix bank layout
# ------------------------------------------------------------------------------

from collections import namedtuple

from .arith import rnd, sat_s, sat_u, satsym_s
from .datapath import MAIN_TERM, TERMS

ONE_SCALE = 1 << 26
ONE_GAMMA = 1 << 20
RENORM_LIMIT = 1 << 26
QUIET_LIMIT = 1 << 8
STATE_BITS = 28
WORD_LOW_BITS = 14

LEVEL_LIMIT = 1023
FAST_SHIFT = 3
SLOW_SHIFT = 8
FAST_BITS = 13
SLOW_BITS = 18
ERROR_BITS = 13
COUNT_BITS = 5
AGE_BITS = 2
LOCK_COUNT = 16

RlsFlags = namedtuple("RlsFlags", "ssat gamma_clamp")
MatrixStep = namedtuple("MatrixStep", "sigma s c_new t gamma g k matrix scale flags quiet held")
Level = namedtuple("Level", "fast slow faded error count untrusted swelled age")

LEVEL_START = Level(0, 0, False, 0, 0, False, False, 0)

# ------------------------------------------------------------------------------
# Matrix and scale
# ------------------------------------------------------------------------------


def initial_matrix(delta):
    """S = delta * I with complex (I, Q) entries."""
    return [[(delta, 0) if i == j else (0, 0) for j in range(TERMS)] for i in range(TERMS)]


def quiet_symbol(phi):
    """True when the sampled symbol's power is below 2^-10, too little to be decided."""
    p_i, p_q = phi[MAIN_TERM]
    return p_i * p_i + p_q * p_q < QUIET_LIMIT


# ------------------------------------------------------------------------------
# Input level of a context
# ------------------------------------------------------------------------------


def symbol_level(phi):
    """Amplitude of the input symbol, max + min/2 of |I| and |Q| of the main term halved."""
    m_i, m_q = (abs(v) >> 1 for v in phi[MAIN_TERM])
    return min(max(m_i, m_q) + (min(m_i, m_q) >> 1), LEVEL_LIMIT)


def level_step(level, phi):
    """Level averages of a context after its sampled symbol, taken at the start of the update.

    fast holds 8 and slow 256 times an average of the symbol level, over about 8
    and 256 updates. A symbol is faded once fast falls below half of slow, and
    stays faded until fast is back at three quarters of slow. slow follows the
    level only in updates that are not held, and until the context is locked it
    never lies below fast. A locked context's symbol is swelled while fast is
    above one and a half times slow / 32.
    """
    a = symbol_level(phi)
    fast = level.fast - (level.fast >> FAST_SHIFT) + a
    if level.faded:
        faded = 128 * fast < 3 * level.slow
    else:
        faded = 64 * fast < level.slow
    swelled = locked(level) and 64 * fast > 3 * level.slow
    slow = level.slow
    if not (faded or swelled or (level.untrusted and locked(level)) or quiet_symbol(phi)):
        slow = slow - (slow >> SLOW_SHIFT) + a
        if not locked(level):
            slow = max(slow, fast << (SLOW_SHIFT - FAST_SHIFT))
    return level._replace(fast=fast, slow=slow, faded=faded, swelled=swelled)


def locked(level):
    """True once the context's decisions have been trusted in 16 successive updates."""
    return level.count >= LOCK_COUNT


def holds(level):
    """True when the level averages hold S, c and w: faded, swelled, or untrusted once locked."""
    return level.faded or level.swelled or (level.untrusted and locked(level))


def error_level(e):
    """Amplitude of the error e (s28 frac 24) in input LSB, max + min/2 of |eI| and |eQ|."""
    m_i, m_q = (abs(v) >> 16 for v in e)
    return min(max(m_i, m_q) + (min(m_i, m_q) >> 1), LEVEL_LIMIT)


def trust_step(level, e):
    """Error average of a context after the error of its update, and whether the next update is untrusted.

    error holds 8 times an average of the error level over about 8 updates.
    Until the context is locked, count counts the successive updates whose
    error average is below 1/8 of fast, and the context locks at 16. A locked
    context's next update is untrusted while the error average is at least
    1/5 of the smaller of fast and slow / 32. From the second update after a
    re-initialization or a kernel write on (age, which counts updates up to
    3), the next update of a context that is not locked is untrusted while
    the error average is at least 2/9 of fast.
    """
    error = level.error - (level.error >> FAST_SHIFT) + error_level(e)
    if locked(level):
        untrusted = 5 * error >= min(level.fast, level.slow >> (SLOW_SHIFT - FAST_SHIFT))
        count = level.count
    else:
        untrusted = level.age >= 1 and 9 * error >= 2 * level.fast
        count = level.count + 1 if 8 * error < level.fast else 0
    age = min(level.age + 1, (1 << AGE_BITS) - 1)
    return level._replace(error=error, count=count, untrusted=untrusted, age=age)


def kernel_holds(level):
    """True when an untrusted update of a context that is not locked keeps w but adapts S and c."""
    return level.untrusted and not locked(level) and not (level.faded or level.swelled)


def clear_error(level):
    """Error average of a context after a kernel write: a quarter of fast, with count and age 0, so
    that the context locks again on the new kernel, and an error that stays at that share of the
    level holds its kernel from the third update on."""
    return level._replace(error=level.fast >> 2, count=0, untrusted=False, swelled=False, age=0)


def level_word(level):
    """The 32 bits of a context's level averages in its matrix spare bytes of row 0."""
    return level.fast | (level.slow << FAST_BITS) | (int(level.faded) << (FAST_BITS + SLOW_BITS))


def error_word(level):
    """The 21 bits of a context's error average in its matrix spare bytes of row 1."""
    return (level.error | (level.count << ERROR_BITS) | (int(level.untrusted) << (ERROR_BITS + COUNT_BITS))
            | (level.age << (ERROR_BITS + COUNT_BITS + 1)))


# ------------------------------------------------------------------------------
# Update
# ------------------------------------------------------------------------------


def rls_matrix_step(S, c, phi, mu, reinitialized=False, hold=False):
    """Gain k, new S, new c and flags; none of it depends on d or w."""
    sigma = []
    for i in range(TERMS):
        acc_i = 0
        acc_q = 0
        for j in range(TERMS):
            s_i, s_q = S[i][j]
            p_i, p_q = phi[j]
            acc_i += s_i * p_i + s_q * p_q
            acc_q += s_q * p_i - s_i * p_q
        sigma.append((sat_s(rnd(acc_i, 9), STATE_BITS), sat_s(rnd(acc_q, 9), STATE_BITS)))

    acc = sum(p[0] * v[0] - p[1] * v[1] for p, v in zip(phi, sigma))
    s = sat_s(rnd(acc, 13), STATE_BITS)

    c_new = sat_u(rnd(mu * c, 26), STATE_BITS)
    t = sat_s(rnd(c_new * s, 26), STATE_BITS)
    clamp = t < 0
    gamma = ONE_GAMMA if clamp else ONE_GAMMA + t
    # An update of a quiet symbol, or one that the level averages hold (faded
    # or untrusted), holds S, c and w: k is 0, S is written back as read, c
    # keeps its value and w its kernel.
    quiet = quiet_symbol(phi)
    held = quiet or hold
    g = 0 if held else (c_new << 20) // gamma

    k = [(sat_s(rnd(v[0] * g, 26), STATE_BITS), sat_s(rnd(v[1] * g, 26), STATE_BITS))
         for v in sigma]

    # The recursion doubles S only while every diagonal entry read from the
    # matrix is below 2^26, so that it cannot double one out of s28. A
    # re-initialized S is not read and is doubled as before. Otherwise c keeps
    # c', and P stops growing once c' reaches the top of u28.
    renorm = (c_new >= 1 << 27 and not held
              and (reinitialized or all(S[i][i][0] < RENORM_LIMIT for i in range(TERMS))))

    # Upper triangle and diagonal, mirrored below
    ssat = False
    matrix = [[None] * TERMS for _ in range(TERMS)]
    for i in range(TERMS):
        for j in range(i, TERMS):
            k_i, k_q = k[i]
            v_i, v_q = sigma[j]
            new_i = S[i][j][0] - rnd(k_i * v_i + k_q * v_q, 24)
            new_q = S[i][j][1] - rnd(k_q * v_i - k_i * v_q, 24)
            if i == j:
                new_q = 0
            if renorm:
                new_i *= 2
                new_q *= 2
            new_i, sat_i = satsym_s(new_i, STATE_BITS)
            new_q, sat_q = satsym_s(new_q, STATE_BITS)
            ssat = ssat or sat_i or sat_q
            matrix[i][j] = (new_i, new_q)
            matrix[j][i] = (new_i, -new_q)
    if held:
        scale = c
    else:
        scale = rnd(c_new, 1) if renorm else c_new

    return MatrixStep(sigma, s, c_new, t, gamma, g, k, matrix, scale, RlsFlags(ssat, clamp), quiet, held)


# ------------------------------------------------------------------------------
# Kernel
# ------------------------------------------------------------------------------


def rls_kernel_step(w, phi, d, k, kernel_hold=False):
    """Error e (s28 frac 24) and the new working kernel w, kept as it was under kernel_hold."""
    acc_i = 0
    acc_q = 0
    for v, p in zip(w, phi):
        acc_i += v[0] * p[0] - v[1] * p[1]
        acc_q += v[0] * p[1] + v[1] * p[0]
    e = (sat_s((d[0] << 15) - rnd(acc_i, 9), STATE_BITS),
         sat_s((d[1] << 15) - rnd(acc_q, 9), STATE_BITS))
    new_w = []
    for v, gain in zip(w, k):
        step_i = rnd(gain[0] * e[0] - gain[1] * e[1], 24)
        step_q = rnd(gain[0] * e[1] + gain[1] * e[0], 24)
        new_w.append((sat_s(v[0] + step_i, STATE_BITS), sat_s(v[1] + step_q, STATE_BITS)))
    if kernel_hold:
        new_w = list(w)
    return e, new_w


def rls_update(S, c, w, phi, d, mu, reinitialized=False, hold=False, kernel_hold=False):
    """One update: returns (S, c, w, RlsFlags) with phi s12 frac 9 and d the centroid."""
    step = rls_matrix_step(S, c, phi, mu, reinitialized, hold)
    _, new_w = rls_kernel_step(w, phi, d, step.k, kernel_hold and not step.held)
    return step.matrix, step.scale, new_w, step.flags


# ------------------------------------------------------------------------------
# Kernel words and matrix banks
# ------------------------------------------------------------------------------


def published_word(w):
    """Kernel memory word (s14 frac 10) of one working coefficient."""
    return w[0] >> WORD_LOW_BITS, w[1] >> WORD_LOW_BITS


def low_bits(w):
    """The low 14 bits of one working coefficient, kept in the spare bytes."""
    mask = (1 << WORD_LOW_BITS) - 1
    return w[0] & mask, w[1] & mask


def restored(word, low):
    """Working coefficient rebuilt from a kernel word and its low bits."""
    return ((word[0] << WORD_LOW_BITS) + low[0], (word[1] << WORD_LOW_BITS) + low[1])


def matrix_bank(i, j):
    """Bank (0 or 1) of entry (i, j) within its context's bank pair."""
    if i == j:
        return i & 1
    return 0 if i > j else 1


def matrix_address(i, j):
    """Word address 0..31 of entry (i, j) within its context's block."""
    if i == j:
        return 28 + (i >> 1)
    low, high = min(i, j), max(i, j)
    return low * 7 - low * (low - 1) // 2 + (high - low - 1)


def spare_byte(w, row, col, level=LEVEL_START):
    """Spare byte of matrix word (row, col): the low bits of w[row] in columns 0
    to 3, the level averages in row 0 and the error average in row 1, columns
    4 to 7, and 0 elsewhere."""
    if col >= 4:
        if row > 1:
            return 0
        word = level_word(level) if row == 0 else error_word(level)
        return (word >> (8 * (col - 4))) & 0xFF
    low_i, low_q = low_bits(w[row])
    packed = low_i | (low_q << WORD_LOW_BITS)
    return (packed >> (8 * col)) & 0xFF
