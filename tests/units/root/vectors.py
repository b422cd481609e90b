#!/usr/bin/env python3
"""Write stimulus and expected results for the root unit bench."""

import argparse
import cmath
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import doa_model as model  # noqa: E402

Q_MAX = (1 << 17) - 1
Q_MIN = -(1 << 17)
ONE = 8192

# field widths of vector_t in tb_root.sv, most significant first
FIELDS = (
    ("pad", 3), ("gap", 8), ("order", 2), ("clamp", 1), ("quality", 8),
    ("snapshot", 9), ("coef", 108), ("r5", 96), ("seeds", 108),
    ("roots", 108), ("root_clamp", 1),
)
VECTOR_BITS = sum(width for _, width in FIELDS)


def pack_cq(values):
    word = 0
    for re, im in reversed(values):
        word = (word << 36) | ((im & 0x3FFFF) << 18) | (re & 0x3FFFF)
    return word


def pack_r5(r5):
    word = 0
    for re, im in reversed(r5):
        word = (word << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)
    return word


def pack(fields):
    word = 0
    for name, width in FIELDS:
        value = fields.get(name, 0)
        assert 0 <= value < (1 << width), name
        word = (word << width) | value
    return word


def q(value):
    return max(Q_MIN, min(Q_MAX, int(round(value))))


def cq(z, scale=ONE):
    return (q(z.real * scale), q(z.imag * scale))


def unit_roots(rng, order, spread):
    roots = []
    for _ in range(order):
        radius = 1.0 + rng.uniform(-spread, spread)
        roots.append(cmath.rect(radius, rng.uniform(-math.pi, math.pi)))
    return roots


def monic(roots):
    coef = [1.0 + 0j]
    for r in roots:
        coef = [0j] + coef
        for i in range(len(coef) - 1):
            coef[i] -= r * coef[i + 1]
    # low to high without the leading one
    return coef[:-1]


def random_cq(rng, bits=18):
    half = 1 << (bits - 1)
    return (rng.randrange(-half, half), rng.randrange(-half, half))


def extreme_cq(rng):
    pick = (Q_MIN, Q_MIN + 1, Q_MAX - 1, Q_MAX, 0)
    return (rng.choice(pick), rng.choice(pick))


def rot_seed(rng):
    return model.rot(rng.randrange(-32768, 32768))


def near(rng, value, sigma):
    return (q(value[0] + rng.gauss(0, sigma)), q(value[1] + rng.gauss(0, sigma)))


def make_case(rng):
    """Return (kind, order, coef, seeds)."""
    order = rng.choices((0, 1, 2, 3), weights=(1, 2, 6, 10))[0]
    kind = rng.choices(
        ("near", "far", "coincide", "close", "saturate", "random", "empty"),
        weights=(30, 20, 6, 10, 10, 8, 6))[0]

    if order < 2:
        coef = [random_cq(rng) if kind != "saturate" else extreme_cq(rng) for _ in range(3)]
        seeds = [random_cq(rng) for _ in range(3)]
        return f"order{order}", order, coef, seeds

    roots = unit_roots(rng, order, 0.05 if kind != "random" else 0.5)
    coef = [cq(c) for c in monic(roots)] + [(0, 0)] * (3 - order)
    truth = [cq(r) for r in roots] + [(0, 0)] * (3 - order)
    seeds = [rot_seed(rng) for _ in range(3)]

    if kind == "near":
        sigma = rng.choice((4, 40, 400, 1500))
        seeds = [near(rng, t, sigma) for t in truth]
    elif kind == "coincide":
        i, j = rng.sample(range(order), 2)
        seeds[j] = seeds[i]
    elif kind == "close":
        # differences small enough that the step energy falls under 2^17
        i, j = rng.sample(range(order), 2)
        spread = rng.choice((30, 200, 400)) if order == 2 else rng.choice((100, 400, 1500))
        seeds[j] = near(rng, seeds[i], spread)
    elif kind == "saturate":
        choice = rng.randrange(3)
        if choice == 0:
            coef = [extreme_cq(rng) for _ in range(3)]
        elif choice == 1:
            seeds = [extreme_cq(rng) if rng.random() < 0.6 else random_cq(rng) for _ in range(3)]
        else:
            coef = [random_cq(rng) for _ in range(3)]
            seeds = [random_cq(rng) for _ in range(3)]
    elif kind == "random":
        seeds = [random_cq(rng, rng.choice((14, 16, 18))) for _ in range(3)]
    elif kind == "empty":
        seeds = [model.rot(s) for s in model.EMPTY_SEEDS]
    return kind, order, coef, seeds


def under_floor(order, seeds):
    """True when a first-step energy falls under the floor."""
    for k in range(order):
        others = [j for j in range(order) if j != k]
        if order == 2:
            den = model.csub(seeds[k], seeds[others[0]])
        else:
            den = model.cmul(model.csub(seeds[k], seeds[others[0]]),
                             model.csub(seeds[k], seeds[others[1]]))
        if den[0] ** 2 + den[1] ** 2 < model.STEP_FLOOR:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slot-cycles", type=int, required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected bit of this case")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = Counter()
    lines = []
    for index in range(args.count):
        kind, order, coef, seeds = make_case(rng)
        roots, unit_clamp = model.root(order, coef, seeds)
        solve_clamp = rng.random() < 0.1
        gap = args.slot_cycles if rng.random() < 0.7 else args.slot_cycles + rng.randrange(1, 40)
        context = rng.randrange(1 << 9)
        r5 = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(3)]
        kinds[kind] += 1
        kinds[f"order {order}"] += 1
        if unit_clamp:
            kinds["clamped"] += 1
        if order >= 2 and under_floor(order, seeds):
            kinds["under energy floor in the first step"] += 1
        expected = pack_cq(roots)
        if index == args.corrupt:
            expected ^= 1
        word = pack(dict(
            gap=gap, order=order, clamp=int(solve_clamp), quality=rng.randrange(256),
            snapshot=context, coef=pack_cq(coef), r5=pack_r5(r5), seeds=pack_cq(seeds),
            roots=expected, root_clamp=int(solve_clamp or unit_clamp)))
        lines.append(f"{word:0{(VECTOR_BITS + 3) // 4}x}")

    args.out.write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{name} {count}" for name, count in sorted(kinds.items()))
    print(f"{args.count} cases at SLOT_CYCLES {args.slot_cycles}: {summary}")


if __name__ == "__main__":
    main()
