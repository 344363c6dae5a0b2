#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# prelock_bound.py : probe of the error bound of a context that has not locked
# ------------------------------------------------------------------------------
# Runs the model on 32APSK with the compressing channel of the model tests at
# lambda = 0.99 and prints two tables:
#   1. E / F of a main tap of 1.0 that is kept (every update held), on the
#      clean signal and on noise alone, over updates 16 to 300 of seeds 41 to
#      46: the two sides of the bound 9 E >= 2 F;
#   2. of seeds 41 to 52, how many keep a usable kernel (every decision of the
#      last 100 updates right and a mean square error below 500 in the last
#      10) and how many lose it (fewer than 95 % right) after noise: (a) from
#      15 updates after the core reset, (b) with a re-initialization 5 updates
#      into it after 60 updates of signal, (c) with a write of the first
#      kernel 8 updates into it, each with 700 updates of noise and 300 of
#      signal after.
# Usage: python3 tests/probes/prelock_bound.py [--workers N]
# It reads only the model; it takes about two minutes on 14 workers.

import argparse
import multiprocessing
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import model.rls as rls                                    # noqa: E402
import model.veq_model as veq_model                        # noqa: E402
from model.tests import test_excitation as tx              # noqa: E402

RATIOS = []


def recording_trust_step(level, e):
    new = rls.trust_step(level, e)
    RATIOS.append(new.error / max(new.fast, 1))
    return new


def ratio_job(args):
    kind, seed = args
    RATIOS.clear()
    veq_model.trust_step = recording_trust_step
    veq_model.holds = lambda level: True
    model = tx.adapting_model(tx.APSK32_FULL_SCALE, tx.MU_099)
    segment = (300, False) if kind == "clean" else (300, ("noise", kind))
    tx.run(model, tx.APSK32_FULL_SCALE, [segment], seed=seed, channel=tx.CompressingChannel(seed))
    return kind, sorted(RATIOS[16:])


def case_job(args):
    case, sigma, seed = args
    model = tx.adapting_model(tx.APSK32_FULL_SCALE, tx.MU_099)
    if case == "a":
        segments, actions = [(15, False), (700, ("noise", sigma)), (300, False)], {}
    elif case == "b":
        segments, actions = [(60, False), (700, ("noise", sigma)), (300, False)], {65: tx.reinitialize}
    else:
        segments = [(60, False), (700, ("noise", sigma)), (300, False)]
        actions = {68: tx.write_kernel(tx.UNIT_WORDS)}
    results = tx.run(model, tx.APSK32_FULL_SCALE, segments, seed=seed, channel=tx.CompressingChannel(seed),
                     actions=actions)
    end = sum(updates for updates, _ in segments)
    right = tx.right_fraction(results, end - 100, end)
    return case, sigma, right >= 0.99 and tx.mse(results, end - 10, end) < 500, right < 0.95


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workers", type=int, default=14)
    args = parser.parse_args()
    with multiprocessing.Pool(args.workers) as pool:
        kinds = ["clean", 0.3, 0.4, 0.5, 0.6, 0.8]
        ratios = {}
        for kind, values in pool.map(ratio_job, [(k, s) for k in kinds for s in range(41, 47)]):
            ratios.setdefault(kind, []).extend(values)
        print("E / F of a kept main tap of 1.0, updates 16 to 300, seeds 41 to 46")
        print("input        lowest   5 %   median   95 %   highest   share at or above 2/9")
        for kind in kinds:
            v = sorted(ratios[kind])
            name = "signal" if kind == "clean" else f"noise {kind}"
            above = sum(1 for x in v if 9 * x >= 2) / len(v)
            print(f"{name:<12} {v[0]:6.3f} {v[len(v) // 20]:6.3f} {statistics.median(v):7.3f} "
                  f"{v[-len(v) // 20]:6.3f} {v[-1]:8.3f}   {100 * above:5.1f} %")
    # A pool of its own, since the ratio runs patch the model in their workers
    with multiprocessing.Pool(args.workers) as pool:
        jobs = [(c, s, seed) for c in "abc" for s in (0.3, 0.4, 0.5) for seed in range(41, 53)]
        jobs += [("a", s, seed) for s in (0.6, 0.8) for seed in range(41, 53)]
        counts = {}
        for case, sigma, kept, lost in pool.map(case_job, jobs):
            entry = counts.setdefault((case, sigma), [0, 0, 0])
            entry[0] += kept
            entry[1] += lost
            entry[2] += 1
        print()
        print("case  noise  kept  lost  streams")
        for (case, sigma), (kept, lost, total) in sorted(counts.items()):
            print(f"{case:<5} {sigma:5.1f} {kept:5d} {lost:5d} {total:8d}")


if __name__ == "__main__":
    main()
