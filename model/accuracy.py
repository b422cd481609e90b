#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import doa_float
import doa_model
import scene

SPACING = 16


def draw_arrivals(count, rng, separation):
    # keep the long-baseline phases of any two arrivals apart
    while True:
        sines = [rng.uniform(-0.8, 0.8) for _ in range(count)]
        gaps = [abs(doa_float.wrap(4 * math.pi * (a - b))) for a, b in
                itertools.combinations(sines, 2)]
        if all(gap >= separation for gap in gaps):
            return sines


def match(estimated, true):
    best = None
    for order in itertools.permutations(true):
        errors = [e - t for e, t in zip(estimated, order)]
        if best is None or sum(x * x for x in errors) < sum(x * x for x in best):
            best = errors
    return best


def measure(count, snr_db, drift_rate, groups, snapshots, settle, seed):
    rng = random.Random(seed)
    scenes = {}
    for group in range(groups):
        sines = draw_arrivals(count, rng, math.pi / 2)
        drift = [rng.choice((-1, 1)) * drift_rate for _ in sines]
        scenes[group] = scene.Scene(sines, snr_db, drift, seed=seed * 100 + group)

    model = doa_model.Model()
    floats = {group: doa_float.Group() for group in scenes}
    truth = []
    edge = 10
    float_errors, float_right = [], 0
    for k in range(snapshots):
        for group, generator in scenes.items():
            sines = generator.truth()
            snapshot = generator.next()
            model.offer(edge, group, snapshot)
            degrees = [math.degrees(math.asin(s)) for s in sines]
            truth.append((edge, k, degrees))
            result = floats[group].step(snapshot)
            if k >= settle:
                if result["count"] == count:
                    float_right += 1
                    float_errors += match(result["angles"], degrees)
            edge += SPACING
    model.run_until(edge + doa_model.LATENCY)

    words = dict(model.results)
    fixed_errors, fixed_right, total = [], 0, 0
    for offer_edge, k, degrees in truth:
        if k < settle:
            continue
        total += 1
        word = words[offer_edge + doa_model.LATENCY]
        if (word >> 48) & 3 != count:
            continue
        fixed_right += 1
        angles = [doa_model.wrap((word >> (16 * j)) & 0xFFFF) / 256 for j in range(count)]
        fixed_errors += match(angles, degrees)
    return total, summary(fixed_errors, fixed_right, total), summary(float_errors, float_right, total)


def summary(errors, right, total):
    if not errors:
        return (right / total, float("nan"), float("nan"), float("nan"))
    magnitudes = sorted(abs(e) for e in errors)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    p95 = magnitudes[min(len(magnitudes) - 1, math.ceil(0.95 * len(magnitudes)) - 1)]
    gross = sum(1 for e in magnitudes if e > 1.0) / len(magnitudes)
    return (right / total, rms, p95, gross)


def main():
    parser = argparse.ArgumentParser(description="angle error of the fixed and float models")
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--snapshots", type=int, default=200, help="per group")
    parser.add_argument("--settle", type=int, default=24, help="snapshots left out per group")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # drift in sin(theta) per range sample
    cases = [(1, 20.0, 2e-4), (2, 20.0, 2e-4), (3, 20.0, 2e-4),
             (1, 60.0, 0.0), (2, 60.0, 0.0), (3, 60.0, 0.0)]
    print("arrivals  SNR dB  drift   results  model  count right  RMS deg  95% deg  over 1 deg")
    for count, snr_db, drift_rate in cases:
        total, fixed, floating = measure(count, snr_db, drift_rate, args.groups,
                                         args.snapshots, args.settle, args.seed)
        for name, (right, rms, p95, gross) in (("fixed", fixed), ("float", floating)):
            print(f"{count:8d}  {snr_db:6.0f}  {drift_rate:6.0e}  {total:7d}  {name:5s}  "
                  f"{right:11.3f}  {rms:7.3f}  {p95:7.3f}  {gross:10.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
