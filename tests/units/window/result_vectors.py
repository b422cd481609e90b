"""Cycle vectors for the result unit bench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import doa_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=3000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = args.cycles

    stimulus = [rng.getrandbits(9 + 2 + 48 + 1 + 8) for _ in range(cycles)]
    valid = [0] * cycles
    expected = [None] * cycles
    edge = 5
    while edge < cycles - 4:
        group = rng.randrange(64)
        first = rng.random() < 0.2
        full = rng.random() < 0.8
        repeat = rng.random() < 0.2
        order = rng.randrange(4)
        angles = [rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(3)]
        clamp = rng.random() < 0.2
        quality = rng.randrange(256)

        context = group << 3 | first << 2 | full << 1 | repeat
        word = context
        word = word << 2 | order
        for angle in reversed(angles):
            word = word << 16 | (angle & 0xFFFF)
        word = word << 1 | clamp
        word = word << 8 | quality
        stimulus[edge] = word
        valid[edge] = 1

        count = order if full and not repeat else 0
        kept = quality if count and not clamp else 0
        shown = [a if k < count else 0 for k, a in enumerate(angles)]
        expected[edge + 3] = model.result_word(count, kept, shown, group)
        edge += rng.choice((12, 13, 16, 24, 40))

    # reset at the start and once while a result is in flight
    reset_n = [1] * cycles
    for k in range(3):
        reset_n[k] = 0
    low = next(k for k in range(cycles // 2, cycles) if valid[k]) + 1
    for k in range(low, low + rng.randint(1, 5)):
        reset_n[k] = 0
    for k in range(cycles - 3):
        if valid[k] and not all(reset_n[k:k + 3]):
            expected[k + 3] = None

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for k in range(cycles):
            # inputs for the cycle after edge k
            line = reset_n[k] << 69 | valid[k] << 68 | stimulus[k]
            handle.write(f"{line:018x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for k in range(cycles):
            word = expected[k]
            line = 0 if word is None else (1 << 64 | word)
            handle.write(f"{line:017x}\n")
    with open(os.path.join(args.out, "cycles.hex"), "w") as handle:
        handle.write(f"{cycles:08x}\n")
    print(f"result vectors: {cycles} cycles, {sum(valid)} results, "
          f"{sum(1 for w in expected if w is not None)} outside reset")


if __name__ == "__main__":
    main()
