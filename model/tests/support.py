# ------------------------------------------------------------------------------
# support.py : set-up and stimulus shared by the block tests
# ------------------------------------------------------------------------------

import random

from model.apsk import Channel
from model.arith import pack_iq
from model.veq_model import (REG_CTRL, REG_DELTA, REG_MU, VeqModel, centroid_address,
                             context_register, kernel_address, ring_word)

MU = 0x40A57EB
DELTA = 0x0400000
UNIT = [(0, 0), (0, 0), (1024, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]


def program_context(model, ctx, constellation, kernel=UNIT):
    for slot, level in enumerate(constellation.thresholds()):
        model.ahb_write(context_register(ctx, 4 * slot), level)
    for ring, entry in enumerate(constellation.ring_table()):
        model.ahb_write(context_register(ctx, 0x0C + 4 * ring), ring_word(*entry))
    for point in range(len(constellation)):
        model.ahb_write(centroid_address(ctx, point), pack_iq(constellation.centroid(point), 12))
    for term, word in enumerate(kernel):
        model.ahb_write(kernel_address(ctx, term), pack_iq(word, 14))


def new_model(contexts, adapt=0, lanes=2):
    """Model with every context in contexts (ctx -> constellation) programmed."""
    model = VeqModel(lanes)
    for ctx, constellation in contexts.items():
        program_context(model, ctx, constellation)
    model.ahb_write(REG_MU, MU)
    model.ahb_write(REG_DELTA, DELTA)
    model.ahb_write(REG_CTRL, adapt)
    return model


def tdata(x0, x1):
    return pack_iq(x0, 10) | (pack_iq(x1, 10) << 20)


def traffic(constellation, beats, seed, noise=0.004, ideal=False):
    """Input words and transmitted points of a stream of beats."""
    rng = random.Random(seed)
    points = [rng.randrange(len(constellation)) for _ in range(2 * beats)]
    channel = Channel(seed, taps={0: 1.0}, cubic=0.0, noise=0.0) if ideal else Channel(seed, noise=noise)
    received = channel.transmit([constellation.points[p] for p in points])
    words = [tdata(received[2 * m], received[2 * m + 1]) for m in range(beats)]
    return words, points


def drive(model, words, contexts, frame_starts=(0,), actions=None, idle=None):
    """Feed beats; contexts is one context or a list per beat; returns all output beats."""
    outputs = []
    actions = actions or {}
    for n, word in enumerate(words):
        for action in actions.get(n, []):
            action(model)
        if idle is not None and idle(n):
            model.idle(idle(n))
        ctx = contexts if isinstance(contexts, int) else contexts[n]
        outputs += model.beat(word, ctx | (8 if n in frame_starts else 0))
    return outputs
