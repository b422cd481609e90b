#!/usr/bin/env python3
import argparse
import collections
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


class Spread(scene.Scene):
    def __init__(self, sin_theta, snr_db, spread, seed):
        super().__init__(sin_theta, snr_db, seed=seed)
        self.spread = spread

    def next(self):
        # Nothing is drawn without a spread, so that the snapshots equal those of scene.Scene
        # with the same seed.
        nominal = self.amplitudes
        if self.spread:
            self.amplitudes = [a * self.rng.uniform(1 - self.spread, 1 + self.spread)
                               for a in nominal]
        snapshot = super().next()
        self.amplitudes = nominal
        return snapshot


def run(scenes, snapshots, settle):
    model = doa_model.Model()
    floats = {group: doa_float.Group() for group in scenes}
    truth = []
    edge = 10
    for k in range(snapshots):
        for group, generator in scenes.items():
            sines = generator.truth()
            snapshot = generator.next()
            model.offer(edge, group, snapshot)
            result = floats[group].step(snapshot)
            if k >= settle:
                degrees = [math.degrees(math.asin(s)) for s in sines]
                truth.append((edge, degrees, result["angles"]))
            edge += SPACING
    model.run_until(edge + doa_model.LATENCY)

    words = dict(model.results)
    fixed, floating = [], []
    for offer_edge, degrees, float_angles in truth:
        word = words[offer_edge + doa_model.LATENCY]
        count = (word >> 48) & 3
        angles = [doa_model.wrap((word >> (16 * j)) & 0xFFFF) / 256 for j in range(count)]
        fixed.append((degrees, angles))
        floating.append((degrees, float_angles))
    return fixed, floating


def measure(count, snr_db, drift_rate, groups, snapshots, settle, seed):
    rng = random.Random(seed)
    scenes = {}
    for group in range(groups):
        sines = draw_arrivals(count, rng, math.pi / 2)
        drift = [rng.choice((-1, 1)) * drift_rate for _ in sines]
        scenes[group] = scene.Scene(sines, snr_db, drift, seed=seed * 100 + group)
    fixed, floating = run(scenes, snapshots, settle)
    return len(fixed), errors(fixed, count), errors(floating, count)


def errors(results, count):
    right, found = 0, []
    for degrees, angles in results:
        if len(angles) == count:
            right += 1
            found += match(angles, degrees)
    return summary(found, right, len(results))


def summary(errors, right, total):
    if not errors:
        return (right / total, float("nan"), float("nan"), float("nan"))
    magnitudes = sorted(abs(e) for e in errors)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    p95 = magnitudes[min(len(magnitudes) - 1, math.ceil(0.95 * len(magnitudes)) - 1)]
    gross = sum(1 for e in magnitudes if e > 1.0) / len(magnitudes)
    return (right / total, rms, p95, gross)


# name: sin(theta) of the arrivals, power below the strongest in dB, SNR dB, amplitude spread
NAMED = {
    "weaker": ([0.3, -0.5], [0.0, 6.0], 40.0, 0.3),
    "close": ([0.1, 0.45, -0.3], [0.0, 0.0, 0.0], 45.0, 0.0),
}


def pair(estimated, true):
    # Pair on the long-baseline phase, which a wrong wrap leaves as it was. Pairing on the angle
    # hands a wrapped weaker arrival the stronger one's truth when the wrap lands near it.
    best = None
    for order in itertools.permutations(range(len(true))):
        cost = sum(doa_float.wrap(4 * math.pi * (math.sin(math.radians(e)) -
                                                 math.sin(math.radians(true[j])))) ** 2
                   for e, j in zip(estimated, order))
        if best is None or cost < best[0]:
            best = (cost, order)
    return best[1]


def steps(estimate, sin_theta):
    return round((math.sin(math.radians(estimate)) - sin_theta) / 0.5)


def wraps(results, sines):
    count = len(sines)
    right, wrapped_results, other = 0, 0, 0
    wrong = [0] * count
    targets = [collections.Counter() for _ in sines]
    for degrees, angles in results:
        if len(angles) != count:
            continue
        right += 1
        wrapped = False
        for estimate, j in zip(angles, pair(angles, degrees)):
            if abs(estimate - degrees[j]) <= 1.0:
                continue
            step = steps(estimate, sines[j])
            if step == 0:
                other += 1
                continue
            wrong[j] += 1
            place = math.asin(max(-1.0, min(1.0, sines[j] + step / 2)))
            targets[j][round(math.degrees(place))] += 1
            wrapped = True
        wrapped_results += wrapped
    gross = errors(results, count)[3]
    return len(results), right, wrong, wrapped_results, other, gross, targets


def measure_named(name, snr_db, spread, groups, snapshots, settle, seed):
    sines, below, _, _ = NAMED[name]
    scenes = {group: Spread(sines, [snr_db - b for b in below], spread, seed * 100 + group)
              for group in range(groups)}
    return run(scenes, snapshots, settle)


def report_named(args):
    sines, _, snr_db, spread = NAMED[args.scene]
    snr_db = args.snr if args.snr is not None else snr_db
    spread = args.spread if args.spread is not None else spread
    arrivals = ", ".join(f"{s:+.2f}" for s in sines)
    print(f"scene {args.scene}: sin(theta) {arrivals}, SNR {snr_db:.0f} dB, spread {spread:.2f}")
    print("seed  model  results  count right  wrong wraps per arrival          results with one  "
          "other  over 1 deg  wrapped to (deg: results)")
    pooled = {"fixed": [], "float": []}
    for seed in args.seed:
        fixed, floating = measure_named(args.scene, snr_db, spread, args.groups,
                                        args.snapshots, args.settle, seed)
        for model, results in (("fixed", fixed), ("float", floating)):
            line(str(seed), model, wraps(results, sines))
            pooled[model] += results
    if len(args.seed) > 1:
        for model, results in pooled.items():
            line("all", model, wraps(results, sines))


def line(seed, model, outcome):
    total, right, wrong, wrapped_results, other, gross, targets = outcome
    rates = "  ".join(f"{w:5d} {w / right:6.4f}" for w in wrong)
    places = "; ".join(", ".join(f"{deg}: {n}" for deg, n in sorted(counter.items())) or "none"
                       for counter in targets)
    print(f"{seed:>4s}  {model:5s}  {total:7d}  {right / total:11.3f}  {rates:31s}  "
          f"{wrapped_results:5d} {wrapped_results / right:6.4f}  {other:5d}  {gross:10.4f}  {places}")


def main():
    parser = argparse.ArgumentParser(description="angle error of the fixed and float models")
    parser.add_argument("scene", nargs="?", default="drawn", choices=["drawn"] + list(NAMED),
                        help="drawn arrivals per group, or a named scene counted for wrong wraps")
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--snapshots", type=int, default=200, help="per group")
    parser.add_argument("--settle", type=int, default=24, help="snapshots left out per group")
    parser.add_argument("--seed", type=int, nargs="+", default=[1])
    parser.add_argument("--snr", type=float, help="SNR of the strongest arrival of a named scene")
    parser.add_argument("--spread", type=float,
                        help="amplitude spread of a named scene, drawn per snapshot and arrival")
    args = parser.parse_args()

    if args.scene in NAMED:
        report_named(args)
        return 0

    # drift in sin(theta) per range sample
    cases = [(1, 20.0, 2e-4), (2, 20.0, 2e-4), (3, 20.0, 2e-4),
             (1, 60.0, 0.0), (2, 60.0, 0.0), (3, 60.0, 0.0)]
    for seed in args.seed:
        if len(args.seed) > 1:
            print(f"seed {seed}")
        print("arrivals  SNR dB  drift   results  model  count right  RMS deg  95% deg  over 1 deg")
        for count, snr_db, drift_rate in cases:
            total, fixed, floating = measure(count, snr_db, drift_rate, args.groups,
                                             args.snapshots, args.settle, seed)
            for name, (right, rms, p95, gross) in (("fixed", fixed), ("float", floating)):
                print(f"{count:8d}  {snr_db:6.0f}  {drift_rate:6.0e}  {total:7d}  {name:5s}  "
                      f"{right:11.3f}  {rms:7.3f}  {p95:7.3f}  {gross:10.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
