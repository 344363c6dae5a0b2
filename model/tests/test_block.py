# ------------------------------------------------------------------------------
# test_block.py : beat-level behaviour of the block model
# ------------------------------------------------------------------------------

import random

from model.apsk import APSK16, APSK32, APSK64
from model.arith import pack_iq, unpack_iq
from model.datapath import cordic_angle, slicer_ring, slicer_sector
from model.rls import ONE_SCALE, initial_matrix, rls_matrix_step
from model.veq_model import (ERROR, ID_VALUE, MU_RESET, DELTA_RESET, OK, REG_COMMAND, REG_CTRL,
                             REG_DELTA, REG_GAMMA_CLAMPS, REG_ID, REG_MU, REG_PUB_COUNT,
                             REG_PUB_MAX, REG_STATUS, centroid_address, context_register,
                             kernel_address, ring_word)

from .support import DELTA, MU, drive, new_model, tdata, traffic

DOUBLE = [(0, 0), (0, 0), (512, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]


def lanes(word):
    return [unpack_iq(word, 10), unpack_iq(word >> 20, 10)]


def y_of(out):
    return [unpack_iq(out.tdata, 12), unpack_iq(out.tdata >> 24, 12)]


# ------------------------------------------------------------------------------
# Datapath through the pipeline
# ------------------------------------------------------------------------------


def test_unit_kernel_through_the_pipeline():
    model = new_model({0: APSK32})
    rng = random.Random(7)
    words = [tdata((rng.randrange(-512, 512), rng.randrange(-512, 512)),
                   (rng.randrange(-512, 512), rng.randrange(-512, 512))) for _ in range(300)]
    produced = []
    for n, word in enumerate(words):
        for out in model.beat(word, 0 | (8 if n == 0 else 0)):
            produced.append((n, out))
    assert [n - out.beat for n, out in produced] == [18] * (300 - 18)
    for _, out in produced:
        x = lanes(words[out.beat])
        assert y_of(out) == [(2 * v[0], 2 * v[1]) for v in x]
        assert out.tuser >> 12 == (8 if out.beat == 0 else 0)


def test_output_fields_and_decisions():
    model = new_model({5: APSK64})
    words, points = traffic(APSK64, 400, seed=8, ideal=True)
    outputs = drive(model, words, 5)
    for out in outputs:
        assert out.tuser & 0x3F == out.index[0]
        assert (out.tuser >> 6) & 0x3F == out.index[1]
        assert (out.tuser >> 12) & 7 == 5
        assert out.index == points[2 * out.beat:2 * out.beat + 2]


def test_idle_cycles_change_nothing():
    contexts = [1] * 250 + [4] * 300 + [1] * 450
    starts = (0, 250, 550)
    words, _ = traffic(APSK32, 1000, seed=9)
    rng = random.Random(10)
    gaps = {n: rng.choice([0, 0, 1, 3, 40]) for n in range(1000)}
    runs = []
    for idle in (None, lambda n: gaps[n]):
        model = new_model({1: APSK32, 4: APSK64}, adapt=1)
        outputs = drive(model, words, contexts, starts, idle=idle)
        runs.append((outputs, model.publications, model.fetches, model.kernel))
    assert runs[0] == runs[1]
    assert len(runs[0][1]) == 5


# ------------------------------------------------------------------------------
# Frame start and kernel fetch
# ------------------------------------------------------------------------------


def test_frame_shorter_than_ten_beats_keeps_the_kernel():
    model = new_model({1: APSK32, 2: APSK32})
    model.ahb_write(kernel_address(2, 2), pack_iq(DOUBLE[2], 14))
    words, _ = traffic(APSK32, 80, seed=11)
    contexts = [1] * 5 + [2] * 75
    # 5 and 9 lie within nine beats of the accepted start at 0; 10 is accepted
    # because ignored starts do not count; 19 is ignored again and 20 accepted
    outputs = drive(model, words, contexts, frame_starts=(0, 5, 9, 10, 19, 20))
    assert [f[0] for f in model.fetches] == [0, 10, 20]
    for out in outputs:
        x = lanes(words[out.beat])
        gain = 2 if out.beat < 10 else 1
        assert y_of(out) == [(gain * v[0], gain * v[1]) for v in x]
        assert out.frame_start == (out.beat in (0, 5, 9, 10, 19, 20))


def adapted_run(frame_start, gap=0):
    model = new_model({3: APSK32}, adapt=1)
    model.ahb_write(kernel_address(3, 3), pack_iq((-60, 30), 14))
    words, _ = traffic(APSK32, 260, seed=12)
    drive(model, words, 3, frame_starts=(0, frame_start),
          idle=lambda n: gap if n == frame_start else 0)
    return model


def test_publication_is_seen_from_beat_j_plus_203():
    # Sample j = 0 publishes at edge 202; the fetch of a frame start f sees it
    # only when f >= j + 203, with or without idle cycles before f
    initial = adapted_run(frame_start=100).fetches[0][3]
    for gap in (0, 1, 5):
        for frame_start in (201, 202, 203, 204):
            model = adapted_run(frame_start, gap)
            edge, ctx, published = model.publications[0]
            assert (edge, ctx) == (202, 3)
            fetched = model.fetches[-1]
            assert fetched[0] == frame_start
            if frame_start >= 203:
                assert fetched[3] == published
                assert fetched[2] == "publication"
            else:
                assert fetched[3] == initial
    assert published != initial


# ------------------------------------------------------------------------------
# RLS engine timing
# ------------------------------------------------------------------------------


def test_sample_edges_and_lanes():
    model = new_model({0: APSK32}, adapt=1)
    words, _ = traffic(APSK32, 1000, seed=13)
    drive(model, words, 0)
    assert [u.sample for u in model.updates] == [0, 192, 384, 576, 768, 960]
    assert [u.lane for u in model.updates] == [0, 1, 0, 1, 0, 1]
    assert [p[0] for p in model.publications] == [202, 394, 586, 778, 970]
    assert model.ahb_read(REG_PUB_COUNT) == (5, OK)
    assert model.ahb_read(REG_PUB_MAX) == (192, OK)


def test_adapt_is_read_at_the_sample_edge():
    for n, expected in ((10, [0, 192]), (11, [192])):
        model = new_model({0: APSK32})
        words, _ = traffic(APSK32, 210, seed=14)
        drive(model, words, 0, actions={n: [lambda m: m.ahb_write(REG_CTRL, 1)]})
        assert [u.sample for u in model.updates] == expected


def test_centroid_is_read_at_edge_j_plus_19():
    # A centroid write before beat 19 reaches d, one before beat 20 does not
    for n, shifted in ((19, True), (20, False)):
        model = new_model({0: APSK32}, adapt=1)
        words, _ = traffic(APSK32, 30, seed=15)
        index = {}

        def nudge(m):
            point = index["point"]
            value = APSK32.centroid(point)
            m.ahb_write(centroid_address(0, point), pack_iq((value[0] + 9, value[1]), 12))

        def remember(m):
            index["point"] = m.records[0]["index"][0]

        drive(model, words, 0, actions={19: [remember], n: [nudge]} if n != 19 else
              {19: [remember, nudge]})
        d = model.updates[0].d
        reference = APSK32.centroid(index["point"])
        assert d == ((reference[0] + 9, reference[1]) if shifted else reference)


def test_kernel_write_discard_window():
    words, _ = traffic(APSK32, 420, seed=16)
    word = (1100, -20)
    for n, discarded in ((10, False), (11, True), (202, True), (203, False)):
        model = new_model({0: APSK32}, adapt=1)
        write = lambda m: m.ahb_write(kernel_address(0, 2), pack_iq(word, 14))
        drive(model, words, 0, actions={n: [write]})
        first, second = model.updates[0], model.updates[1]
        assert first.discard == discarded
        assert (model.publications[0][2] is None) == discarded
        if n == 10:
            assert first.w[2] == (word[0] << 14, word[1] << 14)
        if discarded:
            # The next update restores the written kernel with zero low bits
            assert second.w[2] == (word[0] << 14, word[1] << 14)
        if n == 203:
            # Published at edge 202 and then overwritten, which discards the
            # update that started from the published kernel at the same edge
            assert second.w == first.new_w
            assert second.discard
            assert model.kernel[0][2] == word
            assert model.pub_register is None


def test_working_kernel_keeps_its_low_bits_across_contexts():
    # Contexts alternate between samples, so every update restores its w from
    # the kernel memory and the spare bits, which must give back the full w
    contexts = [0] * 192 + [1] * 192 + [0] * 192 + [1] * 192 + [0] * 220
    words, _ = traffic(APSK32, len(contexts), seed=17)
    model = new_model({0: APSK32, 1: APSK32}, adapt=1)
    drive(model, words, contexts, frame_starts=(0, 192, 384, 576, 768))
    updates = model.updates
    assert [u.context for u in updates] == [0, 1, 0, 1, 0, 0]
    assert updates[2].w == updates[0].new_w
    assert updates[3].w == updates[1].new_w
    assert updates[4].w == updates[2].new_w
    assert updates[5].w == updates[4].new_w
    assert any(v[0] & 0x3FFF for v in updates[2].w)


def test_reinit_starts_from_delta():
    words, _ = traffic(APSK32, 600, seed=18)
    delta = 0x0123456
    model = new_model({0: APSK32}, adapt=1)
    actions = {300: [lambda m: m.ahb_write(REG_COMMAND, 0x100)],
               301: [lambda m: m.ahb_write(REG_DELTA, delta)]}
    drive(model, words, 0, actions=actions)
    first, second, third = model.updates[:3]
    assert second.discard and not third.discard
    step = rls_matrix_step(initial_matrix(delta), ONE_SCALE, third.phi, MU)
    assert third.step == step
    # Without the command the matrix carries on from the previous update
    control = new_model({0: APSK32}, adapt=1)
    drive(control, words, 0)
    assert control.updates[2].step != step


def test_gamma_clamp_and_saturation_flags_settle():
    model = new_model({0: APSK32}, adapt=1)
    model.ahb_write(REG_DELTA, (-DELTA) & 0xFFFFFFF)
    words, _ = traffic(APSK32, 40, seed=19)
    drive(model, words[:15], 0)
    # The clamp is counted somewhere inside the update, so its value is open
    assert model.ahb_read(REG_GAMMA_CLAMPS) == (None, OK)
    drive(model, words[15:], 0, frame_starts=())
    model.idle(200)
    assert model.ahb_read(REG_GAMMA_CLAMPS) == (1, OK)


# ------------------------------------------------------------------------------
# Configuration timing
# ------------------------------------------------------------------------------


def test_thresholds_and_ring_table_stage_timing():
    words, points = traffic(APSK32, 120, seed=20, noise=0.0)
    thresholds = APSK32.thresholds()
    rings = APSK32.ring_table()
    moved = ring_word(rings[1][0], rings[1][1], 40)

    # Beats 20 and 21 both carry ring 1 points, so a read one edge off fails
    actions = {38: [lambda m: m.ahb_write(context_register(0, 0x10), moved)],
               80: [lambda m: m.ahb_write(context_register(0, 0x00), 0xFFFFFF),
                    lambda m: m.ahb_write(context_register(0, 0x04), 0xFFFFFF)]}
    model = new_model({0: APSK32})
    outputs = drive(model, words, 0, actions=actions)
    for out in outputs:
        table = list(rings)
        if out.beat >= 38 - 17:
            table[1] = (rings[1][0], rings[1][1], 40)
        levels = [0xFFFFFF, 0xFFFFFF, thresholds[2]] if out.beat >= 80 - 14 else thresholds
        for y, index in zip(out.y, out.index):
            count, offset, base = table[slicer_ring(y, levels)]
            assert index == (base + slicer_sector(cordic_angle(*y), count, offset)) % 64


# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------


def test_core_reset_in_traffic():
    model = new_model({2: APSK64, 6: APSK32}, adapt=1)
    model.ahb_write(context_register(2, 0), 1234)
    words, _ = traffic(APSK64, 700, seed=21)
    drive(model, words[:300], 2, frame_starts=(0, 295))
    published = model.kernel[2]
    assert model.pub_count == 1 and model.update.sample == 192

    model.core_reset()
    assert model.ahb_read(REG_CTRL) == (0, OK)
    assert model.ahb_read(REG_MU) == (MU_RESET, OK)
    assert model.ahb_read(REG_DELTA) == (DELTA_RESET, OK)
    assert model.ahb_read(context_register(2, 0)) == (0, OK)
    assert model.ahb_read(REG_PUB_COUNT) == (0, OK)
    assert model.kernel[2] == published

    # No stale beat leaves the pipeline and the active set is zero until a fetch
    outputs = drive(model, words[300:340], 6, frame_starts=(30,))
    assert [out.beat for out in outputs] == list(range(22))
    assert all(out.y == [(0, 0), (0, 0)] for out in outputs)
    assert all(out.index == [0, 0] for out in outputs)

    # Every context starts again from delta after the reset
    model.ahb_write(REG_CTRL, 1)
    drive(model, words[340:], [6] * 200 + [2] * 160, frame_starts=(0, 200))
    restarted = model.updates[-2:]
    assert [(u.sample, u.context) for u in restarted] == [(192, 6), (384, 2)]
    for update in restarted:
        assert update.step == rls_matrix_step(initial_matrix(DELTA_RESET), ONE_SCALE, update.phi, MU_RESET)
    assert model.publications[-1][:2] == (394, 6)
    assert model.pub_count == 1


def test_core_reset_after_publication_keeps_the_whole_kernel():
    model = new_model({2: APSK64}, adapt=1)
    words, _ = traffic(APSK64, 260, seed=22)
    before = list(model.kernel[2])
    drive(model, words[:203], 2)
    assert model.publications[-1][0] == 202
    published = model.publications[-1][2]
    assert published != tuple(before)

    # The reset right after the publication edge leaves the published kernel
    # in memory, and the first fetch after it reads all of it from there
    model.core_reset()
    assert model.pub_register is None
    assert model.kernel[2] == list(published)
    drive(model, words[203:], 2, frame_starts=(0,))
    assert model.fetches[-1] == (0, 2, "memory", published)


# ------------------------------------------------------------------------------
# AHB register map
# ------------------------------------------------------------------------------


def test_register_map_and_errors():
    model = new_model({0: APSK16})
    assert model.ahb_read(REG_ID) == (ID_VALUE, OK)
    assert model.ahb_write(REG_ID, 0) == OK
    assert model.ahb_read(REG_ID) == (ID_VALUE, OK)
    assert model.ahb_write(REG_CTRL, 0xFFFFFFFE) == OK
    assert model.ahb_read(REG_CTRL) == (0, OK)
    model.ahb_write(REG_MU, 0xFFFFFFFF)
    assert model.ahb_read(REG_MU) == (0xFFFFFFF, OK)
    model.ahb_write(REG_DELTA, 0x8000000)
    assert model.delta == -(1 << 27)
    assert model.ahb_read(REG_COMMAND) == (0, OK)
    model.ahb_write(context_register(7, 0x18), 0xFFFFFFFF)
    assert model.ahb_read(context_register(7, 0x18)) == (0x3FFF7F, OK)
    model.ahb_write(centroid_address(7, 63), 0xFFFFFFFF)
    assert model.ahb_read(centroid_address(7, 63)) == (0xFFFFFF, OK)
    model.ahb_write(kernel_address(7, 7), 0xFFFFFFFF)
    assert model.ahb_read(kernel_address(7, 7)) == (0xFFFFFFF, OK)
    model.ahb_write(REG_STATUS, 1)
    assert model.ahb_read(REG_STATUS) == (0, OK)
    for addr in (0x0002, 0x0021, 0x0024, 0x011C, 0x01FC, 0x0200, 0x1800, 0x2100, 0x3000, 0xFFFC):
        assert model.ahb_write(addr, 1) == ERROR
        assert model.ahb_read(addr) == (0, ERROR)


def test_publication_interval_counts_cycles():
    model = new_model({0: APSK32}, adapt=1)
    words, _ = traffic(APSK32, 600, seed=22)
    drive(model, words, 0, idle=lambda n: 7 if n == 300 else 0)
    assert model.ahb_read(REG_PUB_MAX) == (199, OK)
    # An access between publications takes an unknown number of cycles
    model = new_model({0: APSK32}, adapt=1)
    drive(model, words, 0, actions={300: [lambda m: m.ahb_read(REG_ID)]})
    assert model.ahb_read(REG_PUB_MAX) == (None, OK)


# ------------------------------------------------------------------------------
# Decision-directed adaptation
# ------------------------------------------------------------------------------


def test_decision_directed_block_run_does_not_diverge():
    model = new_model({2: APSK64}, adapt=1)
    words, points = traffic(APSK64, 6000, seed=23)
    outputs = drive(model, words, 2, frame_starts=range(0, 6000, 400))
    wrong = [sum(out.index[k] != points[2 * out.beat + k] for k in range(2)) for out in outputs]
    assert len(model.publications) == 31
    assert model.ahb_read(REG_GAMMA_CLAMPS) == (0, OK)
    assert model.ahb_read(REG_STATUS) == (0, OK)
    # The unit kernel leaves decision errors on this channel, the adapted one none
    assert sum(wrong[:1000]) > 0
    assert sum(wrong[-1000:]) == 0
    main = model.kernel[2][2]
    assert 900 < main[0] < 1150 and abs(main[1]) < 100


def test_single_lane_identity():
    model = new_model({0: APSK32}, lanes=1)
    rng = random.Random(24)
    words = [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(100)]
    outputs = []
    for n, x in enumerate(words):
        outputs += model.beat(pack_iq(x, 10), 8 if n == 0 else 0)
    assert [out.beat for out in outputs] == list(range(82))
    for out in outputs:
        x = words[out.beat]
        assert unpack_iq(out.tdata, 12) == (2 * x[0], 2 * x[1])
        assert out.tuser >> 6 == (8 if out.beat == 0 else 0)
