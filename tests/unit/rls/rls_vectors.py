#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rls_vectors.py : stimulus and expected results for the RLS unit bench
# ----------------------------------------------------------------------------
import argparse
import os
import random
import sys

import rls_ref

# The project's model, where present, is run beside the local reference.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
try:
    from model import rls as model_rls
except ImportError:
    model_rls = None
if model_rls is not None and not all(hasattr(model_rls, name) for name in ("level_step", "trust_step", "error_word")):
    model_rls = None

PERIOD = 192
MU_LAMBDA = 67786290            # 2^26 / 0.99
ONE = 1 << 26


# ----------------------------------------------------------------------------
# Matrix layout
# ----------------------------------------------------------------------------
def entry_address(i, j):
    if i == j:
        return 28 + (i >> 1)
    low, high = min(i, j), max(i, j)
    return low * 7 - low * (low - 1) // 2 + (high - low - 1)


def entry_bank(i, j):
    if i == j:
        return i & 1
    return 1 if i < j else 0


LAYOUT = {}
for _i in range(8):
    for _j in range(8):
        LAYOUT[(entry_bank(_i, _j), entry_address(_i, _j))] = (_i, _j)
assert len(LAYOUT) == 64


def s14(v):
    v &= 0x3FFF
    return v - 0x4000 if v & 0x2000 else v


def m28(v):
    return v & 0xFFFFFFF


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------
class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def phi_word(self):
        rng = self.rng
        words = []
        for _ in range(2 * 8 * 2):
            r = rng.random()
            if r < 0.05:
                v = rng.choice([-2048, 2047])
            elif r < 0.6:
                v = rng.randint(-700, 700)
            else:
                v = rng.randint(-2048, 2047)
            words.append(v & 0xFFF)
        value = 0
        for n, v in enumerate(words):
            value |= v << (12 * n)
        return value


def build(seed, updates_target):
    sc = Scenario(seed)
    rng = sc.rng

    # Traffic plan: list of segments (beats, probability of a beat per cycle)
    plan = []
    total = 0
    while total < PERIOD * (updates_target + 2):
        kind = rng.random()
        beats = rng.randint(150, 900)
        prob = 1.0 if kind < 0.7 else rng.choice([0.05, 0.2, 0.5, 0.8])
        plan.append((beats, prob))
        total += beats

    cycles = []
    frame_left = 0
    ctx = 0
    beats_made = []
    for beats, prob in plan:
        made = 0
        while made < beats:
            if rng.random() < prob:
                if frame_left == 0:
                    frame_left = rng.randint(10, 400)
                    ctx = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 3, 5, 5, 6])
                frame_left -= 1
                beats_made.append((ctx, sc.phi_word()))
                cycles.append({"beat": True})
                made += 1
            else:
                cycles.append({"beat": False})
    return sc, cycles, beats_made


# ----------------------------------------------------------------------------
# Reference of the engine state
# ----------------------------------------------------------------------------
# The engine state follows the beat-level rules. Each update is computed in
# full at its sample edge. An operation counts at the edge of the cycle in
# which its event shows, ahead of a publication or sample at that edge.
class Engine:
    def __init__(self, kernel_init):
        self.S = [[[(0, 0)] * 8 for _ in range(8)] for _ in range(8)]
        self.c = [ONE] * 8
        self.low = [[0] * 8 for _ in range(8)]
        self.level = [0] * 8
        self.error = [0] * 8
        self.kernel = list(kernel_init)
        self.w = [(0, 0)] * 8
        self.burst_end = -1
        self.pub_count = 0
        self.max_interval = 0
        self.clamps = 0
        self.ssat = 0
        self.reset()

    def reset(self):
        self.edges = 0
        self.count = 0
        self.lane = 0
        self.pending = False
        self.discard = False
        self.upd_ctx = 0
        self.upd_record = None
        self.reinit_pending = [True] * 8
        self.wlow_zero = [True] * 8
        self.work_valid = False
        self.work_ctx = 0
        self.pub_valid = False
        self.pub_ctx = 0
        self.pub_kernel = [0] * 8
        self.pub_count = 0
        self.max_interval = 0
        self.clamps = 0
        self.ssat = 0
        self.last_pub = None


# ----------------------------------------------------------------------------
# Level averages: directed sampled symbols
# ----------------------------------------------------------------------------
# In periods LEVEL_LO to LEVEL_HI the sampled beats are chosen while the run
# goes, from the level word that the sampled context will read, so that the
# fade rule is met on either side of its thresholds. Three contexts take
# turns. A fades and returns at the exact thresholds, with quiet symbols in
# and out of the fade and a kernel write in it, then fades on quiet symbols
# and is re-initialized in that fade. B does the same at the largest main
# terms, whose level is limited, with L at the top of u18 and 3L beyond 2^19.
# C declines slowly, then steps down to just over half of its long average,
# and neither holds an update. Other contexts come in between.
LEVEL_LO      = 48
LEVEL_PERIODS = 220
LEVEL_HI      = LEVEL_LO + LEVEL_PERIODS
A_MAX         = rls_ref.LEVEL_LIMIT
RAW_MAX       = 1536                                    # raw level of (-2048, -2048)
L_TOP         = (1 << 18) - (1 << 10)
L_NEAR_TOP    = (1 << 18) - (1 << 12)
EXTREMES      = [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047), (-2048, -2048)]   # raw 1534..1536
AXES          = [(-2048, 0), (0, -2048), (2047, 0), (0, 2047)]                                   # raw 1024, 1023


def main_raw(rng, raw, quiet=False):
    """A random main term of raw level raw, quiet or not."""
    assert 0 <= raw <= RAW_MAX
    for _ in range(60):
        lo = rng.randint(0, min(raw, 1024))
        hi = raw - lo // 2
        if lo > hi or hi > 1024:
            continue
        mags = []
        for m in (hi, lo):
            if m == 1024:
                mags.append(-2048)
            else:
                mags.append(rng.choice([2 * m, 2 * m + 1]) * rng.choice([1, -1]))
        if rng.random() < 0.5:
            mags.reverse()
        main = tuple(mags)
        if rls_ref.raw_level(main) == raw and rls_ref.quiet_symbol(main) == quiet:
            return main
    if quiet and raw == 8:
        main = (15, 5)
    else:
        main = (2 * raw, 0) if raw < 1024 else (-2048, -4 * (raw - 1024))
    assert rls_ref.raw_level(main) == raw and rls_ref.quiet_symbol(main) == quiet, (raw, quiet, main)
    return main


def main_for(rng, a, quiet=False):
    """A random main term of level a. Half of those of level 1023 come from beyond the limit."""
    assert 0 <= a <= A_MAX
    raw = a
    if a == A_MAX and rng.random() < 0.5:
        raw = rng.randint(A_MAX + 1, RAW_MAX)
    return main_raw(rng, raw, quiet)


class Step:
    """Main term of the next update of a context from its level (F, L, faded), an
    operation on the context after that update ("write", "reinit" or None), and
    the phase it belongs to."""

    def __init__(self, choose, action=None, phase=None):
        self.choose = choose
        self.action = action
        self.phase = phase


def ceil_div(a, b):
    return -(-a // b)


class Director:
    def __init__(self, rng, ctxs):
        self.rng = rng
        self.a, self.b, self.c = ctxs
        self.ctxs = ctxs
        self.scripts = {self.a: self.script_a(), self.b: self.script_b(), self.c: self.script_c()}
        self.steps = {x: next(s) for x, s in self.scripts.items()}
        self.pending = {}
        self.done = set()
        self.turn = 0
        self.last = None
        self.active = True
        self.started = False
        self.planned = set()
        self.scheduled = []
        self.phases = {}

    # Main terms ---------------------------------------------------------------
    def strong(self, lo, hi, phase=None):
        return Step(lambda f, l, fd: main_for(self.rng, self.rng.randint(lo, hi)), phase=phase)

    def weak(self, action=None):
        return Step(lambda f, l, fd: main_for(self.rng, self.rng.randint(8, 60)), action)

    def quiet(self, action=None):
        return Step(lambda f, l, fd: main_for(self.rng, self.rng.randint(0, 7), True)
                    if self.rng.random() < 0.7 else (0, 0), action)

    def fixed(self, main):
        return Step(lambda f, l, fd: main)

    def exact(self, target, fallback):
        """F after the update at target(F, L), else the fallback level."""
        def choose(f, l, fd):
            a = target(f, l) - (f - f // 8)
            if not 8 <= a <= A_MAX:
                a = fallback(a)
            return main_for(self.rng, a)
        return Step(choose)

    # Thresholds ---------------------------------------------------------------
    def fade_start(self):
        """Weak symbols down to the smallest F with 64F >= L, then one below it."""
        for _ in range(30):
            obs = yield self.exact(lambda f, l: ceil_div(l, 64), lambda a: self.rng.randint(8, 60))
            if obs["faded"]:
                return obs
            if 0 <= 64 * obs["F"] - obs["L_in"] < 64:
                break
        for _ in range(30):
            obs = yield self.exact(lambda f, l: ceil_div(l, 64) - 1, lambda a: self.rng.randint(8, 60))
            if obs["faded"]:
                return obs
        return obs

    def fade_end(self, top):
        """Strong symbols up to the largest F with 128F < 3L, then the smallest F at or above it."""
        for _ in range(30):
            obs = yield self.exact(lambda f, l: ceil_div(3 * l, 128) - 1,
                                   lambda a: min(top, a - 100) if a > 8 else 8)
            if not obs["faded"]:
                return obs
            if -128 <= 128 * obs["F"] - 3 * obs["L_in"] < 0:
                break
        for _ in range(30):
            obs = yield self.exact(lambda f, l: ceil_div(3 * l, 128), lambda a: min(top, a))
            if not obs["faded"]:
                return obs
        return obs

    def filler(self):
        rng = self.rng
        while True:
            for _ in range(rng.randint(3, 10)):
                yield self.strong(200, A_MAX)
            for _ in range(rng.randint(2, 8)):
                yield self.weak() if rng.random() < 0.8 else self.quiet()

    # Scripts ------------------------------------------------------------------
    def script_a(self):
        for k in range(10):
            yield self.quiet() if k in (5, 8) else self.strong(500, 950)
        yield from self.fade_start()
        for k in range(5):
            yield self.quiet() if k == 2 else self.weak("write" if k == 1 else None)
        yield from self.fade_end(950)
        for k in range(8):
            yield self.quiet() if k == 4 else self.strong(500, 950)

        # deep fade of quiet symbols, re-initialized in it
        for _ in range(30):
            obs = yield self.quiet()
            if obs["faded"]:
                break
        yield self.quiet("reinit")
        yield self.weak()
        yield self.quiet()
        self.done.add(self.a)
        yield from self.filler()

    def script_b(self):
        # L near the top of u18 from a = 1023, then kept there by quiet
        # symbols, which do not update it, until one exact step reaches the fade
        largest = EXTREMES + AXES
        for k in range(80):
            obs = yield self.fixed(largest[k % len(largest)])
            if obs["L"] >= L_TOP and not obs["faded"]:
                break
        while not obs["faded"] and obs["F"] - obs["F"] // 8 > ceil_div(obs["L"], 64) + 7:
            obs = yield self.quiet()
        yield from self.fade_start()
        for k in range(3):
            yield self.quiet() if k == 1 else self.weak()
        yield from self.fade_end(A_MAX)
        for k in range(4):
            yield self.fixed(largest[self.rng.randrange(len(largest))])
        self.done.add(self.b)
        yield from self.filler()

    def script_c(self):
        # A level above the long average, kept until the short average has
        # caught up with it. The context may arrive faded from earlier traffic.
        obs = yield self.strong(500, 900)
        level = min(A_MAX, max(self.rng.randint(500, 900), ceil_div(obs["L"], 200)))
        for k in range(40):
            obs = yield self.strong(max(8, level - 20), min(A_MAX, level + 20))
            if k >= 10 and not obs["faded"] and 256 * obs["F"] >= 7 * obs["L"]:
                break

        # slow decline, then a step to 0.55 of the long average
        for _ in range(6):
            level = level * 49 // 50
            obs = yield self.strong(level, level, "decline")
        level = max(8, ceil_div(11 * obs["L"], 20 * 256))
        for _ in range(8):
            yield self.strong(level, level, "step")
        self.done.add(self.c)
        yield from self.filler()

    # Run ----------------------------------------------------------------------
    def plan(self, beat, eng):
        """Context and main term of a sampled beat, set in both lanes."""
        rng = self.rng
        self.started = True
        ctx, word = beat
        if rng.random() < 0.1 and ctx not in self.ctxs:
            return beat
        if self.last in self.scripts and self.last not in self.pending and rng.random() < 0.08:
            x = self.last
        else:
            # A and B take turns until their scripts are done, C has every
            # fourth turn, or every second one once A or B is done
            self.turn += 1
            rota = [y for y in (self.a, self.b) if y not in self.done] or [self.a, self.b]
            if self.turn % 4 == 0 or len(rota) < 2 and self.turn % 2 == 0:
                rota = [self.c]
            rota = [y for y in rota if y not in self.pending] or [y for y in self.ctxs if y not in self.pending]
            x = rota[self.turn % len(rota)]
        level = 0 if eng.reinit_pending[x] else eng.level[x]
        fast, slow, faded = rls_ref.level_fields(level)
        main = self.steps[x].choose(fast, slow, faded)
        for shift in (0, 192):
            for part, value in enumerate(main):
                pos = shift + 48 + 12 * part
                word = (word & ~(0xFFF << pos)) | ((value & 0xFFF) << pos)
        return x, word

    def after_update(self, x, rec, n, eng, events, kernel_writes):
        """Advances the script of x and places pending operations in the update of another context."""
        rng = self.rng
        if not self.started:
            return
        for y, action in list(self.pending.items()):
            if y == x:
                continue
            m = max(n, eng.burst_end) + rng.randint(10, 100)
            while m in events or m in kernel_writes:
                m += 1
            if action == "write":
                kernel_writes[m] = (8 * y + rng.randrange(8), rng.getrandbits(28))
            else:
                events[m] = ("reinit", y)
            self.scheduled.append((m, action, y))
            del self.pending[y]
        self.last = x
        if x not in self.scripts:
            return
        fast, slow, faded = rls_ref.level_fields(rec["level"])
        obs = {"F": fast, "L": slow, "faded": faded, "L_in": rls_ref.level_fields(rec["level_in"])[1]}
        action = self.steps[x].action
        if self.steps[x].phase is not None:
            self.phases.setdefault(self.steps[x].phase, []).append(rec)
        self.steps[x] = self.scripts[x].send(obs)
        if action is not None:
            self.pending[x] = action


def level_cases(kept, director, out):
    """Counts the cases of the level rule met by the updates, and fails when one is missing."""
    cases = {name: 0 for name in (
        "faded", "held", "fade start", "fade end", "start -1..-64", "start +0..63", "end -1..-128",
        "end +0..127", "faded band", "L floor", "L decay", "quiet in fade", "quiet L kept",
        "reinit in fade", "write in fade", "interleaved", "held c'>=2", "held reinit", "limited",
        "raw 1024", "raw 1536", "3L>=2^19", "L>=2^18-2^12", "decline", "step")}
    fields = rls_ref.level_fields
    with open(os.path.join(out, "levels.txt"), "w") as f:
        for index, u in enumerate(kept):
            f_in, l_in, fd_in = fields(u["level_in"])
            fast, slow, faded = fields(u["level"])
            a = rls_ref.symbol_level(u["main"])
            raw = rls_ref.raw_level(u["main"])
            f.write(f"{index} {u['ctx']} {int(u['discard'])} {int(u['reinit'])} {int(u['quiet'])} "
                    f"{int(u['faded'])} {int(u['held'])} {u['level_in']:08x} {u['level']:08x}\n")
            cases["faded"] += faded
            cases["held"] += u["held"]
            if fd_in:
                cases["fade end"] += not faded
                margin = 128 * fast - 3 * l_in
                cases["end -1..-128"] += -128 <= margin < 0
                cases["end +0..127"] += 0 <= margin < 128
                cases["faded band"] += faded and 64 * fast >= l_in
                cases["3L>=2^19"] += 3 * l_in >= 1 << 19
                cases["L>=2^18-2^12"] += l_in >= L_NEAR_TOP
            else:
                cases["fade start"] += faded
                margin = 64 * fast - l_in
                cases["start -1..-64"] += -64 <= margin < 0
                cases["start +0..63"] += 0 <= margin < 64
            decay = l_in - l_in // 256 + a
            if not u["held"]:
                cases["L floor"] += 32 * fast > decay
                cases["L decay"] += decay > 32 * fast
            cases["quiet in fade"] += u["quiet"] and faded
            cases["quiet L kept"] += u["quiet"] and not faded and max(decay, 32 * fast) != l_in
            cases["reinit in fade"] += u["reinit"] and fields(u["level_old"])[2]
            cases["interleaved"] += not u["held"] and u["others_faded"] > 0
            cases["held c'>=2"] += u["held"] and u["c_new"] >= 1 << 27
            cases["held reinit"] += u["held"] and u["reinit"]
            cases["limited"] += raw > A_MAX
            cases["raw 1024"] += raw == A_MAX + 1
            cases["raw 1536"] += raw == RAW_MAX

    # a kernel write to a context in a fade, and the next update of it
    for m, action, y in director.scheduled:
        after = [u for u in kept if u["ctx"] == y and u["cycle"] > m]
        if action == "write" and after and fields(after[0]["level_in"])[2]:
            cases["write in fade"] += 1

    # the decline and the step of C hold nothing
    held_c = 0
    for phase in ("decline", "step"):
        for u in director.phases.get(phase, []):
            cases[phase] += 1
            held_c += u["held"]
    print("level cases: " + ", ".join(f"{name} {count}" for name, count in cases.items())
          + f"; contexts A B C {' '.join(map(str, director.ctxs))}, scripts done {len(director.done)}")
    missing = [name for name, count in cases.items() if count == 0]
    if len(director.done) < 3:
        missing.append("scripts done")
    if missing:
        sys.exit("level cases missing: " + ", ".join(missing))
    if held_c:
        sys.exit(f"context C held {held_c} updates of its decline and step")


# ----------------------------------------------------------------------------
# Error average: directed sampled symbols and errors
# ----------------------------------------------------------------------------
# In periods ERR_LO to ERR_HI, after the core resets, three other contexts
# P, Q and R take turns, with other contexts and back-to-back updates in
# between, so that the error words are carried through context switches.
# For each update of P, Q or R the director chooses the level a of the main
# term and the error level a_e from the level and error words the context
# will read, so that the new F, L and E meet a threshold of the error rule on
# a chosen side, exactly where the residues allow. It then sets the other
# seven terms of phi, from the w the update will start from, so that
# rnd(yw, 9) lies where d can reach the e wanted, and chooses d.
#
# P acquires to a count of 15, falls back to 0 at 8E = F, acquires again and
# locks in an update that raises L to 32F; locked, its level rises (L not
# raised) and then falls, with 5E at and below L/32 and F, untrusted runs
# with a quiet symbol, the flag cleared, and a re-initialization in an
# untrusted run. Q locks without the floor and toggles the flag on the F
# branch, has a kernel write and a fade in an untrusted run, recovers and
# meets the L branch. R takes errors at the limit of a_e and at the extremes
# of s28, is re-initialized, falls back at 8E = F at a count of 7, locks, and
# is set untrusted by errors at the extremes.
ERR_LO      = LEVEL_HI + 8
ERR_PERIODS = 200
ERR_HI      = ERR_LO + ERR_PERIODS
E_LSB       = 1 << rls_ref.E_SHIFT
S28_MIN     = -(1 << 27)
S28_MAX     = (1 << 27) - 1
E_BEYOND    = (1 << 27) + (1 << 25)                     # an e beyond s28, which saturates
LOCK        = rls_ref.LOCK_COUNT
E_MAX       = (1 << rls_ref.ERROR_BITS) - 1
EXTREME_E   = [("min", None), (None, "min"), ("min", "min"), ("max", "min"), ("max", None), (None, "max"),
               ("min", "max")]


def round_div(num, den):
    return (2 * num + den) // (2 * den)


def phi_word(phi):
    """Beat word with phi in both lanes."""
    lane = 0
    for k, (p_i, p_q) in enumerate(phi):
        lane |= ((p_i & 0xFFF) << (24 * k)) | ((p_q & 0xFFF) << (24 * k + 12))
    return lane | (lane << 192)


class ErrorDirector:
    def __init__(self, rng, ctxs):
        self.rng = rng
        self.p, self.q, self.r = ctxs
        self.ctxs = ctxs
        self.scripts = {self.p: self.script_p(), self.q: self.script_q(), self.r: self.script_r()}
        self.steps = {x: next(s) for x, s in self.scripts.items()}
        self.pending = {}
        self.done = set()
        self.turn = 0
        self.last = None
        self.active = True
        self.started = False
        self.planned = set()
        self.scheduled = []
        self.d_plan = {}
        self.aimed = 0
        self.unmet = 0
        self.missed = 0

    @staticmethod
    def state(level, error):
        fast, slow, faded = rls_ref.level_fields(level)
        e_avg, count, untrusted = rls_ref.error_fields(error)
        return {"level": level, "error": error, "F": fast, "L": slow, "faded": faded, "E": e_avg,
                "count": count, "untrusted": untrusted}

    # Levels a of the main term, as candidate lists, about the context's base ---
    def levels(self, lo, hi):
        opts = list(range(max(8, lo), min(A_MAX, hi) + 1)) or [max(8, min(A_MAX, lo))]
        self.rng.shuffle(opts)
        return opts

    def near(self, base):
        return lambda s: self.levels(base - 30, base + 30)

    def rise(self, base):
        return lambda s: self.levels(base + 30, base + 300)

    def fall(self, base):
        return lambda s: self.levels(base // 2, base - 20)

    def loud(self, base):
        return lambda s: self.levels(2 * base, 3 * base)

    def weak(self, base):
        return lambda s: self.levels(8, base // 8)

    def quiet(self):
        return lambda s: self.rng.sample(range(8), 8)

    # Targets: the span of the new E, from the new F and L ---------------------
    @staticmethod
    def branch(which, fast, slow):
        return which is None or (which == "F" and fast < slow // 32) or (which == "L" and fast > slow // 32)

    @staticmethod
    def below8(exact=False):
        return lambda f, l, s: None if f < 1 or (exact and f % 8 != 1) else ((f - 1) // 8,) * 2

    @staticmethod
    def at8(exact=False):
        return lambda f, l, s: None if exact and f % 8 else (ceil_div(f, 8),) * 2

    @staticmethod
    def low8():
        return lambda f, l, s: None if f < 1 else (0, (f - 1) // 8)

    def below5(self, which=None, exact=False):
        def span(f, l, s):
            m = min(f, l // 32)
            if not self.branch(which, f, l) or m < 1 or (exact and m % 5 != 1):
                return None
            return ((m - 1) // 5,) * 2
        return span

    def at5(self, which=None, exact=False):
        def span(f, l, s):
            m = min(f, l // 32)
            if not self.branch(which, f, l) or (exact and m % 5):
                return None
            return (ceil_div(m, 5),) * 2
        return span

    @staticmethod
    def low5():
        return lambda f, l, s: None if min(f, l // 32) < 1 else (0, (min(f, l // 32) - 1) // 5)

    @staticmethod
    def high5():
        return lambda f, l, s: (ceil_div(min(f, l // 32), 5), ceil_div(min(f, l // 32), 5) + 40)

    @staticmethod
    def any_e():
        return lambda f, l, s: (0, E_MAX)

    # Conditions on the level step ---------------------------------------------
    @staticmethod
    def floor_due(a, f, l, s):
        """32 F above the decayed L: the floor raises L unless the context is locked."""
        return 32 * f > s["L"] - s["L"] // 256 + a

    # Steps --------------------------------------------------------------------
    def want(self, opts, targets, pred=None, action=None, quiet=False, fade_ok=False):
        """A step whose a and a_e meet the first target that some a of opts can meet."""
        def choose(s):
            base_e = s["E"] - s["E"] // 8
            candidates = opts(s)
            nearest = (1 << 20, candidates[0], 0)
            for target in targets:
                for a in candidates:
                    level = rls_ref.level_step(s["level"], (2 * a, 0), s["error"])
                    fast, slow, faded = rls_ref.level_fields(level)
                    if faded and not fade_ok or pred is not None and not pred(a, fast, slow, s):
                        continue
                    span = target(fast, slow, s)
                    if span is None:
                        continue
                    lo, hi = max(span[0], base_e), min(span[1], base_e + A_MAX)
                    if lo <= hi:
                        return {"a": a, "quiet": quiet, "ae": self.rng.randint(lo, hi) - base_e, "aimed": True}
                    # out of reach in this update: as close as a_e can come
                    if span[0] > base_e + A_MAX:
                        nearest = min(nearest, (span[0] - base_e - A_MAX, a, A_MAX))
                    else:
                        nearest = min(nearest, (base_e - span[1], a, 0))
            return {"a": nearest[1], "quiet": quiet, "ae": nearest[2], "aimed": False}
        return Step(choose, action)

    def want_e(self, opts, kinds, action=None):
        """A step with the components of e at the extremes of s28 ("min", "max") or small (None)."""
        return Step(lambda s: {"a": opts(s)[0], "quiet": False, "e": kinds, "aimed": True}, action)

    def want_raw(self, opts, raw, action=None):
        """A step with the error level raw before its limit."""
        return Step(lambda s: {"a": opts(s)[0], "quiet": False, "raw": raw, "aimed": True}, action)

    # e, phi and d ---------------------------------------------------------------
    def split(self, raw):
        """Error levels (eI', eQ') in either order with max + floor(min / 2) = raw."""
        rng = self.rng
        m1, m2 = raw, 0
        for _ in range(20):
            hi = rng.randint(ceil_div(2 * raw, 3), raw)
            lo = 2 * (raw - hi) + rng.randint(0, 1)
            if lo > hi:
                lo = 2 * (raw - hi)
            if lo <= hi <= 2047 and hi + lo // 2 == raw:
                m1, m2 = hi, lo
                break
        return [m1, m2] if rng.random() < 0.5 else [m2, m1]

    def goal(self, spec):
        """A target e, and a check of the e formed."""
        rng = self.rng

        def level_e(m):
            return rng.choice([1, -1]) * (m * E_LSB + E_LSB // 2 + rng.randint(-E_LSB // 8, E_LSB // 8))

        if "e" in spec:
            goal, want = [], []
            for kind in spec["e"]:
                if kind == "min":
                    goal.append(-E_BEYOND)
                    want.append(lambda v: v == S28_MIN)
                elif kind == "max":
                    goal.append(E_BEYOND)
                    want.append(lambda v: v == S28_MAX)
                else:
                    goal.append(level_e(rng.randint(0, 300)))
                    want.append(lambda v: abs(v) < 301 * E_LSB)
            return goal, lambda e: want[0](e[0]) and want[1](e[1])
        raw = spec.get("raw", spec.get("ae"))
        goal = [level_e(m) for m in self.split(raw)]
        if "raw" in spec:
            return goal, lambda e: rls_ref.raw_error_level(e) == raw
        return goal, lambda e: rls_ref.error_level(e) == raw

    def realize(self, w, main, spec):
        """phi (main term given) and d for which e = d 2^15 - rnd(yw, 9) meets the spec."""
        rng = self.rng
        for _ in range(40):
            goal, check = self.goal(spec)
            d0 = (rng.randint(-1800, 1800), rng.randint(-1800, 1800))
            want_y = [(d0[c] << 15) - goal[c] for c in range(2)]       # rnd(yw, 9), frac 24
            phi = [(rng.randint(-64, 64), rng.randint(-64, 64)) for _ in range(8)]
            phi[2] = main
            terms = [k for k in range(8) if k != 2]
            terms.sort(key=lambda k: -(w[k][0] ** 2 + w[k][1] ** 2) * rng.uniform(0.7, 1.3))
            for k in terms:
                phi[k] = (0, 0)
                y_i = sum(w[n][0] * phi[n][0] - w[n][1] * phi[n][1] for n in range(8))
                y_q = sum(w[n][0] * phi[n][1] + w[n][1] * phi[n][0] for n in range(8))
                r_i, r_q = (want_y[0] << 9) - y_i, (want_y[1] << 9) - y_q
                w_i, w_q = w[k]
                norm = w_i * w_i + w_q * w_q
                if norm == 0:
                    continue
                p_i = round_div(r_i * w_i + r_q * w_q, norm)
                p_q = round_div(r_q * w_i - r_i * w_q, norm)
                phi[k] = (max(-2048, min(2047, p_i)), max(-2048, min(2047, p_q)))
            y = rls_ref.kernel_output(w, phi)
            d = tuple(max(-2048, min(2047, round_div(goal[c] + y[c], 1 << 15))) for c in range(2))
            e = rls_ref.kernel_error(w, phi, d)
            if check(e):
                return phi, d, True
        return phi, d, False

    # Run ----------------------------------------------------------------------
    def plan(self, beat, eng, j, working_w):
        """Context, phi of a sampled beat (both lanes), and its d."""
        rng = self.rng
        self.started = True
        ctx, word = beat
        if len(self.done) == len(self.ctxs) or rng.random() < 0.1 and ctx not in self.ctxs:
            return beat
        if self.last in self.ctxs and self.last not in self.pending and rng.random() < 0.1:
            x = self.last
        else:
            self.turn += 1
            rota = ([y for y in self.ctxs if y not in self.done and y not in self.pending]
                    or [y for y in self.ctxs if y not in self.pending])
            if not rota:
                return beat
            x = rota[self.turn % len(rota)]
        reinit = eng.reinit_pending[x]
        _, restore = working_w(x)
        written = not reinit and restore and eng.wlow_zero[x]
        s = self.state(0 if reinit else eng.level[x],
                       0 if reinit else rls_ref.kernel_write_error(eng.level[x]) if written else eng.error[x])
        spec = self.steps[x].choose(s)
        main = main_for(rng, spec["a"], spec["quiet"])
        w, _ = working_w(x)
        phi, d, ok = self.realize(w, main, spec)
        self.aimed += 1
        self.unmet += not (ok and spec["aimed"])
        self.d_plan[j] = (x, d, w)
        return x, phi_word(phi)

    def after_update(self, x, rec, n, eng, events, kernel_writes):
        """Advances the script of x and places pending operations in the update of another context."""
        rng = self.rng
        if not self.started:
            return
        for y, action in list(self.pending.items()):
            if y == x:
                continue
            m = max(n, eng.burst_end) + rng.randint(10, 100)
            while m in events or m in kernel_writes:
                m += 1
            if action == "write":
                kernel_writes[m] = (8 * y + rng.randrange(8), rng.getrandbits(28))
            else:
                events[m] = ("reinit", y)
            self.scheduled.append((m, action, y))
            del self.pending[y]
        self.last = x
        if x not in self.scripts or not rec["directed"]:
            return
        obs = self.state(rec["level"], rec["error"])
        obs["held"] = rec["held"]
        obs["swelled"] = rec["swelled"]
        action = self.steps[x].action
        self.steps[x] = self.scripts[x].send(obs)
        if action is not None:
            self.pending[x] = action

    # Scripts --------------------------------------------------------------------
    def acquire(self, base, target):
        """Updates with 8E < F until count reaches target, some with 8E = F - 1."""
        obs = None
        for k in range(3 * LOCK):
            fns = [self.below8(True), self.below8()] if k % 3 == 0 else [self.low8()]
            obs = yield self.want(self.near(base), fns)
            if obs["count"] >= target:
                break
        return obs

    def lock(self, base, floor=False):
        """Acquires to a count of 15, then locks, in an update that raises L to 32F when floor."""
        obs = None
        for _ in range(4):
            obs = yield from self.acquire(base, LOCK - 1)
            if obs["count"] != LOCK - 1:
                continue
            obs = yield self.want(self.rise(base) if floor else self.near(base),
                                  [self.below8(True), self.below8()], self.floor_due if floor else None)
            if obs["count"] >= LOCK:
                break
        return obs

    def filler(self, base):
        while True:
            yield self.want(self.near(base), [self.any_e()])

    def script_p(self):
        base = self.rng.randint(350, 700)
        near = self.near(base)
        yield from self.acquire(base, LOCK - 1)
        yield self.want(near, [self.at8(True), self.at8()])                       # count 15 -> 0
        yield from self.lock(base, floor=True)
        # locked, the level rising: L not raised to 32F, the L branch of the bound
        yield self.want(self.rise(base), [self.below5("L", True), self.below5("L")], self.floor_due)
        yield self.want(self.rise(base), [self.at5("L", True), self.at5("L")])    # untrusted
        yield self.want(near, [self.high5()])                                     # held
        yield self.want(self.quiet(), [self.high5()], quiet=True)                 # held, quiet
        yield self.want(near, [self.below5(None, True), self.below5()])           # held, cleared
        yield self.want(near, [self.low5()])                                      # resumed
        # the level falling: the F branch
        for _ in range(4):
            obs = yield self.want(self.fall(base), [self.below5("F", True), self.below5("F")])
            if obs["F"] < obs["L"] // 32:
                break
        yield self.want(self.fall(base), [self.at5("F", True), self.at5("F")])    # untrusted
        yield self.want(near, [self.high5()], action="reinit")                    # held, re-initialized
        yield self.want(near, [self.low8()])                                      # fresh, not held
        yield self.want(near, [self.low8()])
        self.done.add(self.p)
        yield from self.filler(base)

    def script_q(self):
        base = self.rng.randint(350, 700)
        near = self.near(base)
        yield from self.lock(base)
        # the F branch, the flag set and cleared twice
        for _ in range(2):
            yield self.want(near, [self.below5("F", True), self.below5("F")])
            yield self.want(near, [self.at5("F", True), self.at5("F")])            # untrusted
            yield self.want(near, [self.below5(None, True), self.below5()])        # held, cleared
            yield self.want(near, [self.low5()])                                   # resumed
        # a kernel write in an untrusted run clears the error word, and the context locks again
        yield self.want(near, [self.at5(None, True), self.at5()])
        yield self.want(near, [self.high5()], action="write")
        yield from self.lock(base)
        yield self.want(near, [self.at5(None, True), self.at5()])
        yield self.want(near, [self.high5()])
        # weak symbols: faded and untrusted
        for _ in range(8):
            obs = yield self.want(self.weak(base), [self.high5()], fade_ok=True)
            if obs["faded"]:
                break
        yield self.want(self.weak(base), [self.high5()], fade_ok=True)
        # the level back: the fade ends, the error falls below the bound
        for _ in range(24):
            obs = yield self.want(near, [self.low5()], fade_ok=True)
            if not (obs["untrusted"] or obs["faded"]):
                break
        yield self.want(near, [self.low5()])
        # the L branch
        for _ in range(2):
            yield self.want(self.rise(base), [self.below5("L", True), self.below5("L")], self.floor_due)
            yield self.want(self.rise(base), [self.at5("L", True), self.at5("L")])
            yield self.want(near, [self.below5(None, True), self.below5()])
            yield self.want(near, [self.low5()])
        # a swell: held with L frozen, then the level back
        for _ in range(12):
            obs = yield self.want(self.loud(base), [self.low5()])
            if obs["swelled"]:
                break
        yield self.want(self.loud(base), [self.low5()])
        for _ in range(24):
            obs = yield self.want(near, [self.low5()])
            if not (obs["swelled"] or obs["untrusted"] or obs["faded"]):
                break
        self.done.add(self.q)
        yield from self.filler(base)

    def script_r(self):
        base = self.rng.randint(350, 700)
        near = self.near(base)
        yield self.want(near, [self.low8()])
        # errors at the extremes of s28 and at the limit of a_e
        for kinds in EXTREME_E:
            yield self.want_e(near, kinds)
        for raw in (1023, 1024, 1535, 1023):
            yield self.want_raw(near, raw)
        yield self.want_raw(near, 3 * 1023 // 2, action="reinit")
        # acquisition, back to 0 at 8E = F from a count of 7, lock
        yield self.want(near, [self.low8()])
        yield from self.acquire(base, 7)
        yield self.want(near, [self.at8(True), self.at8()])
        yield from self.lock(base)
        yield self.want(near, [self.low5()])
        # errors at the extremes: untrusted, held
        yield self.want_e(near, ("min", None))
        yield self.want_e(near, ("max", "min"))
        yield self.want_raw(near, 1024)
        yield self.want_e(near, (None, "min"), action="reinit")
        yield self.want(near, [self.low8()])
        self.done.add(self.r)
        yield from self.filler(base)


def error_cases(kept, director, out):
    """Counts the cases of the error rule met by the updates, and fails when one is missing."""
    cases = {name: 0 for name in (
        "locked", "count 15 reset", "count 15 lock", "8E-F -1", "8E-F 0", "8E-F -8..-1", "8E-F 0..7",
        "unlocked 5E>=m", "5E-m -1 F", "5E-m 0 F", "5E-m -5..-1 F", "5E-m 0..4 F", "5E-m -1 L", "5E-m 0 L",
        "5E-m -5..-1 L", "5E-m 0..4 L", "untrusted set", "untrusted held", "untrusted kept", "untrusted cleared",
        "untrusted resumed", "untrusted L frozen", "quiet untrusted", "faded untrusted", "held c'>=2 untrusted",
        "L floor", "L floor count 15", "no floor locked", "ae raw 1023", "ae raw 1024", "ae limited",
        "e -2^27 I", "e -2^27 Q", "e 2^27-1", "E>=4096", "reinit untrusted", "write untrusted",
        "switch untrusted", "back-to-back untrusted", "switch locked", "swelled held", "swelled L frozen")}
    lf, ef = rls_ref.level_fields, rls_ref.error_fields
    last = {}
    with open(os.path.join(out, "errors.txt"), "w") as f:
        for index, u in enumerate(kept):
            f_in, l_in, _ = lf(u["level_in"])
            fast, slow, faded = lf(u["level"])
            e_in, cnt_in, untr_in = ef(u["error_in"])
            e_avg, cnt, untr = ef(u["error"])
            a = rls_ref.symbol_level(u["main"])
            raw_e = rls_ref.raw_error_level(u["e"])
            f.write(f"{index} {u['ctx']} {int(u['discard'])} {int(u['reinit'])} {int(u['quiet'])} "
                    f"{int(u['faded'])} {int(u['untrusted'])} {int(u['held'])} {u['level']:08x} "
                    f"{u['error_in']:05x} {u['error']:05x} {raw_e}\n")
            m = min(fast, slow // 32)
            if cnt_in >= LOCK:
                cases["locked"] += 1
                margin = 5 * e_avg - m
                for which, on in (("F", fast < slow // 32), ("L", fast > slow // 32)):
                    if on:
                        cases[f"5E-m -1 {which}"] += margin == -1
                        cases[f"5E-m 0 {which}"] += margin == 0
                        cases[f"5E-m -5..-1 {which}"] += -5 <= margin < 0
                        cases[f"5E-m 0..4 {which}"] += 0 <= margin < 5
                cases["switch locked"] += u["prev_ctx"] != u["ctx"]
            else:
                margin = 8 * e_avg - fast
                cases["count 15 reset"] += cnt_in == LOCK - 1 and cnt == 0
                cases["count 15 lock"] += cnt_in == LOCK - 1 and cnt == LOCK
                cases["8E-F -1"] += margin == -1
                cases["8E-F 0"] += margin == 0
                cases["8E-F -8..-1"] += -8 <= margin < 0
                cases["8E-F 0..7"] += 0 <= margin < 8
                cases["unlocked 5E>=m"] += 5 * e_avg >= m
            if untr_in:
                cases["untrusted held"] += not (u["quiet"] or u["faded"])
                cases["untrusted kept"] += untr
                cases["untrusted cleared"] += not untr
                cases["quiet untrusted"] += u["quiet"]
                cases["faded untrusted"] += u["faded"]
                cases["held c'>=2 untrusted"] += u["c_new"] >= 1 << 27
                cases["switch untrusted"] += u["prev_ctx"] != u["ctx"]
                cases["back-to-back untrusted"] += u["prev_ctx"] == u["ctx"]
                cases["untrusted L frozen"] += (not (u["quiet"] or u["faded"]) and slow == l_in
                                                and max(l_in - l_in // 256 + a, 32 * fast) != l_in)
            else:
                cases["untrusted set"] += untr
            prev = last.get(u["ctx"])
            cases["untrusted resumed"] += (not u["held"] and not u["reinit"] and prev is not None
                                           and ef(prev["error_in"])[2] and not ef(prev["error"])[2])
            last[u["ctx"]] = u
            decay = l_in - l_in // 256 + a
            if not u["held"] and 32 * fast > decay:
                if cnt_in < LOCK:
                    cases["L floor"] += 1
                    cases["L floor count 15"] += cnt_in == LOCK - 1
                else:
                    cases["no floor locked"] += 1
            cases["ae raw 1023"] += raw_e == A_MAX
            cases["ae raw 1024"] += raw_e == A_MAX + 1
            cases["ae limited"] += raw_e > A_MAX + 1
            cases["e -2^27 I"] += u["e"][0] == S28_MIN
            cases["e -2^27 Q"] += u["e"][1] == S28_MIN
            cases["e 2^27-1"] += S28_MAX in u["e"]
            cases["E>=4096"] += e_avg >= 1 << 12
            cases["reinit untrusted"] += u["reinit"] and ef(u["error_old"])[2]
            cases["swelled held"] += u["swelled"] and u["held"] and not (u["quiet"] or u["faded"] or untr_in)
            cases["swelled L frozen"] += u["swelled"] and slow == l_in and l_in - l_in // 256 + a != l_in

    # a kernel write to a context in an untrusted run clears its error word for the next update
    for m, action, y in director.scheduled:
        after = [u for u in kept if u["ctx"] == y and u["cycle"] > m]
        if (action == "write" and after and ef(after[0]["error_old"])[2] and after[0]["restore"]
                and after[0]["error_in"] == rls_ref.kernel_write_error(after[0]["level_in"])):
            cases["write untrusted"] += 1
    print("error cases: " + ", ".join(f"{name} {count}" for name, count in cases.items())
          + f"; contexts P Q R {' '.join(map(str, director.ctxs))}, scripts done {len(director.done)}, "
          f"steps {director.aimed}, off target {director.unmet}, w not as planned {director.missed}")
    missing = [name for name, count in cases.items() if count == 0]
    if len(director.done) < len(director.ctxs):
        missing.append("scripts done")
    if director.missed:
        missing.append("w as planned")
    if missing:
        sys.exit("error cases missing: " + ", ".join(missing))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--updates", type=int, default=ERR_HI + 16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    sc, cycles, beats = build(args.seed, args.updates)
    rng = sc.rng
    kernel_init = [rng.getrandbits(28) for _ in range(64)]

    # First pass: find the sampling edges, so that events can be placed
    # relative to them (sample, publication and quiet cycles).
    n_cycles = len(cycles)
    edge_cycle = []
    for n, cyc in enumerate(cycles):
        if cyc["beat"]:
            edge_cycle.append(n)
    period_cycles = [edge_cycle[j + 10] for j in range(0, len(edge_cycle) - 10, PERIOD)]

    # Configuration over time
    adapt = [1] * n_cycles
    mu = [MU_LAMBDA] * n_cycles
    delta = [1 << 24] * n_cycles
    # no sample near the end, so that every update completes in the run
    for n in range(max(0, n_cycles - 2500), n_cycles):
        adapt[n] = 0
    off_start = period_cycles[len(period_cycles) // 2] - 30
    for n in range(off_start, min(n_cycles, off_start + 500)):
        adapt[n] = 0
    for p_index, start in enumerate(period_cycles[:-1]):
        end = period_cycles[p_index + 1]
        r = rng.random()
        if r < 0.15:
            value = rng.choice([int(1.5 * ONE), int(1.9 * ONE), (1 << 28) - 1])
            for n in range(start - 5, end - 5):
                if 0 <= n < n_cycles:
                    mu[n] = value
        r = rng.random()
        if r < 0.12:
            value = rng.choice([(1 << 27) - 1, -(1 << 27) & 0xFFFFFFF, -(1 << 24) & 0xFFFFFFF, 1 << 27 >> 1])
            for n in range(start - 5, end - 5):
                if 0 <= n < n_cycles:
                    delta[n] = value

    # Events: re-initializations (anywhere, also on sample and publication
    # cycles) and kernel writes (away from publication bursts)
    events = {}
    kernel_writes = {}
    ssat_clear = set()
    fetch_busy = [0] * n_cycles
    reset_at = None
    level_on = len(period_cycles) > LEVEL_HI + 12
    reset_period = LEVEL_HI + 1 if level_on else len(period_cycles) * 3 // 4
    for p_index, start in enumerate(period_cycles[1:-2], start=1):
        r = rng.random()
        if r < 0.08:
            events[start] = ("reinit", rng.randrange(8))
        elif r < 0.14:
            events[start + rng.randint(1, 150)] = ("reinit", rng.randrange(8))
        elif r < 0.22:
            n = start + rng.randint(100, 150)
            kernel_writes[n] = (rng.randrange(64), rng.getrandbits(28))
        if rng.random() < 0.2:
            ssat_clear.add(start - 2)
        if rng.random() < 0.3:
            n = start + rng.randint(0, 20)
            while n < start + 120:
                for m in range(n, n + 8):
                    if m < n_cycles:
                        fetch_busy[m] = 1
                n += rng.choice([10, 12, 20, 30])
        if p_index == reset_period and reset_at is None:
            reset_at = start + 70
    if reset_at is not None:
        kernel_writes = {n: v for n, v in kernel_writes.items() if n < reset_at - 200}
    # Targeted cases around the sample edge S of period p and its context X.
    # An operation at S is ordered before the sample and the publication, so
    # a re-initialization at S stops the publication of X and is taken by the
    # new update. One after S, up to the publication edge, discards. A kernel
    # write at S is only placed where the update of period p - 1 has been
    # discarded, because the block grants none beside a due publication.
    def sampled_ctx(p):
        return beats[PERIOD * p][0]

    def reinit_at(n, ctx):
        kernel_writes.pop(n, None)
        events[n] = ("reinit", ctx)

    def write_at(n, ctx):
        events.pop(n, None)
        kernel_writes[n] = (8 * ctx + rng.randrange(8), rng.getrandbits(28))

    if len(period_cycles) > 20:
        reinit_at(period_cycles[5], sampled_ctx(4))
        reinit_at(period_cycles[11], sampled_ctx(11))
        reinit_at(period_cycles[14] + 60, sampled_ctx(14))
        write_at(period_cycles[8] + 120, sampled_ctx(8))
        reinit_at(period_cycles[17], sampled_ctx(16))

    if len(period_cycles) > 50:
        reinit_at(period_cycles[35] - 1, sampled_ctx(35))
        reinit_at(period_cycles[36] + 1, sampled_ctx(36))
        # X is also sampled two periods before, and the discarded update is of
        # another context, so that the low-bit flag of X is clear until the
        # write at S sets it.
        x = sampled_ctx(39)
        beats[PERIOD * 37] = (x, beats[PERIOD * 37][1])
        beats[PERIOD * 38] = ((x + 3) % 8, beats[PERIOD * 38][1])
        reinit_at(period_cycles[38] + 40, sampled_ctx(38))
        write_at(period_cycles[39], x)
        write_at(period_cycles[42] - 1, sampled_ctx(42))
        reinit_at(period_cycles[43] + 40, sampled_ctx(43))
        write_at(period_cycles[44] + 1, sampled_ctx(44))
        reinit_at(period_cycles[45] + 40, sampled_ctx(45))
        write_at(period_cycles[46], (sampled_ctx(46) + 1) % 8)

    # Bound of the renormalization: re-initializations with c' at the top of
    # u28 and a diagonal beyond, at and just inside the s27 range. The
    # contexts keep the large diagonal into their next updates.
    if len(period_cycles) > 32:
        bound_deltas = ((1 << 27) - 1, 1 << 26, (1 << 26) - 1, -(1 << 26))
        for p, value in zip((20, 23, 26, 29), bound_deltas):
            events[period_cycles[p] - 20] = ("reinit", sampled_ctx(p))
            for n in range(period_cycles[p] - 5, period_cycles[p + 1] - 5):
                mu[n] = (1 << 28) - 1
                delta[n] = value & 0xFFFFFFF

    # Quiet sampled symbols: main terms on either side of the power bound of
    # 2^8 in both lanes, some with c' at the top of u28 or a re-initialization.
    if len(period_cycles) > 50:
        mains = [(15, 5), (16, 0), (-11, 11), (12, -11), (0, 0), (0, -16), (-15, -5), (1, -1),
                 (-16, 0), (11, -11), (4, 15), (-5, -15)]
        for p, main in zip((9, 12, 15, 16, 18, 19, 21, 22, 24, 25, 40, 41), mains):
            ctx, word = beats[PERIOD * p]
            for lane in range(2):
                for part, value in enumerate(main):
                    shift = 192 * lane + 48 + 12 * part
                    word = (word & ~(0xFFF << shift)) | ((value & 0xFFF) << shift)
            beats[PERIOD * p] = (ctx, word)
        for p in (15, 18, 22, 40):
            for n in range(period_cycles[p] - 5, period_cycles[p + 1] - 5):
                mu[n] = (1 << 28) - 1
        events[period_cycles[16] - 20] = ("reinit", sampled_ctx(16))
        events[period_cycles[41] - 20] = ("reinit", sampled_ctx(41))

    # Level averages: three contexts directed in periods LEVEL_LO to LEVEL_HI,
    # kept free of random operations, and c' at the top of u28 in some of
    # those periods, so that held updates meet the renormalization.
    director = None
    if level_on:
        director = Director(rng, rng.sample(range(8), 3))
        lo_cycle = period_cycles[LEVEL_LO] - 200
        hi_cycle = period_cycles[LEVEL_HI]
        for n in [n for n, ev in events.items() if lo_cycle <= n <= hi_cycle and ev[1] in director.ctxs]:
            del events[n]
        for n in [n for n, kw in kernel_writes.items() if lo_cycle <= n <= hi_cycle and kw[0] >> 3 in director.ctxs]:
            del kernel_writes[n]
        for p in range(LEVEL_LO, LEVEL_HI):
            if rng.random() < 0.15:
                for n in range(period_cycles[p] - 5, period_cycles[p + 1] - 5):
                    mu[n] = (1 << 28) - 1

    # Error average: three other contexts directed in periods ERR_LO to
    # ERR_HI, after the core resets, likewise kept free of random operations.
    err_on = level_on and len(period_cycles) > ERR_HI + 12
    err_director = None
    if err_on:
        err_director = ErrorDirector(random.Random(rng.getrandbits(32)), rng.sample(range(8), 3))
        lo_cycle = period_cycles[ERR_LO] - 200
        hi_cycle = period_cycles[ERR_HI]
        for n in [n for n, ev in events.items() if lo_cycle <= n <= hi_cycle and ev[1] in err_director.ctxs]:
            del events[n]
        for n in [n for n, kw in kernel_writes.items()
                  if lo_cycle <= n <= hi_cycle and kw[0] >> 3 in err_director.ctxs]:
            del kernel_writes[n]
        for p in range(ERR_LO, ERR_HI):
            if rng.random() < 0.1:
                for n in range(period_cycles[p] - 5, period_cycles[p + 1] - 5):
                    mu[n] = (1 << 28) - 1

    # ------------------------------------------------------------------------
    # Cycle loop
    # ------------------------------------------------------------------------
    eng = Engine(kernel_init)
    updates = []
    pubs = []
    stim = []
    d_due = {}
    pending_record = None
    since_pub = 0
    seen_pub = False
    model_checked = 0
    resets = [] if reset_at is None else [reset_at]
    period_seen = []
    operations = []

    # Last cycle of the publication burst from edge n, eight granted words.
    # The fetch holds the memory in busy cycles, except while rst_timed is
    # asserted in the cycle after a reset edge.
    def burst_end(n):
        words = 0
        m = n
        while True:
            held = m < n_cycles and fetch_busy[m] and (m - 1) not in resets
            if not held:
                words += 1
                if words == 8:
                    return m
            m += 1

    # w that an update of x sampled now starts from, and whether it is restored
    def working_w(x):
        if eng.work_valid and eng.work_ctx == x:
            return list(eng.w), False
        w = []
        for k in range(8):
            word = eng.kernel[8 * x + k]
            lo = 0 if eng.wlow_zero[x] else eng.low[x][k]
            w.append(((s14(word) << 14) | (lo & 0x3FFF), (s14(word >> 14) << 14) | ((lo >> 14) & 0x3FFF)))
        return w, True

    for n in range(n_cycles):
        line = {"rst": 0, "beat_en": 0, "s10_valid": 0, "ctx": 0, "phi": 0, "d_valid": 0, "d": 0,
                "ev_kw": 0, "ev_ri": 0, "ev_ctx": 0, "kw_addr": 0, "kw_data": 0,
                "adapt": adapt[n], "mu": mu[n], "delta": delta[n],
                "clr": 1 if n in ssat_clear else 0, "busy": fetch_busy[n],
                "exp_smp": 0, "exp_lane": 0}

        if n in resets:
            line["rst"] = 1
            if director is not None:
                director.active = False
            if err_director is not None and err_director.started:
                err_director.active = False
            if pending_record is not None and n - pending_record["cycle"] < 170:
                pending_record["aborted"] = True
            eng.reset()
            since_pub = 0
            seen_pub = False
            pending_record = None
            d_due = {}
            stim.append(line)
            continue

        # status interval counter (saturating, reloaded at a publication)
        if since_pub != 0xFFFFFFFF:
            since_pub += 1

        # S10 holds beat (edges - 10), also in cycles without an edge
        j = eng.edges - 10
        if (director is not None and director.active and j >= 0 and j % PERIOD == 0
                and LEVEL_LO <= j // PERIOD < LEVEL_HI and j not in director.planned):
            director.planned.add(j)
            beats[j] = director.plan(beats[j], eng)
        if (err_director is not None and err_director.active and j >= 0 and j % PERIOD == 0
                and period_cycles[ERR_LO] <= n < period_cycles[ERR_HI] and j not in err_director.planned
                and len(resets) == 3 and n > resets[-1] + PERIOD):
            err_director.planned.add(j)
            beats[j] = err_director.plan(beats[j], eng, j, working_w)
        if cycles[n]["beat"]:
            line["beat_en"] = 1
        if j >= 0:
            line["s10_valid"] = 1
            line["ctx"], line["phi"] = beats[j]
        if n in d_due:
            line["d_valid"] = 1
            line["d"] = d_due.pop(n)

        edge = line["beat_en"] and line["s10_valid"]
        period_edge = edge and eng.count == 0
        due = period_edge and eng.pending and not eng.discard
        if period_edge:
            period_seen.append(n)

        # A second core reset is asserted at the first publication edge after
        # the first. The publication is still made, and its burst runs on in
        # the reset ahead of a fetch.
        pub_reset = due and len(resets) == 1 and n > resets[0] and line["adapt"] == 1
        if pub_reset:
            line["rst"] = 1
            resets.append(n)
            for m in range(n + 1, min(n_cycles, n + 4)):
                fetch_busy[m] = 1

        # operation performed at this edge
        ev = None if pub_reset else events.get(n)
        kw = None if pub_reset else kernel_writes.get(n)
        ev_ctx = None
        if kw is not None and ev is None:
            addr, data = kw
            if due or n <= eng.burst_end:
                sys.exit(f"kernel write at cycle {n} while a publication holds the kernel memory")
            line["ev_kw"] = 1
            line["kw_addr"] = addr
            line["kw_data"] = data
            eng.kernel[addr] = data
            ev_ctx = addr >> 3
        elif ev is not None:
            line["ev_ri"] = 1
            ev_ctx = ev[1]
            eng.reinit_pending[ev_ctx] = True
        if ev_ctx is not None:
            operations.append((n, "write" if line["ev_kw"] else "reinit"))
            line["ev_ctx"] = ev_ctx
            eng.wlow_zero[ev_ctx] = True
            if eng.work_ctx == ev_ctx:
                eng.work_valid = False
            if eng.pub_ctx == ev_ctx:
                eng.pub_valid = False
            if eng.pending and eng.upd_ctx == ev_ctx:
                eng.discard = True
                if pending_record is not None:
                    pending_record["discard"] = True

        if line["beat_en"]:
            eng.edges += 1

        if edge:
            if eng.count == 0:
                # publication first
                if eng.pending:
                    if not eng.discard:
                        kern = []
                        for k in range(8):
                            wi, wq = eng.w[k]
                            kern.append(((wq >> 14) & 0x3FFF) << 14 | ((wi >> 14) & 0x3FFF))
                        for k in range(8):
                            eng.kernel[8 * eng.upd_ctx + k] = kern[k]
                        eng.pub_valid = True
                        eng.pub_ctx = eng.upd_ctx
                        eng.pub_kernel = kern
                        eng.pub_count = (eng.pub_count + 1) & 0xFFFFFFFF
                        if seen_pub and since_pub > eng.max_interval:
                            eng.max_interval = since_pub
                        since_pub = 0
                        seen_pub = True
                        pubs.append((n, eng.upd_ctx, kern, True))
                        # A third core reset comes in the second cycle of a
                        # burst, with the fetch holding the memory, so that
                        # the word of that cycle waits for rst_timed.
                        if len(resets) == 2 and n > resets[1] and n + 1 < n_cycles:
                            resets.append(n + 1)
                            fetch_busy[n + 1] = 1
                        eng.burst_end = burst_end(n)
                    eng.pending = False
                if line["adapt"] and pub_reset:
                    line["exp_smp"] = 1
                    line["exp_lane"] = eng.lane
                elif line["adapt"]:
                    x = line["ctx"]
                    line["exp_smp"] = 1
                    line["exp_lane"] = eng.lane
                    lane_phi = (line["phi"] >> (192 * eng.lane)) & ((1 << 192) - 1)
                    phi = []
                    for k in range(8):
                        pi = (lane_phi >> (24 * k)) & 0xFFF
                        pq = (lane_phi >> (24 * k + 12)) & 0xFFF
                        phi.append((pi - 4096 if pi & 0x800 else pi, pq - 4096 if pq & 0x800 else pq))
                    # d arrives two cycles after the ninth following edge
                    m = n + 1
                    edges_seen = 0
                    while m < n_cycles:
                        if cycles[m]["beat"]:
                            edges_seen += 1
                            if edges_seen == 9:
                                break
                        m += 1
                    d = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    if rng.random() < 0.1:
                        d = (rng.choice([-2048, 2047]), rng.choice([-2048, 2047]))
                    # the error director chooses d with phi, from the w it expects
                    planned = None if err_director is None else err_director.d_plan.pop(j, None)
                    if planned is not None and planned[0] == x:
                        d = planned[1]
                    d_due[m + 2] = ((d[1] & 0xFFF) << 12) | (d[0] & 0xFFF)
                    reinit = eng.reinit_pending[x]
                    w, restore = working_w(x)
                    # A kernel write since the context's last update clears its error word
                    cleared = restore and eng.wlow_zero[x]
                    if restore:
                        eng.wlow_zero[x] = False
                    if planned is not None and (planned[0] != x or planned[2] != w):
                        err_director.missed += 1
                    eng.reinit_pending[x] = False
                    mu_v = line["mu"]
                    delta_v = line["delta"] - (1 << 28) if line["delta"] & (1 << 27) else line["delta"]
                    level_in = 0 if reinit else eng.level[x]
                    error_in = (0 if reinit else rls_ref.kernel_write_error(eng.level[x]) if cleared
                                else eng.error[x])
                    S_new, c_new, w_new, level_new, error_new, info = rls_ref.update(
                        eng.S[x], eng.c[x], w, phi, d, mu_v, delta_v, reinit, eng.level[x], error_in)
                    clamp, sat = info["clamp"], info["saturated"]
                    if model_rls is not None:
                        start_S = model_rls.initial_matrix(delta_v) if reinit else eng.S[x]
                        start_c = ONE if reinit else eng.c[x]
                        fast, slow, faded = rls_ref.level_fields(level_in)
                        e_avg, count, untrusted = rls_ref.error_fields(error_in)
                        m_level = model_rls.level_step(model_rls.Level(fast, slow, bool(faded), e_avg, count,
                                                                       bool(untrusted), False,
                                                                       rls_ref.error_age(error_in)), phi)
                        assert model_rls.level_word(m_level) == level_new, f"model level differs at cycle {n}"
                        m_step = model_rls.rls_matrix_step(start_S, start_c, phi, mu_v, reinit,
                                                           model_rls.holds(m_level))
                        m_e, m_w = model_rls.rls_kernel_step(w, phi, d, m_step.k,
                                                             model_rls.kernel_holds(m_level) and not m_step.held)
                        m_level = model_rls.trust_step(m_level, m_e)
                        assert model_rls.error_word(m_level) == error_new, f"model error word differs at cycle {n}"
                        assert (m_step.matrix, m_step.scale, m_w) == (S_new, c_new, w_new), f"model differs at cycle {n}"
                        assert (m_step.flags.gamma_clamp, m_step.flags.ssat) == (clamp, sat), \
                            f"model flags differ at cycle {n}"
                        model_checked += 1
                    level_old = eng.level[x]
                    error_old = eng.error[x]
                    eng.error[x] = error_new
                    eng.S[x] = S_new
                    eng.c[x] = c_new
                    eng.w = w_new
                    eng.low[x] = [rls_ref.low_bits(wk) for wk in w_new]
                    eng.level[x] = level_new
                    if clamp and eng.clamps != 0xFFFF:
                        eng.clamps += 1
                    if sat:
                        eng.ssat = 1
                    eng.work_valid = True
                    eng.work_ctx = x
                    eng.pending = True
                    eng.discard = False
                    eng.upd_ctx = x
                    rec = {"ctx": x, "discard": False, "S": S_new, "c": c_new, "w": w_new,
                           "low": list(eng.low[x]), "cycle": n, "reinit": reinit, "restore": restore,
                           "clamp": clamp, "sat": sat, "renorm": info["renorm"], "wide": info["wide"],
                           "quiet": info["quiet"], "faded": info["faded"], "swelled": info["swelled"],
                           "held": info["held"],
                           "c_new": info["c_new"], "level_old": level_old, "level_in": level_in,
                           "level": level_new, "main": phi[2], "error_old": error_old, "error_in": error_in,
                           "error": error_new, "untrusted": info["untrusted"], "e": info["e"],
                           "prev_ctx": updates[-1]["ctx"] if updates else None,
                           "directed": planned is not None and planned[0] == x,
                           "others_faded": sum(1 for y in range(8) if y != x and not eng.reinit_pending[y]
                                               and eng.level[y] >> 31)}
                    updates.append(rec)
                    pending_record = rec
                    if director is not None and director.active:
                        director.after_update(x, rec, n, eng, events, kernel_writes)
                    if err_director is not None and err_director.active:
                        err_director.after_update(x, rec, n, eng, events, kernel_writes)
            eng.count = (eng.count + 1) % PERIOD
            if eng.count == 0:
                eng.lane ^= 1

        if line["clr"]:
            eng.ssat = 0
        if pub_reset:
            eng.reset()
            since_pub = 0
            seen_pub = False
            pending_record = None
            d_due = {}
        stim.append(line)

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    with open(os.path.join(args.out, "kernel_init.hex"), "w") as f:
        for word in kernel_init:
            f.write(f"{word:07x}\n")
    with open(os.path.join(args.out, "stim.txt"), "w") as f:
        for ln in stim:
            f.write("%x %x %x %x %096x %x %06x %x %x %x %02x %07x %x %07x %07x %x %x %x %x\n" % (
                ln["rst"], ln["beat_en"], ln["s10_valid"], ln["ctx"], ln["phi"], ln["d_valid"], ln["d"],
                ln["ev_kw"], ln["ev_ri"], ln["ev_ctx"], ln["kw_addr"], ln["kw_data"],
                ln["adapt"], ln["mu"], ln["delta"], ln["clr"], ln["busy"], ln["exp_smp"], ln["exp_lane"]))
    aborted = [u for u in updates if u.get("aborted")]
    with open(os.path.join(args.out, "updates.txt"), "w") as f:
        for u in updates:
            if u.get("aborted"):
                continue
            fields = [f"{u['ctx']:x}", "1" if u["discard"] else "0", f"{u['c']:07x}"]
            for b in range(2):
                for a in range(32):
                    i, j = LAYOUT[(b, a)]
                    v_i, v_q = u["S"][i][j]
                    spare = rls_ref.spare_byte(u["low"][i], i, j, u["level"], u["error"])
                    fields.append(f"{(spare << 56) | (m28(v_q) << 28) | m28(v_i):016x}")
            for k in range(8):
                fields.append(f"{(m28(u['w'][k][1]) << 28) | m28(u['w'][k][0]):014x}")
            f.write(" ".join(fields) + "\n")
    with open(os.path.join(args.out, "pubs.txt"), "w") as f:
        for cyc, ctx, kern, check_valid in pubs:
            f.write(f"{cyc:x} {ctx:x} {int(check_valid)} " + " ".join(f"{k:07x}" for k in kern) + "\n")
    with open(os.path.join(args.out, "final.txt"), "w") as f:
        f.write(" ".join(f"{k:07x}" for k in eng.kernel) + "\n")
        f.write(f"{eng.pub_count:08x} {eng.max_interval:08x} {eng.clamps:04x} {eng.ssat:x}\n")

    kept = [u for u in updates if not u.get("aborted")]
    print(f"cycles {n_cycles}, updates {len(kept)}, discarded {sum(u['discard'] for u in kept)}, "
          f"reinit {sum(u['reinit'] for u in kept)}, restore {sum(u['restore'] for u in kept)}, "
          f"clamp {sum(u['clamp'] for u in kept)}, S saturation {sum(u['sat'] for u in kept)}, "
          f"renorm {sum(u['renorm'] for u in kept)}, doubling held {sum(u['wide'] for u in kept)}, "
          f"held {sum(u['held'] for u in kept)} (quiet {sum(u['quiet'] for u in kept)}, "
          f"faded {sum(u['faded'] for u in kept)}, untrusted {sum(u['untrusted'] for u in kept)}), "
          f"locked {sum(rls_ref.error_fields(u['error_in'])[1] >= LOCK for u in kept)}, publications {len(pubs)}, "
          f"aborted {len(aborted)}, model updates compared {model_checked}")
    if level_on:
        level_cases(kept, director, args.out)
    if err_on:
        error_cases(kept, err_director, args.out)
    near = {(kind, offset): 0 for kind in ("reinit", "write") for offset in (-1, 0, 1)}
    edge_set = set(period_seen)
    for cyc, kind in operations:
        for offset in (-1, 0, 1):
            if cyc - offset in edge_set:
                near[(kind, offset)] += 1
    print("operations at period edge -1/0/+1: reinit %d/%d/%d, write %d/%d/%d; resets %d, in a publication %d" % (
        *(near[("reinit", o)] for o in (-1, 0, 1)), *(near[("write", o)] for o in (-1, 0, 1)),
        len(resets), sum(1 for r in resets if any(p[0] in (r, r - 1) for p in pubs))))


if __name__ == "__main__":
    main()
