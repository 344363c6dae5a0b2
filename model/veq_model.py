# ------------------------------------------------------------------------------
# veq_model.py : beat-level model of the veq block
# ------------------------------------------------------------------------------

from collections import namedtuple

from .arith import pack_iq, signed, unpack_iq
from .datapath import TERMS, basis, coefficient, cordic_angle, slicer_ring, slicer_sector, tap_array
from .rls import (LEVEL_START, ONE_SCALE, clear_error, holds, initial_matrix, level_step, low_bits,
                  published_word, restored, rls_kernel_step, rls_matrix_step, trust_step)

from .rls import kernel_holds

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

ID_VALUE         = 0x56455101

REG_ID           = 0x0000
REG_CTRL         = 0x0004
REG_MU           = 0x0008
REG_DELTA        = 0x000C
REG_COMMAND      = 0x0010
REG_PUB_COUNT    = 0x0014
REG_PUB_MAX      = 0x0018
REG_GAMMA_CLAMPS = 0x001C
REG_STATUS       = 0x0020

CONTEXT_BASE     = 0x0100
CONTEXT_STRIDE   = 0x20
CENTROID_BASE    = 0x1000
KERNEL_BASE      = 0x2000

MU_RESET         = 0x4000000
DELTA_RESET      = 0x1000000

# ------------------------------------------------------------------------------
# Pipeline
# ------------------------------------------------------------------------------

CONTEXTS         = 8
POINTS           = 64
UPDATE_PERIOD    = 192
FRAME_GUARD      = 9
SWAP_STAGE       = 9
SAMPLE_STAGE     = 10
THRESHOLD_STAGE  = 14
RING_STAGE       = 17
OUTPUT_STAGE     = 18
CENTROID_STAGE   = 19
PUBLISH_DELAY    = UPDATE_PERIOD + SAMPLE_STAGE

# An update ends within 170 cycles of its centroid read. Until 200 cycles have
# passed, a status bit or counter that it changes has no fixed read value.
SETTLE_CYCLES    = 200

OK    = 0
ERROR = 1

OutputBeat = namedtuple("OutputBeat", "beat tdata tuser y index context frame_start")


def context_register(ctx, offset):
    """Byte address of a per-context register (offset 0x00 to 0x18)."""
    return CONTEXT_BASE + CONTEXT_STRIDE * ctx + offset


def centroid_address(ctx, point):
    """Byte address of a centroid in the AHB window."""
    return CENTROID_BASE + 4 * (POINTS * ctx + point)


def kernel_address(ctx, term):
    """Byte address of a kernel word in the AHB window."""
    return KERNEL_BASE + 4 * (TERMS * ctx + term)


def ring_word(count, offset, base):
    """RING register value from a ring's point count, phase offset and base index."""
    return (count & 0x7F) | ((offset & 0xFF) << 8) | ((base & 0x3F) << 16)


class UnknownMemory(Exception):
    """A memory word is used before anything was written to it."""


class _Update:
    """One RLS update between its sample edge and its publication edge."""

    def __init__(self, sample, context, lane, phi, w, matrix_step, start_cycle):
        self.sample = sample
        self.context = context
        self.lane = lane
        self.phi = phi
        self.w = w
        self.step = matrix_step
        self.start_cycle = start_cycle
        self.d = None
        self.d_cycle = None
        self.e = None
        self.new_w = None
        self.kernel_hold = False
        self.discard = False

    @property
    def publish_edge(self):
        return self.sample + PUBLISH_DELAY


class VeqModel:
    """Bit-exact model of veq, advanced one input beat at a time."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.centroid = [[None] * POINTS for _ in range(CONTEXTS)]
        self.kernel = [[None] * TERMS for _ in range(CONTEXTS)]
        self.matrix = [None] * CONTEXTS
        self.low = [[(0, 0)] * TERMS for _ in range(CONTEXTS)]
        self.publications = []
        self.updates = []
        self.fetches = []
        self.core_reset()

    # --------------------------------------------------------------------------
    # Reset
    # --------------------------------------------------------------------------

    def core_reset(self):
        """Core reset: pipeline, engine state and configuration; memories keep their words."""
        self.edge = 0
        self.cycle = 0
        self.adapt = 0
        self.mu = MU_RESET
        self.delta = DELTA_RESET
        self.thresholds = [[0, 0, 0] for _ in range(CONTEXTS)]
        self.rings = [[(0, 0, 0)] * 4 for _ in range(CONTEXTS)]

        self.pub_count = 0
        self.pub_max_interval = 0
        self.last_pub_cycle = None
        self.ahb_since_pub = False
        self.gamma_clamps = 0
        self.ssat = 0

        self.scale = [ONE_SCALE] * CONTEXTS
        self.level = [LEVEL_START] * CONTEXTS
        self.reinit_pending = [True] * CONTEXTS
        self.low_zero = [True] * CONTEXTS
        self.working = None
        self.pub_register = None
        self.update = None

        self.staged = [(0, 0)] * TERMS
        self.active = [(0, 0)] * TERMS
        self.last_accepted = None
        self.records = {}
        self.symbols = {}

    def idle(self, cycles=1):
        """Cycles with no input beat; nothing but the cycle count moves."""
        self.cycle += cycles

    # --------------------------------------------------------------------------
    # Input beat and its edge
    # --------------------------------------------------------------------------

    def beat(self, tdata, tuser):
        """Take one input beat; returns the output beats produced at its edge."""
        n = self.edge
        ctx = tuser & 7
        frame_start = (tuser >> 3) & 1
        for lane in range(self.lanes):
            x = unpack_iq(tdata >> (20 * lane), 10)
            self.symbols[n * self.lanes + lane] = basis(x)

        accepted = bool(frame_start) and (self.last_accepted is None
                                          or n - self.last_accepted > FRAME_GUARD)
        if accepted:
            self.last_accepted = n
            self.staged = self._fetch(n, ctx)
        self.records[n] = {"context": ctx, "frame_start": frame_start, "accepted": accepted}

        self.cycle += 1
        self._publish(n)
        self._sample(n)
        self._tap(n - SWAP_STAGE)
        self._ring(n - THRESHOLD_STAGE)
        self._ring_entry(n - RING_STAGE)
        outputs = self._output(n - OUTPUT_STAGE)
        self._centroid_read(n - CENTROID_STAGE)

        self.records.pop(n - CENTROID_STAGE - 1, None)
        oldest = (n - CENTROID_STAGE - 2) * self.lanes
        for symbol in [s for s in self.symbols if s < oldest]:
            del self.symbols[symbol]
        self.edge = n + 1
        return outputs

    def _fetch(self, n, ctx):
        if self.pub_register is not None and self.pub_register[0] == ctx:
            words = list(self.pub_register[1])
            source = "publication"
        else:
            words = self.kernel[ctx]
            if None in words:
                raise UnknownMemory(f"kernel of context {ctx} fetched at beat {n} before it was written")
            words = list(words)
            source = "memory"
        self.fetches.append((n, ctx, source, tuple(words)))
        return words

    def _window(self, m, lane):
        n = m * self.lanes + lane
        zero = ((0, 0), (0, 0))
        terms = [self.symbols.get(n + shift, zero) if n + shift >= 0 else zero
                 for shift in (2, 1, 0, -1, -2)]
        linear = [term[0] for term in terms]
        cubic = [term[1] for term in terms[1:4]]
        return linear + cubic

    def _tap(self, m):
        if m < 0:
            return
        record = self.records[m]
        if record["accepted"]:
            self.active = list(self.staged)
        coefficients = [coefficient(word) for word in self.active]
        record["phi"] = [self._window(m, lane) for lane in range(self.lanes)]
        record["y"] = [tap_array(coefficients, phi) for phi in record["phi"]]

    def _ring(self, m):
        if m < 0:
            return
        record = self.records[m]
        levels = self.thresholds[record["context"]]
        record["ring"] = [slicer_ring(y, levels) for y in record["y"]]

    def _ring_entry(self, m):
        if m < 0:
            return
        record = self.records[m]
        table = self.rings[record["context"]]
        record["entry"] = [table[ring] for ring in record["ring"]]

    def _output(self, m):
        if m < 0:
            return []
        record = self.records[m]
        index = []
        for y, (count, offset, base) in zip(record["y"], record["entry"]):
            sector = slicer_sector(cordic_angle(y[0], y[1]), count, offset)
            index.append((base + sector) % POINTS)
        record["index"] = index

        tdata = 0
        tuser = 0
        for lane in range(self.lanes):
            tdata |= pack_iq(record["y"][lane], 12) << (24 * lane)
            tuser |= index[lane] << (6 * lane)
        tuser |= record["context"] << (6 * self.lanes)
        tuser |= record["frame_start"] << (6 * self.lanes + 3)
        return [OutputBeat(m, tdata, tuser, list(record["y"]), index,
                           record["context"], record["frame_start"])]

    # --------------------------------------------------------------------------
    # RLS engine
    # --------------------------------------------------------------------------

    def _publish(self, n):
        update = self.update
        if update is None or update.publish_edge != n:
            return
        self.update = None
        ctx = update.context
        if update.discard:
            self.working = None
            self.publications.append((n, ctx, None))
            return

        words = [published_word(w) for w in update.new_w]
        self.kernel[ctx] = list(words)
        self.pub_register = (ctx, tuple(words))
        self.working = (ctx, list(update.new_w))
        self.publications.append((n, ctx, tuple(words)))
        self.pub_count = (self.pub_count + 1) & 0xFFFFFFFF

        if self.last_pub_cycle is not None and self.pub_max_interval is not None:
            if self.ahb_since_pub:
                self.pub_max_interval = None
            else:
                interval = self.cycle - self.last_pub_cycle
                self.pub_max_interval = max(self.pub_max_interval, interval)
        self.last_pub_cycle = self.cycle
        self.ahb_since_pub = False

    def _sample(self, n):
        j = n - SAMPLE_STAGE
        if j < 0 or j % UPDATE_PERIOD or not self.adapt:
            return
        record = self.records[j]
        ctx = record["context"]
        lane = (j // UPDATE_PERIOD) % 2 if self.lanes > 1 else 0
        phi = record["phi"][lane]

        reinitialized = self.reinit_pending[ctx]
        if reinitialized:
            self.matrix[ctx] = initial_matrix(self.delta)
            self.scale[ctx] = ONE_SCALE
            self.level[ctx] = LEVEL_START
            self.reinit_pending[ctx] = False

        if self.working is not None and self.working[0] == ctx:
            w = list(self.working[1])
        else:
            if None in self.kernel[ctx]:
                raise UnknownMemory(f"kernel of context {ctx} restored at sample {j} before it was written")
            low = [(0, 0)] * TERMS if self.low_zero[ctx] else self.low[ctx]
            w = [restored(word, bits) for word, bits in zip(self.kernel[ctx], low)]
            if self.low_zero[ctx] and not reinitialized:
                self.level[ctx] = clear_error(self.level[ctx])
            self.low_zero[ctx] = False

        self.level[ctx] = level_step(self.level[ctx], phi)
        step = rls_matrix_step(self.matrix[ctx], self.scale[ctx], phi, self.mu, reinitialized,
                               holds(self.level[ctx]))
        self.matrix[ctx] = step.matrix
        self.scale[ctx] = step.scale
        if step.flags.gamma_clamp:
            self.gamma_clamps = min(self.gamma_clamps + 1, 0xFFFF)
        if step.flags.ssat:
            self.ssat = 1
        self.update = _Update(j, ctx, lane, phi, w, step, self.cycle)
        self.update.kernel_hold = kernel_holds(self.level[ctx]) and not step.held
        self.updates.append(self.update)

    def _centroid_read(self, m):
        update = self.update
        if update is None or update.sample != m:
            return
        record = self.records[m]
        point = record["index"][update.lane]
        d = self.centroid[record["context"]][point]
        if d is None:
            raise UnknownMemory(f"centroid {point} of context {record['context']} read as d of sample {m}")
        update.d = d
        update.d_cycle = self.cycle
        update.e, update.new_w = rls_kernel_step(update.w, update.phi, d, update.step.k, update.kernel_hold)
        self.low[update.context] = [low_bits(w) for w in update.new_w]
        self.level[update.context] = trust_step(self.level[update.context], update.e)

    def _flags_settled(self, flag):
        """False while an update that changes the flag may or may not have finished."""
        update = self.update
        if update is None or not getattr(update.step.flags, flag):
            return True
        return update.d_cycle is not None and self.cycle - update.d_cycle >= SETTLE_CYCLES

    # --------------------------------------------------------------------------
    # AHB
    # --------------------------------------------------------------------------

    def _invalidate(self, ctx):
        if self.pub_register is not None and self.pub_register[0] == ctx:
            self.pub_register = None
        if self.working is not None and self.working[0] == ctx:
            self.working = None
        self.low_zero[ctx] = True
        if self.update is not None and self.update.context == ctx:
            self.update.discard = True

    @staticmethod
    def _decode(addr):
        if addr & 3:
            return None
        if addr <= REG_STATUS:
            return ("reg", addr)
        if CONTEXT_BASE <= addr < CONTEXT_BASE + CONTEXTS * CONTEXT_STRIDE:
            offset = (addr - CONTEXT_BASE) % CONTEXT_STRIDE
            if offset <= 0x18:
                return ("ctx", (addr - CONTEXT_BASE) // CONTEXT_STRIDE, offset >> 2)
            return None
        if CENTROID_BASE <= addr < CENTROID_BASE + 4 * CONTEXTS * POINTS:
            word = (addr - CENTROID_BASE) >> 2
            return ("centroid", word // POINTS, word % POINTS)
        if KERNEL_BASE <= addr < KERNEL_BASE + 4 * CONTEXTS * TERMS:
            word = (addr - KERNEL_BASE) >> 2
            return ("kernel", word // TERMS, word % TERMS)
        return None

    def ahb_write(self, addr, data):
        """AHB word write completed before the next input beat; returns the response."""
        self.ahb_since_pub = True
        target = self._decode(addr)
        if target is None:
            return ERROR
        kind = target[0]

        if kind == "reg":
            if addr == REG_CTRL:
                self.adapt = data & 1
            elif addr == REG_MU:
                self.mu = data & 0xFFFFFFF
            elif addr == REG_DELTA:
                self.delta = signed(data, 28)
            elif addr == REG_COMMAND and data & 0x100:
                ctx = data & 7
                self.reinit_pending[ctx] = True
                self._invalidate(ctx)
            elif addr == REG_STATUS and data & 1:
                self.ssat = 0 if self._flags_settled("ssat") else None
        elif kind == "ctx":
            _, ctx, slot = target
            if slot < 3:
                self.thresholds[ctx][slot] = data & 0xFFFFFF
            else:
                self.rings[ctx][slot - 3] = (data & 0x7F, (data >> 8) & 0xFF, (data >> 16) & 0x3F)
        elif kind == "centroid":
            _, ctx, point = target
            self.centroid[ctx][point] = unpack_iq(data, 12)
        else:
            _, ctx, term = target
            self.kernel[ctx][term] = unpack_iq(data, 14)
            self._invalidate(ctx)
        return OK

    def ahb_read(self, addr):
        """AHB word read between input beats; data is None where cycle timing decides it."""
        self.ahb_since_pub = True
        target = self._decode(addr)
        if target is None:
            return 0, ERROR
        kind = target[0]

        if kind == "reg":
            if addr == REG_ID:
                data = ID_VALUE
            elif addr == REG_CTRL:
                data = self.adapt
            elif addr == REG_MU:
                data = self.mu
            elif addr == REG_DELTA:
                data = self.delta & 0xFFFFFFF
            elif addr == REG_PUB_COUNT:
                data = self.pub_count
            elif addr == REG_PUB_MAX:
                data = self.pub_max_interval
            elif addr == REG_GAMMA_CLAMPS:
                data = self.gamma_clamps if self._flags_settled("gamma_clamp") else None
            elif addr == REG_STATUS:
                data = self.ssat if self._flags_settled("ssat") else None
            else:
                data = 0
        elif kind == "ctx":
            _, ctx, slot = target
            if slot < 3:
                data = self.thresholds[ctx][slot]
            else:
                data = ring_word(*self.rings[ctx][slot - 3])
        elif kind == "centroid":
            _, ctx, point = target
            value = self.centroid[ctx][point]
            if value is None:
                raise UnknownMemory(f"centroid {point} of context {ctx} read before it was written")
            data = pack_iq(value, 12)
        else:
            _, ctx, term = target
            value = self.kernel[ctx][term]
            if value is None:
                raise UnknownMemory(f"kernel word {term} of context {ctx} read before it was written")
            data = pack_iq(value, 14)
        return data, OK
