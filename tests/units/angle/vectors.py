#!/usr/bin/env python3
import argparse
import cmath
import math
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


def field(value, width):
    return value & ((1 << width) - 1)


def pack(fields):
    word = 0
    for value, width in fields:
        word = word << width | field(value, width)
    return word


def clip(value, low=Q_MIN, high=Q_MAX):
    return max(low, min(high, int(value)))


# cordic vectors

def vec_operands(rng, count):
    edges = (Q_MIN, Q_MIN + 1, -8192, -1, 0, 1, 8192, Q_MAX - 1, Q_MAX)
    operands = [(x, y) for x in edges for y in edges]
    for _ in range(count):
        scale = rng.choice((1 << 17, 1 << 14, 1 << 8, 4))
        operands.append((clip(rng.randint(-scale, scale - 1)),
                         clip(rng.randint(-scale, scale - 1))))
    return operands


def write_cordic(out, rng, count, corrupt):
    vec_lines = []
    for x, y in vec_operands(rng, count):
        word = pack([(x, 18), (y, 18), (model.vec(x, y), 16)])
        vec_lines.append(f"{word:013x}")
    rot_lines = []
    for phase in range(-32768, 32768):
        x, y = model.rot(phase)
        rot_lines.append(f"{pack([(phase, 16), (x, 18), (y, 18)]):013x}")
    if corrupt:
        middle = len(vec_lines) // 2
        vec_lines[middle] = f"{int(vec_lines[middle], 16) ^ 1:013x}"
    (out / "cordic_vec.hex").write_text("\n".join(vec_lines) + "\n")
    (out / "cordic_rot.hex").write_text("\n".join(rot_lines) + "\n")
    print(f"cordic: {len(vec_lines)} vectoring and {len(rot_lines)} rotation vectors")


# angle unit cases

class Case:
    def __init__(self, order, roots, r5, source):
        self.order = order
        self.roots = [tuple(z) for z in roots]
        self.r5 = [tuple(v) for v in r5]
        self.source = source


def pick(order, k, roots, r5):
    """Wrap count, tie and table step of root k, as the model picks them."""
    psi = model.vec(*roots[k])
    phis = model._short_phase(order, k, roots, r5)
    span = range(-2, 2) if psi >= 0 else range(-1, 3)
    distances = [(abs(model.wrap(((psi + 65536 * w) >> 2) - phis)), w) for w in span]
    best = min(d for d, _ in distances)
    wraps = [w for d, w in distances if d == best]
    phi = model.unwrap(psi, phis)
    return dict(wrap=wraps[0], tie=len(wraps) > 1, step=(phi + 131072) >> 9)


def choices(order, roots, r5):
    return [pick(order, k, roots, r5) for k in range(order)]


def random_root(rng):
    kind = rng.random()
    if kind < 0.5:
        radius = rng.uniform(6000, 16000)
        z = cmath.rect(radius, rng.uniform(-math.pi, math.pi))
        return (clip(round(z.real)), clip(round(z.imag)))
    if kind < 0.8:
        return (rng.randint(Q_MIN, Q_MAX), rng.randint(Q_MIN, Q_MAX))
    if kind < 0.9:
        return (rng.randint(-64, 64), rng.randint(-64, 64))
    return (rng.choice((Q_MIN, Q_MAX, 0, 1, -1)), rng.choice((Q_MIN, Q_MAX, 0, 1, -1)))


def random_r5(rng):
    scale = rng.choice((32768, 32768, 4096, 16))
    return [(clip(rng.randint(-scale, scale - 1), -32768, 32767),
             clip(rng.randint(-scale, scale - 1), -32768, 32767)) for _ in range(3)]


def random_case(rng):
    order = rng.choice((0, 1, 1, 2, 2, 3, 3, 3))
    roots = [random_root(rng) for _ in range(3)]
    if order >= 2 and rng.random() < 0.05:
        roots[1] = roots[0]
    return Case(order, roots, random_r5(rng), "random")


def scene_cases(rng, count):
    names = list(scene.SPECIAL)
    cases = []
    while len(cases) < count:
        if rng.random() < 0.4:
            snapshots = scene.special(rng.choice(names), 24, seed=rng.randint(1, 1 << 20))
        else:
            arrivals = rng.randint(1, 3)
            sin_theta = [rng.uniform(-0.95, 0.95) for _ in range(arrivals)]
            snr = [rng.uniform(10, 40) for _ in range(arrivals)]
            drift = [rng.uniform(-0.002, 0.002) for _ in range(arrivals)]
            snapshots = scene.Scene(sin_theta, snr, drift, seed=rng.randint(1, 1 << 20)).take(40)
        block = model.Model(slot_cycles=16, keep_records=True)
        edge = 10
        for index, snapshot in enumerate(snapshots):
            block.offer(edge, index % 4, snapshot)
            edge += 16
        block.run_until(edge + model.LATENCY + 1)
        for record in block.records:
            outcome = record.outcome
            cases.append(Case(outcome["solve"]["order"], outcome["roots"], record.r5, "scene"))
    return cases[:count]


def search(rng, order, wanted, first_psi, last_psi, tries=400):
    """Move one root along an arc of psi until wanted(pick) holds for it."""
    for _ in range(tries):
        roots = [random_root(rng) for _ in range(3)]
        r5 = random_r5(rng)
        k = rng.randrange(order)
        radius = rng.uniform(40000, 120000)
        steps = 4 * (last_psi - first_psi)
        for index in range(steps):
            theta = 2 * math.pi * (first_psi + (last_psi - first_psi) * index / steps) / 65536
            point = cmath.rect(radius, theta)
            roots[k] = (clip(round(point.real)), clip(round(point.imag)))
            if wanted(pick(order, k, roots, r5)):
                return Case(order, roots, r5, "search")
    raise RuntimeError(f"no case found for order {order}")


def point_at(phase, radius):
    """A point whose vec() is exactly phase."""
    centre = cmath.rect(radius, 2 * math.pi * phase / 65536)
    for dx in range(-3, 4):
        for dy in range(-3, 4):
            x, y = round(centre.real) + dx, round(centre.imag) + dy
            if model.vec(x, y) == model.wrap(phase):
                return (x, y)
    return None


def tie_case(rng, order):
    """Set the row-5 sum that only the filter output sees, so that the error is 8192."""
    for _ in range(400):
        roots = [random_root(rng) for _ in range(3)]
        r5 = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(3)]
        k = rng.randrange(order)
        others = [j for j in range(order) if j != k]
        psi = model.vec(*roots[k])
        rotation = sum(model.vec(*model.csub(roots[k], roots[j])) for j in others)
        g = point_at((psi >> 2) - 8192 - rotation + 16384 * rng.randrange(4), 20000)
        if g is None:
            continue
        if order == 1:
            r5[0] = g
        elif order == 2:
            shift = model.cmul(model.conj(roots[others[0]]), r5[0])
            r5[1] = (g[0] + shift[0], g[1] + shift[1])
        else:
            z_i, z_j = roots[others[0]], roots[others[1]]
            p1 = model.cmul(model.conj(model.cadd(z_i, z_j)), r5[1])
            p2 = model.cmul(model.conj(model.cmul(z_i, z_j)), r5[0])
            r5[2] = (g[0] + p1[0] - p2[0], g[1] + p1[1] - p2[1])
        if any(not -32768 <= part <= 32767 for v in r5 for part in v):
            continue
        if pick(order, k, roots, r5)["tie"]:
            return Case(order, roots, r5, "tie")
    raise RuntimeError(f"no tie found for order {order}")


def targeted_cases(rng):
    cases = []
    for order in (1, 2, 3):
        for _ in range(4):
            cases.append(tie_case(rng, order))
            cases.append(search(rng, order, lambda p: p["step"] == 511, -512, 0))
            cases.append(search(rng, order, lambda p: p["step"] == 0, 0, 512))
    return cases


def coverage(cases):
    seen = {}
    for case in cases:
        for p in choices(case.order, case.roots, case.r5):
            seen.setdefault(case.order, set()).add(("wrap", p["wrap"]))
            if p["tie"]:
                seen[case.order].add(("tie",))
            if p["step"] in (0, 511):
                seen[case.order].add(("step", p["step"]))
    wanted = {("wrap", w) for w in range(-2, 3)} | {("tie",), ("step", 0), ("step", 511)}
    missing = {order: wanted - seen.get(order, set()) for order in (1, 2, 3)}
    return missing


def write_angle(out, rng, count, slot_cycles, table_kind, corrupt):
    if table_kind == "asin":
        table = model.default_table()[0]
    else:
        table = [rng.randint(-32768, 32767) for _ in range(512)]
    (out / "table.hex").write_text("".join(f"{field(v, 16):04x}\n" for v in table))

    cases = targeted_cases(rng)
    cases += scene_cases(rng, count // 3)
    while len(cases) < count:
        cases.append(random_case(rng))
    rng.shuffle(cases)

    missing = coverage(cases)
    for order, items in missing.items():
        if items:
            raise SystemExit(f"order {order} lacks {sorted(items)}")

    lines = []
    for index, case in enumerate(cases):
        table_end = rng.randint(-32768, 32767)
        angles, psi = model.angle(case.order, case.roots, case.r5, table, table_end)
        if corrupt and index == len(cases) // 2:
            angles[0] ^= 1
        gap = slot_cycles if rng.random() < 0.8 else rng.randint(slot_cycles, slot_cycles + 30)
        context = rng.randrange(512)
        fields = [(gap, 8), (case.order, 2), (context, 9), (rng.randrange(2), 1),
                  (rng.randrange(256), 8), (table_end, 16)]
        for z in reversed(case.roots):
            fields += [(z[1], 18), (z[0], 18)]
        for v in reversed(case.r5):
            fields += [(v[1], 16), (v[0], 16)]
        fields += [(value, 16) for value in reversed(psi)]
        fields += [(value, 16) for value in reversed(angles)]
        lines.append(f"{pack(fields):086x}")
    (out / "angle.hex").write_text("\n".join(lines) + "\n")

    sources = {}
    for case in cases:
        sources[case.source] = sources.get(case.source, 0) + 1
    orders = [sum(1 for c in cases if c.order == m) for m in range(4)]
    print(f"angle: {len(cases)} cases at SLOT_CYCLES {slot_cycles}, {table_kind} table,",
          ", ".join(f"{n} {name}" for name, n in sorted(sources.items())),
          "; orders 0 to 3:", " ".join(map(str, orders)))


def main():
    parser = argparse.ArgumentParser(description="unit vectors of the angle unit")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vec-count", type=int, default=20000)
    parser.add_argument("--cases", type=int, default=3000)
    parser.add_argument("--slot-cycles", type=int, default=16)
    parser.add_argument("--table", choices=("asin", "random"), default="random")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, so that the bench must fail")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    write_cordic(args.out, random.Random(args.seed), args.vec_count, args.corrupt)
    write_angle(args.out, random.Random(args.seed + 1), args.cases, args.slot_cycles,
                args.table, args.corrupt)


if __name__ == "__main__":
    main()
