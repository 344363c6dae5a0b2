# ------------------------------------------------------------------------------
# check.py : judges one kernel-order trace against the model
# ------------------------------------------------------------------------------
"""Check one trace of tb_kernel_order.

The trace holds the stimulus, every AHB write with the enabled edge at which
the core performed it, and what the block did. The stimulus is replayed in
the beat model with each operation at its edge, and the outcome is also
derived from the ordering rules alone. One POINT line is printed, and the
exit status is 1 on any mismatch.
"""

import sys

from model.veq_model import (KERNEL_BASE, REG_COMMAND, REG_PUB_COUNT, UPDATE_PERIOD, FRAME_GUARD,
                             VeqModel)

TARGET_WINDOW = 60
KERNEL_TERM   = 4
OPERATION_WORD = 0x0FFD3DC3

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------


class Trace:
    def __init__(self, path):
        self.info = {}
        self.beats = []
        self.writes = []
        self.posts = []
        self.samples = []
        self.pubs = []
        self.engine_reads = []
        self.fetched = []
        self.outputs = []
        self.reads = {}
        self.bench_failures = None
        with open(path) as handle:
            for line in handle:
                self._line(line.split())

    def _line(self, field):
        if not field:
            return
        kind = field[0]
        if kind == "run":
            pairs = field[1:]
            self.info = dict(zip(pairs[0::2], pairs[1::2]))
        elif kind == "beat":
            self.beats.append((int(field[2], 16), int(field[3], 16)))
        elif kind == "write":
            self.writes.append((int(field[1]), field[2] == "1", int(field[3], 16), int(field[4], 16)))
        elif kind == "post":
            self.posts.append((int(field[1]), int(field[2], 16), int(field[3], 16)))
        elif kind == "sample":
            self.samples.append(int(field[1]))
        elif kind == "pub":
            self.pubs.append((int(field[1]), int(field[2]), tuple(int(w, 16) for w in field[3:11])))
        elif kind == "krnr":
            self.engine_reads.append((int(field[1]), int(field[2])))
        elif kind == "fetched":
            self.fetched.append((int(field[1]), int(field[2], 16)))
        elif kind == "out":
            self.outputs.append((int(field[1], 16), int(field[2], 16)))
        elif kind == "read":
            self.reads[int(field[1], 16)] = int(field[2], 16)
        elif kind == "end":
            self.bench_failures = int(field[1])


def operation_context(addr, data):
    """Context that a kernel write or re-initialization acts on, or None."""
    if KERNEL_BASE <= addr < KERNEL_BASE + 0x100:
        return (addr - KERNEL_BASE) >> 5
    if addr == REG_COMMAND and data & 0x100:
        return data & 7
    return None


def word(value):
    return tuple(((v[0] & 0x3FFF) | ((v[1] & 0x3FFF) << 14)) for v in value)

# ------------------------------------------------------------------------------
# Model replay
# ------------------------------------------------------------------------------
# A kernel write or re-initialization performed at enabled edge E is ordered
# before the sample and the publication of edge E, but after the capture of
# beat E into S0, so the fetch of a frame start on beat E does not see it.
# Other register writes take effect for reads at later edges. A write
# performed in an idle cycle lies between two edges and precedes both.


class Replay(VeqModel):
    def __init__(self):
        super().__init__()
        self.after_fetch = []

    def _fetch(self, n, ctx):
        words = super()._fetch(n, ctx)
        for addr, data in self.after_fetch:
            self.ahb_write(addr, data)
        self.after_fetch = []
        return words


def replay(trace):
    model = Replay()
    placed = {}
    for edge, enabled, addr, data in trace.writes:
        late = enabled and operation_context(addr, data) is None
        placed.setdefault(edge + 1 if late else edge, []).append((enabled, addr, data))

    outputs = []
    for n, (tdata, tuser) in enumerate(trace.beats):
        frame_start = (tuser >> 3) & 1
        accepted = frame_start and (model.last_accepted is None or n - model.last_accepted > FRAME_GUARD)
        for enabled, addr, data in placed.get(n, []):
            if enabled and accepted and operation_context(addr, data) is not None:
                model.after_fetch.append((addr, data))
            else:
                model.ahb_write(addr, data)
        outputs.extend((beat.tdata, beat.tuser) for beat in model.beat(tdata, tuser))
    return model, outputs

# ------------------------------------------------------------------------------
# Ordering rules alone
# ------------------------------------------------------------------------------


def rule_outcome(trace, updates, last_edge):
    """Publication edges and restore decisions from the ordering rules."""
    operations = [(edge, operation_context(addr, data)) for edge, enabled, addr, data in trace.writes
                  if operation_context(addr, data) is not None]
    publications = []
    restores = {}
    working = None
    pending = []
    events = sorted(set([u[0] for u in updates] + [u[0] + UPDATE_PERIOD for u in updates]))
    for edge in events:
        for start, ctx in list(pending):
            if start + UPDATE_PERIOD != edge:
                continue
            pending.remove((start, ctx))
            if any(ctx == c and start < e <= edge for e, c in operations):
                working = None
            elif edge <= last_edge:
                publications.append((edge, ctx))
                working = (ctx, edge)
        for start, ctx in updates:
            if start != edge:
                continue
            valid = working is not None and working[0] == ctx and \
                not any(c == ctx and working[1] < e <= edge for e, c in operations)
            restores[start] = not valid
            pending.append((start, ctx))
    return publications, restores

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------


def fetched_kernels(trace):
    groups = []
    for edge, data in trace.fetched:
        if groups and edge == groups[-1][1] + len(groups[-1][2]):
            groups[-1][2].append(data)
        else:
            groups.append([edge - 1, edge, [data]])
    return {group[0]: tuple(group[2]) for group in groups}


def main(path):
    trace = Trace(path)
    problems = []
    target = int(trace.info.get("target", "0"))
    name = "setup %s %-7s post %3s lead %s" % (trace.info.get("setup"), trace.info.get("op"),
                                              trace.info.get("post"), trace.info.get("lead"))
    if trace.bench_failures is None:
        print("POINT %s  incomplete trace  FAIL" % name)
        return 1
    if trace.bench_failures:
        problems.append("bench reported %d failures" % trace.bench_failures)

    # Operation under test and its edge
    post_edge, post_addr, post_data = None, None, None
    for edge, addr, data in trace.posts:
        if addr == REG_COMMAND or data == OPERATION_WORD:
            post_edge, post_addr, post_data = edge, addr, data
    op_edge = None
    if post_addr is not None:
        for edge, enabled, addr, data in trace.writes:
            if addr == post_addr and data == post_data and edge >= post_edge:
                op_edge = edge
                break
        if op_edge is None:
            print("POINT %s  operation never performed  FAIL" % name)
            return 1

    model, model_outputs = replay(trace)
    last_edge = len(trace.beats) - 1
    updates = [(u.sample + 10, u.context) for u in model.updates]
    rule_pubs, rule_restores = rule_outcome(trace, updates, last_edge)

    # Samples
    if sorted(trace.samples) != sorted(u[0] for u in updates):
        problems.append("sample edges %s, model %s" % (trace.samples, [u[0] for u in updates]))

    # Publications: edges from the rules, words from the model
    rtl_pubs = [(e, c) for e, c, _ in trace.pubs]
    model_pubs = [(e, c, w) for e, c, w in model.publications if w is not None]
    if rtl_pubs != rule_pubs:
        problems.append("publications at %s, rules give %s" % (rtl_pubs, rule_pubs))
    if [(e, c) for e, c, _ in model_pubs] != rule_pubs:
        problems.append("model publishes at %s, rules give %s" % ([(e, c) for e, c, _ in model_pubs], rule_pubs))
    model_words = {(e, c): word(w) for e, c, w in model_pubs}
    for edge, ctx, words in trace.pubs:
        if (edge, ctx) in model_words and words != model_words[(edge, ctx)]:
            problems.append("publication at %d: words %s, model %s" % (
                edge, " ".join("%07x" % w for w in words),
                " ".join("%07x" % w for w in model_words[(edge, ctx)])))

    # PUB_COUNT and the kernel memory through the slave
    count = trace.reads.get(REG_PUB_COUNT)
    if count != model.pub_count or count != len(rule_pubs):
        problems.append("PUB_COUNT %s, model %d, rules %d" % (count, model.pub_count, len(rule_pubs)))
    for addr, data in sorted(trace.reads.items()):
        if addr >= KERNEL_BASE:
            ctx, term = (addr - KERNEL_BASE) >> 5, ((addr - KERNEL_BASE) >> 2) & 7
            want = word([model.kernel[ctx][term]])[0]
            if data != want:
                problems.append("kernel word %04x reads %07x, model %07x" % (addr, data, want))

    # Restore at the target sample edge
    target_ctx = dict(updates).get(target)
    rtl_restore = any(target < e <= target + TARGET_WINDOW and a >> 3 == target_ctx
                      for e, a in trace.engine_reads)
    want_restore = rule_restores.get(target)
    if target_ctx is None:
        problems.append("no sample at the target edge %d" % target)
    elif rtl_restore != want_restore:
        problems.append("restore at %d: %s, rules give %s" % (target, rtl_restore, want_restore))

    # Fetches from the kernel memory and the output stream
    rtl_fetches = fetched_kernels(trace)
    for n, ctx, source, words in model.fetches:
        if n in rtl_fetches and rtl_fetches[n] != word(words):
            problems.append("fetch of beat %d read %s, model %s (%s)" % (
                n, " ".join("%07x" % w for w in rtl_fetches[n]), " ".join("%07x" % w for w in word(words)),
                source))
    mismatched = [i for i, (got, want) in enumerate(zip(trace.outputs, model_outputs)) if got != want]
    if len(trace.outputs) != len(model_outputs):
        problems.append("%d outputs, model %d" % (len(trace.outputs), len(model_outputs)))
    if mismatched:
        problems.append("%d output beats differ from the model, first beat %d" % (len(mismatched), mismatched[0]))

    # Outcome classes at the target
    def classes(pub_edges, restore):
        text = "pub@S %s  pub@S+192 %s  restore@S %s" % (
            "yes" if target in pub_edges else "no ",
            "yes" if target + UPDATE_PERIOD in pub_edges else "no ",
            "yes" if restore else "no ")
        return text

    near = [f for f in rtl_fetches if target - 1 <= f <= target + 1]
    seen = ""
    if near and trace.info.get("op") == "kernel":
        f = near[-1]
        seen = "  fetch@%+d sees %s" % (f - target, "yes" if rtl_fetches[f][KERNEL_TERM] == post_data else "no ")
        want_seen = op_edge is not None and op_edge <= f - 1
        seen_want = "  fetch@%+d sees %s" % (f - target, "yes" if want_seen else "no ")
    else:
        seen_want = ""

    offset = "E-S %+4d" % (op_edge - target) if op_edge is not None else "E-S  -- "
    expect = classes([e for e, _ in rule_pubs], want_restore) + seen_want
    got = classes([e for e, _, _ in trace.pubs], rtl_restore) + seen
    verdict = "PASS" if not problems else "FAIL"
    print("POINT %s  %s  expect: %s  got: %s  %s" % (name, offset, expect, got, verdict))
    for problem in problems:
        print("    %s" % problem)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
