# ------------------------------------------------------------------------------
# test_one_lane.py : symbol window and output fields at one lane
# ------------------------------------------------------------------------------

import pytest

from model.arith import pack_iq, unpack_iq
from model.veq_model import VeqModel, kernel_address

# Scales of the ports and the kernel words
SYMBOL_ONE = 256
OUTPUT_ONE = 512
COEFFICIENT_ONE = 1024

# Symbol offset of each kernel term. Terms 0 to 4 are the linear terms of
# x[n+2] to x[n-2], terms 5 to 7 the cubic terms of x[n+1] to x[n-1].
TERM_OFFSETS = (2, 1, 0, -1, -2, 1, 0, -1)
CUBIC_FROM = 5

CONTEXT = 3
BEATS = 60
IMPULSE_BEAT = 30
LATENCY_BEATS = 18


def equation(kernel, symbols, n):
    """y[n] = sum of w[k] * phi[k][n], with x[i] as complex numbers and x|x|^2 as the cubic term."""
    total = 0
    for term, (weight, offset) in enumerate(zip(kernel, TERM_OFFSETS)):
        x = symbols.get(n + offset, 0)
        total += weight * (x * abs(x) ** 2 if term >= CUBIC_FROM else x)
    return total


def fixed(value, one):
    return round(value.real * one), round(value.imag * one)


def run_one_lane(kernel, symbols, beats=BEATS):
    """Output y of every beat from a one-lane model, with TUSER, by beat number."""
    model = VeqModel(lanes=1)
    for term, weight in enumerate(kernel):
        model.ahb_write(kernel_address(CONTEXT, term), pack_iq(fixed(weight, COEFFICIENT_ONE), 14))
    outputs = []
    for n in range(beats + LATENCY_BEATS):
        word = pack_iq(fixed(symbols.get(n, 0), SYMBOL_ONE), 10)
        outputs += model.beat(word, CONTEXT | (8 if n == 0 else 0))
    return {out.beat: (unpack_iq(out.tdata, 12), out.tuser) for out in outputs}


def window_misses(kernel, symbols):
    """Beats whose output differs from the equation, with both values."""
    seen = run_one_lane(kernel, symbols)
    misses = []
    for n in range(BEATS):
        want = fixed(equation(kernel, symbols, n), OUTPUT_ONE)
        if seen[n][0] != want:
            misses.append((n, seen[n][0], want))
    return misses


def single_term(term, weight=1):
    kernel = [0] * 8
    kernel[term] = weight
    return kernel


def three_beat_window(self, m, lane):
    """Window of beats m+1 to m-1 only: right at two lanes, short by x[n+2] and x[n-2] at one."""
    zero = ((0, 0), (0, 0))
    terms = []
    for shift in (2, 1, 0, -1, -2):
        symbol = m * self.lanes + lane + shift
        inside = symbol >= 0 and abs(symbol // self.lanes - m) <= 1
        terms.append(self.symbols.get(symbol, zero) if inside else zero)
    return [term[0] for term in terms] + [term[1] for term in terms[1:4]]


# ------------------------------------------------------------------------------
# Impulses through each term
# ------------------------------------------------------------------------------


@pytest.mark.parametrize("term", range(8))
@pytest.mark.parametrize("impulse, weight", [(1, 1), (-0.5, 1j), (0.75j, -0.5)])
def test_impulse_through_one_term(term, impulse, weight):
    kernel = single_term(term, weight)
    symbols = {IMPULSE_BEAT: impulse}
    assert window_misses(kernel, symbols) == []
    seen = run_one_lane(kernel, symbols)
    hit = IMPULSE_BEAT - TERM_OFFSETS[term]
    assert [n for n in range(BEATS) if seen[n][0] != (0, 0)] == [hit]


def test_lead_term_reaches_two_beats_back():
    seen = run_one_lane(single_term(0), {IMPULSE_BEAT: 1})
    assert seen[IMPULSE_BEAT - 2][0] == (OUTPUT_ONE, 0)
    assert seen[IMPULSE_BEAT - 1][0] == (0, 0)


def test_all_terms_at_once():
    kernel = [2 ** -term * (1 if term % 2 else 1j) for term in range(8)]
    symbols = {20: 1, 26: -1, 27: 0.5j, 40: 0.25 - 0.5j}
    assert window_misses(kernel, symbols) == []


def test_three_beat_window_is_caught(monkeypatch):
    monkeypatch.setattr(VeqModel, "_window", three_beat_window)
    lead = window_misses(single_term(0), {IMPULSE_BEAT: 1})
    assert lead == [(IMPULSE_BEAT - 2, (0, 0), (OUTPUT_ONE, 0))]
    assert window_misses(single_term(4), {IMPULSE_BEAT: 1}) != []
    for term in (1, 2, 3, 5, 6, 7):
        assert window_misses(single_term(term), {IMPULSE_BEAT: 1}) == []


# ------------------------------------------------------------------------------
# Output fields
# ------------------------------------------------------------------------------


def test_tuser_fields():
    seen = run_one_lane(single_term(2), {IMPULSE_BEAT: 1})
    for n in range(BEATS):
        tuser = seen[n][1]
        assert tuser >> 10 == 0
        assert (tuser >> 6) & 7 == CONTEXT
        assert tuser >> 9 == (1 if n == 0 else 0)
