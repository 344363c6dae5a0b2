# ----------------------------------------------------------------------------
# rls_ref.py : reference arithmetic of one RLS update
# ----------------------------------------------------------------------------

M27 = (1 << 27) - 1


def rnd(value, shift):
    """value / 2^shift, rounded to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    rest = value - (quotient << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and quotient & 1):
        quotient += 1
    return quotient


def sat_s(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


def satsym28(value):
    clipped = max(-M27, min(M27, value))
    return clipped, clipped != value


def spare_byte(w_low, row, col, level, error=0):
    """Spare byte of word (row, col): byte col of the row's low bits {wQ[13:0], wI[13:0]}
    for col < 4, byte col - 4 of the context's level word in row 0 and of its
    error word in row 1, else 0."""
    if col < 4:
        return (w_low >> (8 * col)) & 0xFF
    if row == 0:
        return (level >> (8 * (col - 4))) & 0xFF
    if row == 1:
        return (error >> (8 * (col - 4))) & 0xFF
    return 0


def low_bits(w):
    return ((w[1] & 0x3FFF) << 14) | (w[0] & 0x3FFF)


# ----------------------------------------------------------------------------
# Level averages of a context: the level word {faded, L[17:0], F[12:0]}
# ----------------------------------------------------------------------------
LEVEL_LIMIT = 1023
FAST_BITS   = 13
SLOW_BITS   = 18


def quiet_symbol(main):
    """Main term power below 2^8."""
    return main[0] ** 2 + main[1] ** 2 < 256


def raw_level(main):
    """max(mI, mQ) + floor(min(mI, mQ) / 2), mI and mQ the halved magnitudes of the main term."""
    m_i = abs(main[0]) // 2
    m_q = abs(main[1]) // 2
    return max(m_i, m_q) + min(m_i, m_q) // 2


def symbol_level(main):
    """Level a of the symbol, the raw level limited to 1023."""
    return min(raw_level(main), LEVEL_LIMIT)


def level_fields(level):
    """(F, L, faded) of a level word."""
    fast = level & ((1 << FAST_BITS) - 1)
    slow = (level >> FAST_BITS) & ((1 << SLOW_BITS) - 1)
    return fast, slow, level >> (FAST_BITS + SLOW_BITS)


def level_pack(fast, slow, faded):
    assert 0 <= fast < 1 << FAST_BITS, f"F {fast} beyond u{FAST_BITS}"
    assert 0 <= slow < 1 << SLOW_BITS, f"L {slow} beyond u{SLOW_BITS}"
    return (int(faded) << (FAST_BITS + SLOW_BITS)) | (slow << FAST_BITS) | fast


def swell(level, main, error=0):
    """True when a locked context's update is swelled: 64 F > 3 L, with the new F
    and the L read."""
    fast, slow, _ = level_fields(level)
    _, count, _ = error_fields(error)
    fast = fast - fast // 8 + symbol_level(main)
    return count >= LOCK_COUNT and 64 * fast > 3 * slow


def level_step(level, main, error=0):
    """Level word after the start of an update of the context whose sampled symbol
    has main term main, error the context's error word as read.

    F is updated first, then faded from the new F and the old L. The update is
    held when the symbol is quiet, faded or swelled, or the error word read is
    untrusted and locked.
    Unless held, L decays towards a, and while the context is not locked
    (count < 16 as read) it is raised to 32 F.
    """
    fast, slow, faded = level_fields(level)
    _, count, untrusted = error_fields(error)
    a = symbol_level(main)
    fast = fast - fast // 8 + a
    if faded:
        faded = 128 * fast < 3 * slow
    else:
        faded = 64 * fast < slow
    if not (faded or swell(level, main, error) or quiet_symbol(main) or (untrusted and count >= LOCK_COUNT)):
        slow = slow - slow // 256 + a
        if count < LOCK_COUNT:
            slow = max(slow, 32 * fast)
    return level_pack(fast, slow, faded)


# ----------------------------------------------------------------------------
# Error average of a context: the error word {age[1:0], untrusted, count[4:0], E[12:0]}
# ----------------------------------------------------------------------------
ERROR_BITS = 13
COUNT_BITS = 5
AGE_BITS   = 2
LOCK_COUNT = 16
E_SHIFT    = 16                 # e (frac 24) to input LSB (frac 8 of the level)


def error_fields(error):
    """(E, count, untrusted) of an error word."""
    assert error >> (ERROR_BITS + COUNT_BITS + 1 + AGE_BITS) == 0, f"error word {error:x} has bits above 20"
    e_avg = error & ((1 << ERROR_BITS) - 1)
    count = (error >> ERROR_BITS) & ((1 << COUNT_BITS) - 1)
    return e_avg, count, (error >> (ERROR_BITS + COUNT_BITS)) & 1


def error_age(error):
    """Updates since the last re-initialization or kernel write, up to 3."""
    return error >> (ERROR_BITS + COUNT_BITS + 1)


def error_pack(e_avg, count, untrusted, age=0):
    assert 0 <= e_avg < 1 << ERROR_BITS, f"E {e_avg} beyond u{ERROR_BITS}"
    assert 0 <= count < 1 << COUNT_BITS, f"count {count} beyond u{COUNT_BITS}"
    assert 0 <= age < 1 << AGE_BITS, f"age {age} beyond u{AGE_BITS}"
    return ((age << (ERROR_BITS + COUNT_BITS + 1)) | (int(untrusted) << (ERROR_BITS + COUNT_BITS))
            | (count << ERROR_BITS) | e_avg)


def kernel_write_error(level):
    """Error word read after a kernel write: E = floor(F / 4), count, untrusted and age 0."""
    fast, _, _ = level_fields(level)
    return error_pack(fast // 4, 0, False)


def raw_error_level(e):
    """max(eI', eQ') + floor(min(eI', eQ') / 2), eI' = floor(|eI| / 2^16), e s28 frac 24."""
    e_i = abs(e[0]) >> E_SHIFT
    e_q = abs(e[1]) >> E_SHIFT
    return max(e_i, e_q) + min(e_i, e_q) // 2


def error_level(e):
    """Error level a_e of an update, the raw error level limited to 1023."""
    return min(raw_error_level(e), LEVEL_LIMIT)


def error_step(error, e, level):
    """Error word after e is formed, error the word as read and level the level word
    of this update (after its level steps).

    E is updated first. A locked context (count >= 16 as read) sets untrusted
    when 5 E >= min(F, floor(L / 32)) and keeps count. Otherwise count counts
    the successive updates with 8 E < F, and untrusted is set when 9 E >= 2 F
    and age as read is at least 1 (from the second update after a
    re-initialization or a kernel write). age counts updates up to 3.
    """
    e_avg, count, _ = error_fields(error)
    age = error_age(error)
    fast, slow, _ = level_fields(level)
    e_avg = e_avg - e_avg // 8 + error_level(e)
    if count >= LOCK_COUNT:
        untrusted = 5 * e_avg >= min(fast, slow // 32)
    else:
        untrusted = age >= 1 and 9 * e_avg >= 2 * fast
        count = count + 1 if 8 * e_avg < fast else 0
    return error_pack(e_avg, count, untrusted, min(age + 1, 3))


def kernel_output(w, phi):
    """rnd(yw, 9) of yw = sum of w_k phi_k (exact, frac 33), frac 24, I and Q."""
    yw_i = sum(w[n][0] * phi[n][0] - w[n][1] * phi[n][1] for n in range(8))
    yw_q = sum(w[n][0] * phi[n][1] + w[n][1] * phi[n][0] for n in range(8))
    return rnd(yw_i, 9), rnd(yw_q, 9)


def kernel_error(w, phi, d):
    """e = sat_s28(d 2^15 - rnd(yw, 9)), s28 frac 24."""
    y_i, y_q = kernel_output(w, phi)
    return sat_s(d[0] * (1 << 15) - y_i, 28), sat_s(d[1] * (1 << 15) - y_q, 28)


def update(S, c, w, phi, d, mu, delta, reinit, level, error=0):
    """One update. S is 8x8 of (I, Q), w and phi lists of (I, Q), d (I, Q), level
    and error the context's level and error words as read (both ignored after a
    re-initialization).

    Returns new S, c, w, level word, error word and a dict of flags (clamp,
    saturated, renorm, wide: doubling held by the diagonal, quiet, faded,
    untrusted: the flag as read, held: quiet, faded, swelled or untrusted while
    locked, kept: w kept by an untrusted update of a context that is not
    locked, e).
    """
    c_start = 1 << 26 if reinit else c
    if reinit:
        S = [[(delta, 0) if i == j else (0, 0) for j in range(8)] for i in range(8)]
        c = 1 << 26
        level = 0
        error = 0
    # Level averages first; a quiet, faded or swelled symbol, or an untrusted
    # update of a locked context, holds S, c and w. An untrusted update of a
    # context that is not locked keeps w only.
    level_new = level_step(level, phi[2], error)
    quiet = quiet_symbol(phi[2])
    faded = bool(level_fields(level_new)[2])
    swelled = swell(level, phi[2], error)
    untrusted = bool(error_fields(error)[2])
    locked = error_fields(error)[1] >= LOCK_COUNT
    hold = quiet or faded or swelled or (untrusted and locked)
    kept = untrusted and not hold
    u = [(p[0], -p[1]) for p in phi]

    # sigma = S u
    sigma = []
    for i in range(8):
        acc_i = sum(S[i][j][0] * u[j][0] - S[i][j][1] * u[j][1] for j in range(8))
        acc_q = sum(S[i][j][0] * u[j][1] + S[i][j][1] * u[j][0] for j in range(8))
        sigma.append((sat_s(rnd(acc_i, 9), 28), sat_s(rnd(acc_q, 9), 28)))

    # s, c_new, t, gamma, g
    s = sat_s(rnd(sum(phi[i][0] * sigma[i][0] - phi[i][1] * sigma[i][1] for i in range(8)), 13), 28)
    c_new = sat_u(rnd(mu * c, 26), 28)
    t = sat_s(rnd(c_new * s, 26), 28)
    clamp = t < 0
    gamma = (1 << 20) if clamp else (1 << 20) + t
    g = 0 if hold else (c_new << 20) // gamma

    # gain, error, kernel
    k = [(sat_s(rnd(sg[0] * g, 26), 28), sat_s(rnd(sg[1] * g, 26), 28)) for sg in sigma]
    e = kernel_error(w, phi, d)
    # error average, held or not
    error_new = error_step(error, e, level_new)
    w_new = []
    for n in range(8):
        p_i = k[n][0] * e[0] - k[n][1] * e[1]
        p_q = k[n][0] * e[1] + k[n][1] * e[0]
        w_new.append((sat_s(w[n][0] + rnd(p_i, 24), 28), sat_s(w[n][1] + rnd(p_q, 24), 28)))
    if kept:
        w_new = list(w)

    # S and c, doubled only while every diagonal entry read fits in s27
    wide = c_new >= (1 << 27) and not hold and not reinit and any(S[i][i][0] >= (1 << 26) for i in range(8))
    renorm = c_new >= (1 << 27) and not hold and not wide
    S_new = [[None] * 8 for _ in range(8)]
    saturated = False
    for j in range(8):
        for i in range(j + 1):
            p_i = k[i][0] * sigma[j][0] + k[i][1] * sigma[j][1]
            p_q = k[i][1] * sigma[j][0] - k[i][0] * sigma[j][1]
            v_i = S[i][j][0] - rnd(p_i, 24)
            v_q = S[i][j][1] - rnd(p_q, 24)
            if i == j:
                v_q = 0
            if renorm:
                v_i *= 2
                v_q *= 2
            v_i, clip_i = satsym28(v_i)
            v_q, clip_q = satsym28(v_q)
            saturated |= clip_i or clip_q
            S_new[i][j] = (v_i, v_q)
            S_new[j][i] = (v_i, -v_q)
    if hold:
        c_out = c_start
    else:
        c_out = rnd(c_new, 1) if renorm else c_new
    return S_new, c_out, w_new, level_new, error_new, {
        "clamp": clamp, "saturated": saturated, "renorm": renorm, "wide": wide, "quiet": quiet,
        "faded": faded, "swelled": swelled, "untrusted": untrusted, "held": hold, "kept": kept, "c_new": c_new,
        "e": e}
