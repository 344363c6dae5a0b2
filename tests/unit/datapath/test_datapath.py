# ------------------------------------------------------------------------------
# test_datapath.py : datapath smoke bench against the model
# ------------------------------------------------------------------------------

import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.arith import pack_iq, signed  # noqa: E402
from model.datapath import coefficient, regressor, tap_array  # noqa: E402

BUILD = Path(os.environ.get("BUILD", ROOT / "build")) / "datapath" / "unit"
CELLS = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SOURCES = ["veq_arith_pkg.sv", "veq_clock_gate.sv", "veq_csa_tree.sv", "veq_input.sv", "veq_basis.sv",
           "veq_window.sv", "veq_beat_ctrl.sv", "veq_taps.sv", "veq_coeff.sv", "veq_kernel_store.sv",
           "veq_kernel_ram.sv"]

# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------


def random_word(rng):
    """Kernel word {Q14, I14}, mostly in the coefficient range and sometimes beyond it."""
    limit = 8191 if rng.random() < 0.2 else 2047
    return pack_iq((rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)), 14)


def random_symbol(rng):
    if rng.random() < 0.05:
        return (rng.choice((-512, 511)), rng.choice((-512, 511)))
    return (rng.randint(-512, 511), rng.randint(-512, 511))


def build_stimulus(rng, beats, lanes):
    memory = [random_word(rng) for _ in range(64)]
    pub_ctx = 3
    pub_kernel = [random_word(rng) for _ in range(8)]
    cycles = []
    segments = [[]]
    for beat in range(beats):
        if beat == beats // 2:
            cycles.append((0, 0, 0, 0))
            for _ in range(5):
                cycles.append((1, 1, rng.getrandbits(40), rng.getrandbits(4)))
            cycles.append((0, 0, 0, 0))
            segments.append([])
        while rng.random() < 0.3:
            cycles.append((0, 0, rng.getrandbits(40), rng.getrandbits(4)))
        symbols = [random_symbol(rng) for _ in range(lanes)]
        ctx = rng.randrange(8)
        frame_start = 1 if rng.random() < 0.12 else 0
        data = sum(pack_iq(symbol, 10) << (20 * lane) for lane, symbol in enumerate(symbols))
        cycles.append((0, 1, data, ctx | frame_start << 3))
        segments[-1].append((symbols, ctx, frame_start))
    cycles += [(0, 0, 0, 0)] * 30
    lines = [f"K {address:x} {word:x}" for address, word in enumerate(memory)]
    lines.append(f"P {pub_ctx:x} " + " ".join(f"{word:x}" for word in pub_kernel))
    lines += [f"C {r:x} {v:x} {d:010x} {u:x}" for r, v, d, u in cycles]
    return "\n".join(lines) + "\n", memory, pub_ctx, pub_kernel, segments

# ------------------------------------------------------------------------------
# Expected values
# ------------------------------------------------------------------------------


def expected(segment, memory, pub_ctx, pub_kernel, lanes):
    """Terms of each lane and tap output of every beat of one reset segment."""
    symbols = [symbol for beat in segment for symbol in beat[0]]
    kernel = [(0, 0)] * 8
    last_accept = None
    results = []
    for m, (_, ctx, frame_start) in enumerate(segment):
        if frame_start and (last_accept is None or m - last_accept > 9):
            last_accept = m
            words = pub_kernel if ctx == pub_ctx else memory[8 * ctx:8 * ctx + 8]
            kernel = [coefficient((signed(word, 14), signed(word >> 14, 14))) for word in words]
        beat = []
        for lane in range(lanes):
            n = lanes * m + lane
            window = [symbols[i] if 0 <= i < len(symbols) else (0, 0) for i in range(n + 2, n - 3, -1)]
            if n + 2 >= len(symbols):
                beat.append(None)
                continue
            phi = regressor(window)
            beat.append((phi, tap_array(kernel, phi)))
        results.append(beat)
    return results


def check(dump_lines, segments, memory, pub_ctx, pub_kernel, lanes):
    errors = 0
    checked = 0
    edges = []
    for count in (len(segment) for segment in segments):
        edges.append(dump_lines[:count])
        dump_lines = dump_lines[count:]
    for segment, lines in zip(segments, edges):
        model = expected(segment, memory, pub_ctx, pub_kernel, lanes)
        for edge, line in enumerate(lines):
            valid, phi_hex, y_hex = line.split()
            phi_word = int(phi_hex, 16)
            y_word = int(y_hex, 16)
            m = edge - 10
            if m >= 0 and model[m][lanes - 1] is not None:
                for lane in range(lanes):
                    for term in range(8):
                        got = (phi_word >> (24 * (8 * lane + term))) & 0xffffff
                        want = pack_iq(model[m][lane][0][term], 12)
                        if got != want:
                            errors += 1
                            if errors < 10:
                                print(f"beat {m} lane {lane} term {term}: phi {got:06x}, model {want:06x}")
                checked += 1
            m = edge - 13
            if m >= 0 and model[m][lanes - 1] is not None:
                for lane in range(lanes):
                    got = (y_word >> (24 * lane)) & 0xffffff
                    want = pack_iq(model[m][lane][1], 12)
                    if got != want:
                        errors += 1
                        if errors < 10:
                            print(f"beat {m} lane {lane}: y {got:06x}, model {want:06x}")
                checked += 1
    return errors, checked

# ------------------------------------------------------------------------------
# Test
# ------------------------------------------------------------------------------


@pytest.mark.parametrize("lanes", [2, 1])
def test_datapath(lanes):
    rng = random.Random(7)
    stimulus, memory, pub_ctx, pub_kernel, segments = build_stimulus(rng, 600, lanes)
    folder = BUILD / f"lanes{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stim.txt").write_text(stimulus)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-GLANES={lanes}", "--top-module", "datapath_tb", "-Mdir", str(folder / "obj"), "-j", "2",
               *[str(ROOT / "rtl" / name) for name in SOURCES],
               str(ROOT / "sim" / "fakeram7_64x28.v"), str(CELLS),
               str(Path(__file__).parent / "datapath_tb.sv")]
    subprocess.run(command, check=True, capture_output=True)
    subprocess.run([str(folder / "obj" / "Vdatapath_tb")], check=True, cwd=folder, capture_output=True)
    dump = (folder / "dump.txt").read_text().split("\n")
    errors, checked = check([line for line in dump if line], segments, memory, pub_ctx, pub_kernel, lanes)
    print(f"{checked} checks, {errors} mismatches")
    assert checked > 1000
    assert errors == 0


if __name__ == "__main__":
    for lanes in (2, 1):
        test_datapath(lanes)
