"""Cycle vectors for the window unit bench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import doa_model as model  # noqa: E402

SPACINGS = (12, 13, 16, 24)


class Recorder(model.Model):
    """The model, with what the window sees and decides at each offer."""

    def __init__(self, slot_cycles):
        super().__init__(slot_cycles=slot_cycles)
        self.busy_seen = {}
        self.decisions = {}

    def _track_port(self, t):
        super()._track_port(t)
        self.busy_seen[t] = list(self.busy)

    def _offer(self, t, group, data):
        if self.last_accept is not None and t - self.last_accept < self.slot_cycles:
            self.decisions[t] = dict(accepted=False)
            super()._offer(t, group, data)
            return
        first = not self.group_valid[group]
        slot = 0 if first else self.write_slot[group]
        fill = 0 if first else self.fill[group]
        old = self.snapshots[group][slot] if fill == 8 else [(0, 0)] * 5
        super()._offer(t, group, data)
        snap = self.inflight[-1]
        self.decisions[t] = dict(accepted=True, group=group, first=first, full=snap.full,
                                 repeat=snap.repeat, new=data, old=old)


def sample(rng):
    roll = rng.random()
    if roll < 0.1:
        return -32768
    if roll < 0.15:
        return 32767
    return rng.randint(-32768, 32767)


def snapshot(rng):
    return [(sample(rng), sample(rng)) for _ in range(5)]


def traffic(rng, cycles, slot_cycles, start=2):
    """Offers, reset pin levels and the edges at which the pin is low."""
    pin = [1] * cycles
    for k in range(4):
        pin[k] = 0

    # one reset in mid-traffic
    low = rng.randint(cycles // 2, cycles // 2 + 40)
    for k in range(low, low + rng.randint(1, 4)):
        pin[k] = 0

    groups = rng.sample(range(64), 4)
    offers = {}
    edge = start
    while edge < cycles - 130:
        offers[edge] = (rng.choice(groups), snapshot(rng))
        roll = rng.random()
        if roll < 0.1:
            edge += rng.randint(1, slot_cycles - 1)
        else:
            edge += rng.choice(SPACINGS)
    return pin, offers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--slot-cycles", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to show that the bench fails")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = args.cycles
    pin, offers = traffic(rng, cycles, args.slot_cycles)

    recorder = Recorder(args.slot_cycles)
    for k in range(cycles):
        recorder.set_reset(k, pin[k])
        if k in offers:
            recorder.offer(k, *offers[k])
    recorder.run_until(cycles - 1)

    # synchronized reset seen by the unit in the cycle that ends at edge k
    def synced(k):
        return all(pin[j] for j in range(max(0, k - 2), k + 1)) if k >= 2 else False

    stimulus = []
    for k in range(cycles):
        # inputs driven after edge k, for the cycle that ends at edge k + 1
        reset_n = synced(k + 1) if k + 1 < cycles else True
        group, data = offers.get(k, (0, [(0, 0)] * 5))
        valid = int(k in offers and synced(k) and reset_n)
        busy = recorder.busy_seen.get(k, [False] * 64)
        word = int(reset_n)
        word = word << 1 | valid
        word = word << 6 | group
        word = word << 160 | model.pack_snapshot(data)
        word = word << 64 | sum(1 << g for g in range(64) if busy[g])
        stimulus.append(word)

    # registers loaded at edge k
    expected = [dict() for _ in range(cycles)]

    def alive(start, end):
        return all(synced(j) for j in range(start, end + 1))

    decided = 0
    for edge, decision in sorted(recorder.decisions.items()):
        if edge + 4 >= cycles or not alive(edge + 1, edge + 1):
            continue
        decided += 1
        if not decision["accepted"]:
            expected[edge + 1]["overrun"] = 1
            continue
        expected[edge + 1].update(accept=1, group=decision["group"], first=decision["first"],
                                  repeat=decision["repeat"])
        if alive(edge + 1, edge + 4):
            expected[edge + 4].update(start=1, context=(decision["group"] << 3 | decision["first"] << 2
                                                        | decision["full"] << 1 | decision["repeat"]),
                                      new=model.pack_snapshot(decision["new"]),
                                      old=model.pack_snapshot(decision["old"]))

    lines = []
    for item in expected:
        word = item.get("accept", 0)
        word = word << 6 | item.get("group", 0)
        word = word << 1 | int(item.get("first", 0))
        word = word << 1 | int(item.get("repeat", 0))
        word = word << 1 | item.get("accept", 0)
        word = word << 1 | item.get("overrun", 0)
        word = word << 1 | int(item.get("accept", 0) and item.get("repeat", 0))
        word = word << 1 | item.get("start", 0)
        word = word << 9 | item.get("context", 0)
        word = word << 160 | item.get("new", 0)
        word = word << 160 | item.get("old", 0)
        lines.append(word)

    if args.corrupt:
        target = next(k for k, item in enumerate(expected) if item.get("start"))
        lines[target] ^= 1 << 200

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.writelines(f"{word:058x}\n" for word in stimulus)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.writelines(f"{word:086x}\n" for word in lines)
    with open(os.path.join(args.out, "cycles.hex"), "w") as handle:
        handle.write(f"{cycles:08x}\n")
    accepted = [d for d in recorder.decisions.values() if d["accepted"]]
    print(f"window vectors: {cycles} cycles, {len(recorder.decisions)} offers decided, "
          f"{len(accepted)} accepted, {sum(d['first'] for d in accepted)} first, "
          f"{sum(d['full'] for d in accepted)} full, {sum(d['repeat'] for d in accepted)} repeats, "
          f"{len(recorder.decisions) - len(accepted)} dropped")


if __name__ == "__main__":
    main()
