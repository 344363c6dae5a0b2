#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run.py : slicer and centroid store unit bench
# ------------------------------------------------------------------------------

import argparse
import pathlib
import random
import subprocess
import sys

import numpy

import reference

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------


def build(top, sources, driver, out_dir, extra=()):
    obj_dir = out_dir / f"obj_{top}"
    obj_dir.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--cc", "--exe", "--build", "-Wall", "-O2", "-j", "2",
        "--top-module", top, "--Mdir", str(obj_dir), *extra,
        *[str(ROOT / source) for source in sources], str(HERE / driver),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return obj_dir / f"V{top}"


def run(binary, stimulus, trace):
    subprocess.run([str(binary), str(stimulus), str(trace)], check=True)
    return [line.split() for line in trace.read_text().splitlines()]


# ------------------------------------------------------------------------------
# Slicer stimulus and expected trace
# ------------------------------------------------------------------------------

CORNER_VALUES = [0, 1, -1, 2, -2, 3, 100, -100, 1023, -1024, 2046, -2047, 2047, -2048]


def corner_beats():
    beats = []
    for a in CORNER_VALUES:
        for b in CORNER_VALUES:
            beats.append((a, b))
    for a in range(-2048, 2048, 7):
        beats.append((a, a))
        beats.append((a, -a - 1))
    return beats


def axis_sweep():
    beats = []
    for fixed in [0, 1, -1, 2047, -2048]:
        for value in range(-2048, 2048):
            beats.append((fixed, value))
            beats.append((value, fixed))
    return beats


def random_thresholds(rng):
    kind = rng.random()
    if kind < 0.1:
        return [0, 0, 0]
    if kind < 0.2:
        return [0xFFFFFF, 0xFFFFFF, 0xFFFFFF]
    if kind < 0.3:
        return [rng.randrange(1 << 24) for _ in range(3)]
    return sorted(rng.randrange(1 << 23) for _ in range(3))


def random_ring(rng):
    count = rng.choice([0, 1, 64, 64, rng.randrange(128), rng.randrange(2, 65)])
    return (count, rng.randrange(256), rng.randrange(64))


def slicer_case(rng, beats, idle_share, change_share):
    thresholds = [random_thresholds(rng) for _ in range(8)]
    rings = [[random_ring(rng) for _ in range(4)] for _ in range(8)]

    lines = []
    for ctx in range(8):
        for t in range(3):
            lines.append(f"T {ctx} {t} {thresholds[ctx][t]:06x}")
        for r in range(4):
            lines.append(f"G {ctx} {r} {reference.pack_ring(*rings[ctx][r]):06x}")
    lines += ["R", "R"]

    # Pipeline S14..S19, one beat or None per stage
    stages = [None] * 6
    expected = []
    queue = list(beats)
    drain = 8
    while queue or drain:
        if rng.random() < change_share:
            ctx = rng.randrange(8)
            if rng.random() < 0.5:
                t = rng.randrange(3)
                thresholds[ctx][t] = random_thresholds(rng)[t]
                lines.append(f"T {ctx} {t} {thresholds[ctx][t]:06x}")
            else:
                r = rng.randrange(4)
                rings[ctx][r] = random_ring(rng)
                lines.append(f"G {ctx} {r} {reference.pack_ring(*rings[ctx][r]):06x}")

        ctx_in = stages[0]["ctx"] if stages[0] else rng.randrange(8)
        enable = rng.random() >= idle_share
        new_beat = None
        if enable:
            if queue:
                y_real, y_imag = queue.pop(0)
                new_beat = {"y": reference.pack_iq(y_real, y_imag), "real": y_real, "imag": y_imag,
                            "ctx": rng.randrange(8)}
            else:
                drain -= 1
            y_word = new_beat["y"] if new_beat else rng.randrange(1 << 24)
        else:
            y_word = rng.randrange(1 << 24)
        lines.append(f"C {int(enable)} {y_word:06x} {ctx_in}")

        if enable:
            leaving = stages[4]
            if leaving:
                leaving["index"] = reference.point(reference.angle(leaving["real"], leaving["imag"]),
                                                   *leaving["entry"])
            reading = stages[3]
            if reading:
                reading["entry"] = rings[reading["ctx"]][reading["ring"]]
            entering = stages[0]
            if entering:
                entering["ring"] = reference.ring_of(
                    reference.power(entering["real"], entering["imag"]), thresholds[entering["ctx"]])
            stages = [new_beat] + stages[:5]
        expected.append(stages[5])
    return lines, expected


def check_slicer(trace, expected, name):
    errors = 0
    checked = set()
    for cycle, (row, beat) in enumerate(zip(trace, expected)):
        if beat is None:
            continue
        checked.add(id(beat))
        y_out, index_out = int(row[0], 16), int(row[1], 16)
        if y_out != beat["y"] or index_out != beat["index"]:
            errors += 1
            if errors <= 5:
                print(f"  {name}: cycle {cycle}: y ({beat['real']}, {beat['imag']}) ctx {beat['ctx']} "
                      f"ring {beat['ring']}: got {y_out:06x} {index_out}, expected {beat['y']:06x} "
                      f"{beat['index']}")
    if len(trace) != len(expected):
        print(f"  {name}: trace has {len(trace)} cycles, expected {len(expected)}")
        errors += 1
    return len(checked), errors


# ------------------------------------------------------------------------------
# Angle sweep over every input word
# ------------------------------------------------------------------------------


def angle_table():
    words = numpy.arange(1 << 24, dtype=numpy.int64)
    y_real = ((words & 0xFFF) ^ 0x800) - 0x800
    y_imag = (((words >> 12) & 0xFFF) ^ 0x800) - 0x800
    fold = y_real < 0
    x = numpy.where(fold, -y_real, y_real) * 4
    y = numpy.where(fold, -y_imag, y_imag) * 4
    z = numpy.where(fold, 32768, 0)
    for i, step in enumerate(reference.ANGLES):
        down = y >= 0
        x, y, z = (numpy.where(down, x + (y >> i), x - (y >> i)),
                   numpy.where(down, y - (x >> i), y + (x >> i)),
                   numpy.where(down, z + step, z - step))
    return (z % 65536).astype("<u2")


# ------------------------------------------------------------------------------
# Centroid store stimulus and expected trace
# ------------------------------------------------------------------------------


class CentroidCase:
    def __init__(self, rng):
        self.rng = rng
        self.memory = [[None] * 512 for _ in range(2)]
        self.lines = ["R", "R", "R"]
        self.expected = []
        self.pending = []
        self.ahb = None

    def cycle(self, enable=0, addresses=(0, 0), sample=0, ahb=None):
        if ahb is not None:
            self.ahb = ahb
        request = self.ahb is not None
        write, address, data = self.ahb if request else (0, 0, 0)
        sampled = enable & sample
        grant = request and not sampled
        self.lines.append(f"C {enable:x} {addresses[0]:x} {addresses[1]:x} {sample:x} "
                          f"{int(request)} {write} {address:x} {data:x}")

        # Outputs in this cycle: reads made two cycles earlier
        due = [item for item in self.pending if item[0] == len(self.expected)]
        self.pending = [item for item in self.pending if item[0] != len(self.expected)]
        row = {"grant": int(grant), "d": None, "rdata": None}
        for _, kind, value in due:
            row[kind] = value
        self.expected.append(row)

        # Reads see the memory before this edge's write
        for lane in range(2):
            if sampled >> lane & 1:
                self.pending.append((len(self.expected) + 1, "d", self.memory[lane][addresses[lane]]))
        if grant:
            if write:
                self.memory[0][address] = data
                self.memory[1][address] = data
            else:
                self.pending.append((len(self.expected) + 1, "rdata", self.memory[0][address]))
            self.ahb = None
        return grant

    def slicer_reads(self):
        enable = 0
        for lane in range(2):
            if self.rng.random() < 0.8:
                enable |= 1 << lane
        return enable, (self.rng.randrange(512), self.rng.randrange(512))


def centroid_case(rng):
    case = CentroidCase(rng)

    # Fill both lanes' tables, with slicer reads of other tables in between
    for address in range(512):
        case.cycle(*case.slicer_reads(), ahb=(1, address, rng.randrange(1 << 24)))

    # Sampled read against an AHB write to the same entry in the same cycle
    for _ in range(50):
        lane = rng.randrange(2)
        enable, addresses = case.slicer_reads()
        enable |= 1 << lane
        address = addresses[lane]
        assert case.cycle(enable, addresses, 1 << lane, ahb=(1, address, rng.randrange(1 << 24))) is False
        case.cycle(*case.slicer_reads())
        case.cycle()
        case.cycle(1 << lane, addresses, 1 << lane)
        case.cycle()
        case.cycle()

    # Idle gap after a sampled read, with an AHB write to that entry in the gap
    for _ in range(50):
        lane = rng.randrange(2)
        addresses = (rng.randrange(512), rng.randrange(512))
        case.cycle(1 << lane | rng.randrange(4), addresses, 1 << lane)
        case.cycle(ahb=(1, addresses[lane], rng.randrange(1 << 24)))
        for _ in range(rng.randrange(3)):
            case.cycle()
        case.cycle(1 << lane, addresses, 1 << lane)
        case.cycle()
        case.cycle()

    # AHB read against a sampled read, then random traffic
    for _ in range(4000):
        enable, addresses = case.slicer_reads()
        sample = 0
        if rng.random() < 0.1:
            sample = 1 << rng.randrange(2)
        ahb = None
        if case.ahb is None and rng.random() < 0.3:
            ahb = (int(rng.random() < 0.6), rng.randrange(512), rng.randrange(1 << 24))
        case.cycle(enable, addresses, sample, ahb)
    for _ in range(4):
        case.cycle()
    return case


def check_centroids(trace, expected):
    errors = 0
    for cycle, (row, want) in enumerate(zip(trace, expected)):
        grant, d_valid, d_value, r_valid, r_data = (int(field, 16) for field in row)
        got = {"grant": grant,
               "d": d_value if d_valid else None,
               "rdata": r_data if r_valid else None}
        if got != want:
            errors += 1
            if errors <= 5:
                print(f"  centroids: cycle {cycle}: got {got}, expected {want}")
    if len(trace) != len(expected):
        print(f"  centroids: trace has {len(trace)} cycles, expected {len(expected)}")
        errors += 1
    return errors


# ------------------------------------------------------------------------------
# Comparison with the project model
# ------------------------------------------------------------------------------


def check_model(rng, beats):
    sys.path.insert(0, str(ROOT))
    try:
        from model import datapath
    except ImportError as error:
        print(f"  model: cannot import model.datapath ({error})")
        return 1
    errors = 0
    for y_real, y_imag in beats:
        thresholds = random_thresholds(rng)
        rings = [random_ring(rng) for _ in range(4)]
        ours = (reference.angle(y_real, y_imag),
                reference.index(y_real, y_imag, thresholds, rings))
        theirs = (datapath.cordic_angle(y_real, y_imag),
                  datapath.slicer_index((y_real, y_imag), thresholds, rings))
        if ours != theirs:
            errors += 1
            if errors <= 5:
                print(f"  model: y ({y_real}, {y_imag}): angle and index {ours}, model {theirs}")
    return errors


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "unit" / "slicer"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beats", type=int, default=100000)
    parser.add_argument("--no-sweep", action="store_true")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    failures = 0

    slicer_sources = ["rtl/veq_slicer.sv", "rtl/veq_cordic_step.sv"]
    slicer = build("veq_slicer", slicer_sources, "slicer_tb.cpp", out_dir)

    # Slicer cases
    random_beats = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(args.beats)]
    cases = [
        ("corners", corner_beats(), 0.2, 0.02),
        ("axes", axis_sweep(), 0.1, 0.01),
        ("random", random_beats, 0.3, 0.05),
        ("streaming", random_beats[:20000], 0.0, 0.0),
        ("config_changes", random_beats[:20000], 0.6, 0.4),
    ]
    for name, beats, idle_share, change_share in cases:
        lines, expected = slicer_case(rng, beats, idle_share, change_share)
        stimulus = out_dir / f"slicer_{name}.stim"
        stimulus.write_text("\n".join(lines) + "\n")
        trace = run(slicer, stimulus, out_dir / f"slicer_{name}.trace")
        checked, errors = check_slicer(trace, expected, name)
        status = "PASS" if errors == 0 and checked == len(beats) else "FAIL"
        failures += status == "FAIL"
        print(f"{status} slicer {name}: {checked} beats checked, {errors} mismatches")

    # Reference against the project model
    model_beats = corner_beats() + random_beats[:20000]
    errors = check_model(rng, model_beats)
    status = "PASS" if errors == 0 else "FAIL"
    failures += status == "FAIL"
    print(f"{status} slicer reference against model: {len(model_beats)} words, {errors} mismatches")

    # Angle of every input word, read at S18 with the ring table at zero
    if not args.no_sweep:
        table = out_dir / "angles.bin"
        angle_table().tofile(table)
        sweep = build("veq_slicer", slicer_sources, "angle_sweep_tb.cpp", out_dir / "sweep",
                      extra=["--public-flat-rw"])
        result = subprocess.run([str(sweep), str(table)], capture_output=True, text=True)
        print(result.stdout.strip())
        failures += result.returncode != 0

    # Centroid store
    centroids = build("veq_centroids",
                      ["rtl/veq_centroids.sv", "rtl/veq_centroid_ram.sv", "sim/fakeram7_256x32.v"],
                      "centroids_tb.cpp", out_dir)
    case = centroid_case(rng)
    stimulus = out_dir / "centroids.stim"
    stimulus.write_text("\n".join(case.lines) + "\n")
    trace = run(centroids, stimulus, out_dir / "centroids.trace")
    errors = check_centroids(trace, case.expected)
    samples = sum(1 for row in case.expected if row["d"] is not None)
    reads = sum(1 for row in case.expected if row["rdata"] is not None)
    status = "PASS" if errors == 0 else "FAIL"
    failures += status == "FAIL"
    print(f"{status} centroids: {len(case.expected)} cycles, {samples} sampled reads, {reads} AHB reads, "
          f"{errors} mismatches")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
