#!/usr/bin/env python3
"""Cycle vectors for the track unit bench.

Line c of stimulus.hex holds the inputs driven in the cycle after edge c,
and line c of expected.hex the outputs and the memory port operation seen
in that cycle. memory.hex is the memory's start state.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import doa_model as model  # noqa: E402

SEED_READ = model.EDGE_SEED_READ
GAIN_EDGE = model.EDGE_UPDATE_READ
TRACK_WRITE = model.EDGE_TRACK_WRITE


def context(group, first, full, repeated):
    return (group << 3) | (int(first) << 2) | (int(full) << 1) | int(repeated)


def word_fields(raw):
    valid = (raw >> 32) & 1
    rate = model.wrap((raw >> 16) & 0xFFFF)
    psi = model.wrap(raw & 0xFFFF)
    return valid, psi, rate


def word_raw(word):
    valid, psi, rate = word
    return (valid << 32) | ((rate & 0xFFFF) << 16) | (psi & 0xFFFF)


class Snapshot:
    def __init__(self, edge, group, first, full, repeated):
        self.edge = edge
        self.group = group
        self.first = first
        self.full = full
        self.repeated = repeated
        self.seed_words = [None] * 3
        self.order = 0
        self.psi = [0, 0, 0]
        self.driven = []


class Bench:
    def __init__(self, args):
        self.rng = random.Random(args.seed)
        self.cycles = args.cycles
        self.stimulus = [dict() for _ in range(self.cycles + 1)]
        self.expected = [dict(busy=0, seed_valid=0, seeds=[(0, 0)] * 3, op=0, address=0, data=0)
                         for _ in range(self.cycles + 1)]
        self.memory = [self.rng.getrandbits(48) for _ in range(256)]
        self.start_memory = list(self.memory)
        self.busy = [False] * 64
        self.group_valid = [False] * 64
        self.fill = [0] * 64
        self.inflight = []
        self.write_queue = []
        self.write_owner = None
        self.resets = []
        self.stats = dict(accepted=0, repeats=0, separated=0, delayed_writes=0, max_busy=0)

    def drive(self, cycle, snap=None, **fields):
        if cycle <= self.cycles:
            self.stimulus[cycle].update(fields)
            if snap is not None:
                snap.driven.append((cycle, tuple(fields)))

    def in_reset(self, edge):
        return any(start <= edge <= end for start, end in self.resets)

    def offer(self, edge, group):
        first = not self.group_valid[group]
        if first:
            self.group_valid[group] = True
            self.fill[group] = 0
        self.fill[group] = min(8, self.fill[group] + 1)
        full = self.fill[group] == 8
        repeated = self.busy[group]
        snap = Snapshot(edge, group, first, full, repeated)
        self.inflight.append(snap)
        self.stats["accepted"] += 1
        self.stats["repeats"] += int(repeated)
        ctx = context(group, first, full, repeated)
        self.drive(edge + 1, snap, accept_valid=1, accept_group=group, accept_first=int(first),
                   accept_repeat=int(repeated))
        self.drive(edge + 16, snap, seed_request=1, seed_context=ctx)
        self.drive(edge + 62, snap, update_request=1, update_context=ctx)

        # arrival phases, some close together to exercise the separation
        order = self.rng.choice((0, 1, 2, 3, 3, 2))
        base = self.rng.randrange(-32768, 32768)
        psi = []
        for k in range(3):
            if self.rng.random() < 0.3:
                psi.append(model.wrap(base + self.rng.randrange(-3000, 3000)))
            else:
                psi.append(self.rng.randrange(-32768, 32768))
        snap.order = order
        snap.psi = psi
        self.drive(edge + 74, snap, psi_valid=1, psi=psi, psi_order=order)
        return snap

    def port(self, edge):
        """Operation of the memory port at this edge, None, a read or a write."""
        seed = [s for s in self.inflight if 0 <= edge - s.edge - SEED_READ < 3]
        assert len(seed) <= 1
        if seed:
            snap = seed[0]
            k = edge - snap.edge - SEED_READ
            snap.seed_words[k] = word_fields(self.memory[4 * snap.group + k])
            if self.write_queue:
                self.stats["delayed_writes"] += 1
            return (1, 4 * snap.group + k, 0)
        if self.write_queue:
            group, k, word, snap = self.write_queue.pop(0)
            raw = word_raw(word)
            self.memory[4 * group + k] = raw
            if k == 2:
                self.busy[group] = False
                self.write_owner = None
                self.stats["max_busy"] = max(self.stats["max_busy"], edge - snap.edge)
            return (2, 4 * group + k, raw)
        return None

    def step(self, edge, offer_group):
        if self.in_reset(edge):
            # the other units lose their snapshots with the reset too
            for snap in self.inflight:
                for cycle, names in snap.driven:
                    if cycle >= edge:
                        for name in names:
                            self.stimulus[cycle].pop(name, None)
            self.busy = [False] * 64
            self.group_valid = [False] * 64
            self.inflight = []
            self.write_queue = []
            self.write_owner = None
            return

        operation = self.port(edge)
        if operation is not None and edge - 1 <= self.cycles:
            op, address, data = operation
            self.expected[edge].update(op=op, address=address, data=data)

        for snap in list(self.inflight):
            age = edge - snap.edge
            if age == 2 and not snap.repeated:
                self.busy[snap.group] = True
            if age == 40:
                empty = snap.first or snap.repeated
                seeds = model.seeds(snap.seed_words, empty)
                plain = [model.rot(model.wrap(psi + rate) if valid and not empty else empty_seed)
                         for (valid, psi, rate), empty_seed in zip(snap.seed_words, model.EMPTY_SEEDS)]
                self.stats["separated"] += int(plain != seeds)
                self.expected[edge].update(seed_valid=1, seeds=seeds)
            if age == GAIN_EDGE:
                snap.alpha = self.stimulus_value(edge - 1, "alpha")
                snap.beta = self.stimulus_value(edge - 1, "beta")
            if age == TRACK_WRITE - 1:
                if not snap.repeated:
                    assert self.write_owner is None, f"write stage still busy at edge {edge}"
                    count = snap.order if snap.full else 0
                    words = model.track_update(snap.seed_words, snap.first, count,
                                               snap.psi, snap.alpha, snap.beta)
                    for k, word in enumerate(words):
                        self.write_queue.append((snap.group, k, word, snap))
                    self.write_owner = snap
                self.inflight.remove(snap)

        if offer_group is not None:
            return self.offer(edge, offer_group)
        return None

    def stimulus_value(self, cycle, name):
        for c in range(cycle, -1, -1):
            if name in self.stimulus[c]:
                return self.stimulus[c][name]
        return model.ALPHA_DEFAULT if name == "alpha" else model.BETA_DEFAULT

    def run(self, slot_cycles, groups, reset_at):
        rng = self.rng

        # gains change now and then, held in between
        gain = (model.ALPHA_DEFAULT, model.BETA_DEFAULT)
        for cycle in range(self.cycles + 1):
            if cycle % 97 == 0:
                gain = (rng.choice((0, 1, 64, 128, 200, 255)), rng.choice((0, 1, 32, 100, 255)))
            self.drive(cycle, alpha=gain[0], beta=gain[1])

        # reset at the start and once in mid traffic
        self.resets = [(0, 4)]
        if reset_at:
            self.resets.append((reset_at, reset_at + 3))
        for start, end in self.resets:
            for cycle in range(start, end):
                self.drive(cycle, rst_n=0)

        next_offer = 8
        for edge in range(self.cycles + 1):
            if self.in_reset(edge) or any(start <= edge <= end + 2 for start, end in self.resets):
                if edge >= next_offer:
                    next_offer = edge + 1
            group = None
            if edge == next_offer and edge + 100 < self.cycles:
                if rng.random() < 0.7:
                    group = rng.choice(groups)
                else:
                    group = rng.randrange(64)
                gap = slot_cycles
                draw = rng.random()
                if draw < 0.25:
                    gap += rng.randrange(0, 31)
                elif draw < 0.35:
                    gap = 40 - 2 * slot_cycles if 40 - 2 * slot_cycles >= slot_cycles else slot_cycles
                next_offer = edge + gap
            self.step(edge, group)
            self.expected[edge]["busy"] = sum(1 << g for g in range(64) if self.busy[g])

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "stimulus.hex"), "w") as out:
            for s in self.stimulus:
                psi = s.get("psi", [0, 0, 0])
                value = s.get("rst_n", 1)
                for width, field in ((1, s.get("accept_valid", 0)), (6, s.get("accept_group", 0)),
                                     (1, s.get("accept_first", 0)), (1, s.get("accept_repeat", 0)),
                                     (1, s.get("seed_request", 0)), (9, s.get("seed_context", 0)),
                                     (1, s.get("update_request", 0)), (9, s.get("update_context", 0)),
                                     (1, s.get("psi_valid", 0)), (16, psi[2] & 0xFFFF),
                                     (16, psi[1] & 0xFFFF), (16, psi[0] & 0xFFFF),
                                     (2, s.get("psi_order", 0)), (8, s.get("alpha", 0)),
                                     (8, s.get("beta", 0))):
                    value = (value << width) | field
                out.write(f"{value:032x}\n")
        with open(os.path.join(directory, "expected.hex"), "w") as out:
            for e in self.expected:
                value = e["busy"]
                value = (value << 1) | e["seed_valid"]
                for k in (2, 1, 0):
                    re, im = e["seeds"][k]
                    value = (value << 36) | ((im & 0x3FFFF) << 18) | (re & 0x3FFFF)
                value = (value << 2) | e["op"]
                value = (value << 8) | e["address"]
                value = (value << 33) | e["data"]
                out.write(f"{value:064x}\n")
        with open(os.path.join(directory, "memory.hex"), "w") as out:
            for raw in self.start_memory:
                out.write(f"{raw:012x}\n")
        with open(os.path.join(directory, "cycles.txt"), "w") as out:
            out.write(f"{self.cycles}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--slot-cycles", type=int, default=12)
    parser.add_argument("--groups", type=int, default=5)
    parser.add_argument("--reset-at", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bench = Bench(args)
    groups = bench.rng.sample(range(64), args.groups)
    bench.run(args.slot_cycles, groups, args.reset_at)
    bench.write(args.out)
    print(" ".join(f"{name}={value}" for name, value in bench.stats.items()))


if __name__ == "__main__":
    main()
