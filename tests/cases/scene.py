#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys

FULL_SCALE = 32767


def clip(value):
    return max(-32768, min(FULL_SCALE, round(value)))


def quantize(rows):
    return [(clip(x.real), clip(x.imag)) for x in rows]


def plane_rows(arrivals, rng):
    """Rows 1 to 5 of one snapshot for (amplitude, sin_theta) arrivals."""
    rows = [0j] * 5
    for amplitude, sin_theta in arrivals:
        phi = 4 * math.pi * sin_theta
        beta = rng.uniform(-math.pi, math.pi)
        for r in range(4):
            rows[r] += amplitude * cmath.exp(1j * (r * phi + beta))
        rows[4] += amplitude * cmath.exp(1j * (phi / 4 + beta))
    return rows


class Scene:
    """Snapshots of one to three arrivals in complex Gaussian noise.

    sin_theta gives each arrival's start, drift its change of sin(theta)
    per range sample and snr_db its power against the noise in one row.
    The strongest arrival has the given amplitude.
    """

    def __init__(self, sin_theta, snr_db=20.0, drift=None, amplitude=8000.0, seed=1,
                 noise=True):
        self.sin_theta = list(sin_theta)
        count = len(self.sin_theta)
        if isinstance(snr_db, (int, float)):
            snr_db = [snr_db] * count
        self.snr_db = list(snr_db)
        self.drift = list(drift) if drift is not None else [0.0] * count
        strongest = max(self.snr_db)
        self.sigma = amplitude / math.sqrt(10 ** (strongest / 10)) if noise else 0.0
        self.amplitudes = [amplitude * math.sqrt(10 ** ((s - strongest) / 10))
                           for s in self.snr_db]
        self.rng = random.Random(seed)
        self.sample = 0

    def truth(self, sample=None):
        sample = self.sample if sample is None else sample
        return [max(-1.0, min(1.0, s + d * sample)) for s, d in zip(self.sin_theta, self.drift)]

    def next(self):
        arrivals = list(zip(self.amplitudes, self.truth()))
        rows = plane_rows(arrivals, self.rng)
        if self.sigma:
            scale = self.sigma / math.sqrt(2)
            rows = [x + complex(self.rng.gauss(0, scale), self.rng.gauss(0, scale))
                    for x in rows]
        self.sample += 1
        return quantize(rows)

    def take(self, count):
        return [self.next() for _ in range(count)]


def sin_of(degrees):
    return math.sin(math.radians(degrees))


def constant_scene(count, seed=1):
    return [[(9000, -4000)] * 5 for _ in range(count)]


def zero_scene(count, seed=1):
    return [[(0, 0)] * 5 for _ in range(count)]


def full_scale_negative_scene(count, seed=1):
    return [[(-32768, -32768)] * 5 for _ in range(count)]


def dead_row_scene(count, seed=1, row=3):
    snapshots = Scene([sin_of(10)], snr_db=30, seed=seed).take(count)
    for snapshot in snapshots:
        snapshot[row - 1] = (0, 0)
    return snapshots


def plane_wave_scene(count, seed=1):
    rng = random.Random(seed)
    return [quantize(plane_rows([(20000, sin_of(20))], rng)) for _ in range(count)]


def quadrature_pair_scene(count, seed=1):
    # long-baseline phases of +90 and -90 degrees, polynomial z^2 + 1
    return Scene([0.125, -0.125], snr_db=40, seed=seed).take(count)


# name: (builder, true sin(theta) of the arrivals)
SPECIAL = {
    "constant": (constant_scene, []),
    "zero": (zero_scene, []),
    "dead_row": (dead_row_scene, [sin_of(10)]),
    "full_scale_negative": (full_scale_negative_scene, []),
    "plane_wave_20": (plane_wave_scene, [sin_of(20)]),
    "pair_30": (lambda n, seed=1: Scene([sin_of(30), sin_of(-30)], 30, seed=seed).take(n),
                [sin_of(30), sin_of(-30)]),
    "two_equal": (lambda n, seed=1: Scene([0.3, -0.5], 30, seed=seed).take(n), [0.3, -0.5]),
    "two_unequal": (lambda n, seed=1: Scene([0.3, -0.5], [30, 20], seed=seed).take(n),
                    [0.3, -0.5]),
    "three_equal": (lambda n, seed=1: Scene([0.1, 0.45, -0.3], 30, seed=seed).take(n),
                    [0.1, 0.45, -0.3]),
    "three_unequal": (lambda n, seed=1: Scene([0.1, 0.45, -0.3], [30, 24, 18],
                                              seed=seed).take(n),
                      [0.1, 0.45, -0.3]),
    "quadrature_pair": (quadrature_pair_scene, [0.125, -0.125]),
    "endfire": (lambda n, seed=1: Scene([0.998], 30, seed=seed).take(n), [0.998]),
    "close_pair_10": (lambda n, seed=1: Scene([0.2, 0.21], 35, amplitude=12000, seed=seed).take(n),
                      [0.2, 0.21]),
    "close_pair_12": (lambda n, seed=1: Scene([0.2, 0.212], 35, amplitude=12000, seed=seed).take(n),
                      [0.2, 0.212]),
    "close_pair_12_quiet": (lambda n, seed=1: Scene([0.2, 0.212], 40, amplitude=12000, seed=seed).take(n),
                            [0.2, 0.212]),
    "noise_floor": (lambda n, seed=1: Scene([0.3], 0, amplitude=8000, seed=seed).take(n), [0.3]),
}


def special(name, count=16, seed=1):
    builder, _ = SPECIAL[name]
    return builder(count, seed=seed)


def pack(snapshot):
    data = 0
    for r, (i, q) in enumerate(snapshot):
        data |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * r)
    return data


def main(argv=None):
    parser = argparse.ArgumentParser(description="write snapshots as 40-digit snap_data words")
    parser.add_argument("scene", nargs="?", default="plane_wave_20",
                        help="special scene name, or 'random' for --sin")
    parser.add_argument("--sin", type=float, nargs="+", default=[0.3],
                        help="sin(theta) of each arrival of a random scene")
    parser.add_argument("--snr", type=float, nargs="+", default=[20.0])
    parser.add_argument("--drift", type=float, nargs="+", default=None)
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="list the special scenes")
    args = parser.parse_args(argv)

    if args.list:
        for name, (_, truth) in SPECIAL.items():
            print(name, " ".join(f"{s:.4f}" for s in truth))
        return 0
    if args.scene == "random":
        snr = args.snr if len(args.snr) > 1 else args.snr[0]
        snapshots = Scene(args.sin, snr, args.drift, seed=args.seed).take(args.count)
    elif args.scene in SPECIAL:
        snapshots = special(args.scene, args.count, args.seed)
    else:
        parser.error(f"unknown scene {args.scene}")
    for snapshot in snapshots:
        print(f"{pack(snapshot):040x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
