"""Cycle vectors for the covariance unit bench, from the reference model.

The inputs carry the window's values only in the cycles in which the
unit may use them and random bits in every other cycle.
"""

import argparse
import math
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(here, "..", "window"))
import doa_model as model  # noqa: E402
import window_vectors as window  # noqa: E402


class Recorder(window.Recorder):
    def _offer(self, t, group, data):
        super()._offer(t, group, data)
        decision = self.decisions[t]
        if decision["accepted"]:
            snap = self.inflight[-1]
            decision["fb"] = snap.fb
            decision["r5"] = snap.r5


def directed():
    """Snapshots that drive the sums to the edges of the normalisation.

    Row 4 is the negative of row 1 and no I^2 + Q^2 is a multiple of 16,
    so that the floor of each product makes 2 C41 exceed the diagonal by
    16 and saturate. All-zero and row-5-only snapshots follow.
    """
    def pair(quotient):
        for total in range(16 * quotient + 1, 16 * quotient + 16):
            for i in range(363):
                q = math.isqrt(total - i * i)
                if i * i + q * q == total:
                    return i, q
        raise ValueError(quotient)

    block = []
    for k in range(8):
        i, q = pair(8191 if k == 0 else 8192)
        block.append([(i, q), (0, 0), (0, 0), (-i, -q), (-32768, 32767)])
    block.append([(0, 0)] * 5)
    block.append([(0, 0)] * 4 + [(-32768, -32768)])
    return block


def pack_fb(fb):
    word = 0
    for value in (fb["a"], fb["b"]):
        word = word << 18 | (value & 0x3FFFF)
    for name in "cdef":
        re, im = fb[name]
        word = word << 18 | (im & 0x3FFFF)
        word = word << 18 | (re & 0x3FFFF)
    return word


def pack_r5(r5):
    word = 0
    for re, im in reversed(r5):
        word = word << 16 | (im & 0xFFFF)
        word = word << 16 | (re & 0xFFFF)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--slot-cycles", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to show that the bench fails")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = args.cycles
    # directed snapshots of one group first, then random traffic
    block = directed()
    random_start = 8 + (len(block) + 1) * args.slot_cycles
    pin, offers = window.traffic(rng, cycles, args.slot_cycles, start=random_start)
    group = rng.randrange(64)
    for k, data in enumerate(block):
        offers[8 + k * args.slot_cycles] = (group, data)

    recorder = Recorder(args.slot_cycles)
    for k in range(cycles):
        recorder.set_reset(k, pin[k])
        if k in offers:
            recorder.offer(k, *offers[k])
    recorder.run_until(cycles - 1)

    def synced(k):
        return k >= 2 and all(pin[j] for j in range(k - 2, k + 1))

    def alive(start, end):
        return all(synced(j) for j in range(start, end + 1))

    # inputs for the cycle after edge k, random where the unit must not look
    group_in = [rng.getrandbits(6) for _ in range(cycles)]
    context_in = [rng.getrandbits(9) for _ in range(cycles)]
    new_in = [rng.getrandbits(160) for _ in range(cycles)]
    old_in = [rng.getrandbits(160) for _ in range(cycles)]
    accept_in = [0] * cycles
    start_in = [0] * cycles
    expected = [None] * cycles
    for edge, decision in sorted(recorder.decisions.items()):
        if not decision["accepted"] or edge + 16 >= cycles or not alive(edge + 1, edge + 1):
            continue
        accept_in[edge + 1] = 1
        group_in[edge + 1] = decision["group"]
        if not alive(edge + 1, edge + 4):
            continue
        start_in[edge + 4] = 1
        context = (decision["group"] << 3 | decision["first"] << 2
                   | decision["full"] << 1 | decision["repeat"])
        context_in[edge + 4] = context
        for k in range(edge + 4, edge + 12):
            new_in[k] = model.pack_snapshot(decision["new"])
            old_in[k] = model.pack_snapshot(decision["old"])
        if alive(edge + 1, edge + 16):
            expected[edge + 16] = (context, pack_fb(decision["fb"]), pack_r5(decision["r5"]))

    stimulus = []
    for k in range(cycles):
        reset_n = synced(k + 1) if k + 1 < cycles else True
        word = int(reset_n)
        word = word << 1 | accept_in[k]
        word = word << 6 | group_in[k]
        word = word << 1 | start_in[k]
        word = word << 9 | context_in[k]
        word = word << 160 | new_in[k]
        word = word << 160 | old_in[k]
        stimulus.append(word)

    lines = []
    for item in expected:
        if item is None:
            lines.append(0)
            continue
        context, fb, r5 = item
        lines.append(((1 << 9 | context) << 180 | fb) << 96 | r5)
    if args.corrupt:
        target = next(k for k, item in enumerate(expected) if item is not None)
        lines[target] ^= 1 << 100

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.writelines(f"{word:085x}\n" for word in stimulus)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.writelines(f"{word:072x}\n" for word in lines)
    with open(os.path.join(args.out, "cycles.hex"), "w") as handle:
        handle.write(f"{cycles:08x}\n")

    checked = [d for e, d in recorder.decisions.items() if d["accepted"] and expected[e + 16 if e + 16 < cycles else 0]]
    clamped = sum(1 for d in checked if max(abs(v) for v in (d["fb"]["c"] + d["fb"]["d"] + d["fb"]["e"] + d["fb"]["f"])) >= 131071)
    print(f"covariance vectors: {cycles} cycles, {len(checked)} results, "
          f"{sum(d['first'] for d in checked)} first, {sum(not d['full'] for d in checked)} not full, "
          f"{clamped} with a saturated entry")


if __name__ == "__main__":
    main()
