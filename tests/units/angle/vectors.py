#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import doa_model as model  # noqa: E402

Q_MIN = -(1 << 17)
Q_MAX = (1 << 17) - 1


def field(value, width):
    return value & ((1 << width) - 1)


def vec_operands(rng, count):
    edges = (Q_MIN, Q_MIN + 1, -8192, -1, 0, 1, 8192, Q_MAX - 1, Q_MAX)
    operands = [(x, y) for x in edges for y in edges]
    for _ in range(count):
        scale = rng.choice((1 << 17, 1 << 14, 1 << 8, 4))
        operands.append((max(Q_MIN, min(Q_MAX, rng.randint(-scale, scale - 1))),
                         max(Q_MIN, min(Q_MAX, rng.randint(-scale, scale - 1)))))
    return operands


def write_cordic(out, rng, count, corrupt):
    vec_lines = []
    for x, y in vec_operands(rng, count):
        word = field(x, 18) << 34 | field(y, 18) << 16 | field(model.vec(x, y), 16)
        vec_lines.append(f"{word:013x}")
    rot_lines = []
    for phase in range(-32768, 32768):
        x, y = model.rot(phase)
        word = field(phase, 16) << 36 | field(x, 18) << 18 | field(y, 18)
        rot_lines.append(f"{word:013x}")
    if corrupt:
        vec_lines[len(vec_lines) // 2] = f"{int(vec_lines[len(vec_lines) // 2], 16) ^ 1:013x}"
    (out / "cordic_vec.hex").write_text("\n".join(vec_lines) + "\n")
    (out / "cordic_rot.hex").write_text("\n".join(rot_lines) + "\n")
    print(f"cordic: {len(vec_lines)} vectoring and {len(rot_lines)} rotation vectors")


def main():
    parser = argparse.ArgumentParser(description="unit vectors of the angle unit")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vec-count", type=int, default=20000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, so that the bench must fail")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    write_cordic(args.out, rng, args.vec_count, args.corrupt)


if __name__ == "__main__":
    main()
