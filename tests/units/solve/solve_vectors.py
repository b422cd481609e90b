#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import doa_model as model  # noqa: E402
import scene  # noqa: E402

Q_MIN = -(1 << 17)
Q_MAX = (1 << 17) - 1
D_MAX = (1 << 17) - 1
FIELDS = ("a", "b", "c", "d", "e", "f")


def field(value, width):
    return value & ((1 << width) - 1)


def pack_fb(fb):
    word = 0
    for name in FIELDS:
        value = fb[name]
        if isinstance(value, tuple):
            word = word << 36 | field(value[1], 18) << 18 | field(value[0], 18)
        else:
            word = word << 18 | field(value, 18)
    return word


def pack_r5(r5):
    word = 0
    for re, im in reversed(r5):
        word = word << 32 | field(im, 16) << 16 | field(re, 16)
    return word


def pack_coef(coef):
    word = 0
    for re, im in reversed(coef):
        word = word << 36 | field(im, 18) << 18 | field(re, 18)
    return word


def make_fb(a, b, c=(0, 0), d=(0, 0), e=(0, 0), f=(0, 0)):
    return dict(a=a, b=b, c=c, d=d, e=e, f=f)


def random_q(rng, scale=1 << 17):
    return max(Q_MIN, min(Q_MAX, rng.randint(-scale, scale - 1)))


def random_complex(rng, scale=1 << 17):
    return (random_q(rng, scale), random_q(rng, scale))


# window sums of real scenes
def scene_matrices(rng, count):
    names = list(scene.SPECIAL)
    matrices = []
    while len(matrices) < count:
        if rng.random() < 0.4:
            snapshots = scene.special(rng.choice(names), 24, seed=rng.randint(1, 1 << 30))
        else:
            arrivals = rng.randint(1, 3)
            sin_theta = [rng.uniform(-0.99, 0.99) for _ in range(arrivals)]
            snr = [rng.uniform(0, 40) for _ in range(arrivals)]
            drift = [rng.uniform(-0.01, 0.01) for _ in range(arrivals)]
            amplitude = rng.choice((30000.0, 8000.0, 1000.0, 60.0))
            snapshots = scene.Scene(sin_theta, snr, drift, amplitude,
                                    seed=rng.randint(1, 1 << 30)).take(24)
        sums = [0] * 22
        window = []
        for snapshot in snapshots:
            old = model.products(window.pop(0)) if len(window) == 8 else [0] * 22
            sums = model.update_sums(sums, model.products(snapshot), old)
            window.append(snapshot)
            fb, r5 = model.normalize(sums)
            matrices.append((fb, r5))
    return matrices[:count]


# matrices with no structure, over the whole input range
def random_matrices(rng, count):
    matrices = []
    for _ in range(count):
        scale = rng.choice((1 << 17, 1 << 16, 1 << 12, 1 << 6))
        fb = make_fb(rng.randint(0, D_MAX), rng.randint(0, D_MAX),
                     random_complex(rng, scale), random_complex(rng, scale),
                     random_complex(rng, scale), random_complex(rng, scale))
        matrices.append(fb)
    return matrices


def special_matrices(rng):
    edges = (Q_MIN, Q_MIN + 1, -1, 0, 1, Q_MAX)
    matrices = [make_fb(0, 0)]

    # rank one, the matrix of a single noiseless arrival
    for _ in range(40):
        z = complex(rng.uniform(-1, 1), rng.uniform(-1, 1))
        z /= abs(z)
        p = rng.randint(33, D_MAX)

        def entry(power):
            w = p * z ** power
            return (max(Q_MIN, min(Q_MAX, round(w.real))), max(Q_MIN, min(Q_MAX, round(w.imag))))
        matrices.append(make_fb(p, p, entry(1), entry(1), entry(2), entry(3)))

    # pivots at and next to the floor
    for a in (31, 32, 33, 34):
        for b in (31, 32, 33, 34, D_MAX):
            matrices.append(make_fb(a, b))
            matrices.append(make_fb(a, b, (1, 0), (0, 1), (1, 1), (0, 0)))
    matrices.append(make_fb(33, 33, (0, 0), (1, 0)))

    # saturating factors and coefficients
    for a in (33, 34, 64, 1000):
        for value in edges:
            matrices.append(make_fb(a, D_MAX, (value, value), (value, -value),
                                    (value, 0), (0, value)))
            matrices.append(make_fb(a, a, (value, Q_MAX), (Q_MIN, value),
                                    (value, value), (value, value)))
    for _ in range(200):
        a = rng.randint(33, 2000)
        matrices.append(make_fb(a, rng.randint(33, D_MAX), random_complex(rng),
                                random_complex(rng), random_complex(rng), random_complex(rng)))
    return matrices


def boundary_cases(rng, count):
    """Order fractions on either side of 256 D = F D1 for D2 and D3."""
    cases = []

    # with D1 = 256 and c = 0 the test on D2 = b is b < F
    for fraction in (0, 1, 16, 33, 34, 128, 254, 255):
        for b in (fraction - 1, fraction, fraction + 1):
            if b >= 0:
                cases.append((make_fb(256, b), fraction))

    # the same for D3, with d chosen so that D3 lies below 256
    while len(cases) < count // 4:
        fb = make_fb(256, rng.randint(1 << 12, D_MAX), (0, 0), random_complex(rng, 1 << 16))
        d3 = model.solve(fb, 0)["pivots"][2]
        if 33 <= d3 <= 256:
            for fraction in (d3 - 1, d3, d3 + 1):
                if fraction <= 255:
                    cases.append((fb, fraction))

    while len(cases) < count:
        if rng.random() < 0.5:
            fb = scene_matrices(rng, 1)[0][0]
        else:
            fb = random_matrices(rng, 1)[0]
        d1, d2, d3 = model.solve(fb, 0)["pivots"]
        for pivot in (d2, d3):
            if d1 > 32 and pivot > 0:
                edge = (256 * pivot) // d1
                for fraction in (edge - 1, edge, edge + 1):
                    if 0 <= fraction <= 255:
                        cases.append((fb, fraction))
    return cases[:count]


def random_r5(rng):
    return tuple((rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(3))


def random_fraction(rng):
    return rng.choice((model.ORDER_DEFAULT, model.ORDER_DEFAULT, 0, 255, rng.randint(0, 255)))


def main():
    parser = argparse.ArgumentParser(description="unit vectors of the solve unit")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000,
                        help="scene and random matrices each")
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected value, so that the bench must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = []
    for fb, r5 in scene_matrices(rng, args.count):
        cases.append((fb, r5, random_fraction(rng)))
    for fb in random_matrices(rng, args.count) + special_matrices(rng):
        cases.append((fb, random_r5(rng), random_fraction(rng)))
    for fb, fraction in boundary_cases(rng, args.count // 4):
        cases.append((fb, random_r5(rng), fraction))
    rng.shuffle(cases)

    inputs = []
    expected = []
    orders = [0, 0, 0, 0]
    clamps = 0
    for fb, r5, fraction in cases:
        # mostly at the minimum spacing, sometimes a few cycles more
        gap = rng.choice((0,) * 12 + (1, 3, 7, 13))
        context = rng.getrandbits(9)
        solved = model.solve(fb, fraction)
        orders[solved["order"]] += 1
        clamps += solved["clamp"]
        inputs.append(gap << 293 | fraction << 285 | context << 276 | pack_r5(r5) << 180
                      | pack_fb(fb))
        expected.append(solved["order"] << 117 | int(solved["clamp"]) << 116
                        | solved["quality"] << 108 | pack_coef(solved["coef"]))

    if args.corrupt:
        middle = len(expected) // 2
        expected[middle] ^= 1 << 108

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "solve_in.hex").write_text("".join(f"{word:076x}\n" for word in inputs))
    (args.out / "solve_out.hex").write_text("".join(f"{word:030x}\n" for word in expected))
    (args.out / "solve_count.txt").write_text(f"{len(cases)}\n")
    print(f"solve: {len(cases)} vectors, orders 0 to 3: {orders}, clamped: {clamps}")


if __name__ == "__main__":
    main()
