#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import random
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path[:0] = [str(ROOT / "model"), str(HERE)]

import doa_model  # noqa: E402
import horner_edge  # noqa: E402
import scene  # noqa: E402


def slot_cycles():
    text = (ROOT / "rtl" / "doa_pkg.sv").read_text()
    match = re.search(r"`define\s+DOA_SLOT_CYCLES\s+(\d+)", text)
    if match is None:
        sys.exit("make_vectors.py: no DOA_SLOT_CYCLES default in rtl/doa_pkg.sv")
    return int(match.group(1))


PERIOD = 8.333
PCLK = 20.0
DEFAULT_SLOT = slot_cycles()
SLOT = DEFAULT_SLOT
LATENCY = doa_model.LATENCY
SYNC_MARGIN = 8
RECORDS = 16384

# Every record is 256 bits: tag [255:248] and edge [247:216], then by tag
#   snapshot   group [213:208], snap_data [159:0]
#   reset      rst_n level [208]
#   result     snapshot edge [215:184], alternative word [127:64] if [128], res_data [63:0]
#   apb        operation [215:208], flags [207:192], paddr [191:176], pwdata or presetn cycles [175:144],
#              expected [143:112], alternative or upper bound [111:80], longest [79:72], shortest [71:64]
#   header     watchdog [215:184], end [183:152], scan_mode [145], workload [144], records [143:112],
#              set-up watchdog [111:80], index of the sync record [79:48], SLOT_CYCLES [47:40]
# Edges after the sync record count from the base edge that the bench sets once the set-up transfers end.
TAG_SNAPSHOT = 0x01
TAG_RESET = 0x02
TAG_RESULT = 0x03
TAG_APB = 0x04
TAG_HEADER = 0x05
TAG_SYNC = 0x06

OP_READ = 0x00
OP_WRITE = 0x01
OP_PRESET = 0x02

ERROR = 1 << 0
ERROR_ALLOWED = 1 << 1
IMMEDIATE = 1 << 2
TABLE = 1 << 3
RESET_MET = 1 << 4
AFTER_PRESET = 1 << 5
ALTERNATIVE = 1 << 6
RANGE = 1 << 7
ERROR_READS_ZERO = 1 << 8
OVERLAP = 1 << 9
NO_DATA = 1 << 10

ID = 0x000
CONFIG = 0x004
ORDER = 0x008
GAIN = 0x00C
TABLE_END = 0x010
ACCEPTED = 0x014
OVERRUN = 0x018
REPEAT = 0x01C
TABLE_BASE = 0x800

ID_VALUE = 0x41444F41
COUNTERS = {ACCEPTED: "accepted", OVERRUN: "overrun", REPEAT: "repeat"}

TABLE_VALUES = doa_model.default_table()[0]


def unit_start(model, name):
    return {"order": doa_model.EDGE_SOLVE, "table_end": model.edge_angle, "gain": model.edge_update_read}[name]


def table_address(index):
    return TABLE_BASE + 4 * index


def field(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


class VectorError(Exception):
    pass


class Run:
    """Stimulus and expected results of one bench run."""

    def __init__(self, name, workload=False, scan_mode=False):
        self.name = name
        self.workload = workload
        self.scan_mode = scan_mode
        self.model = doa_model.Model(slot_cycles=SLOT, table=[0] * 512)
        self.model.keep_records = self.model.lanes > 1
        self.pre = []
        self.post = []
        self.results = []
        self.alternatives = {}
        self.synced = False
        self.base = 0
        self.apb_ops = []
        self.offers = {}
        self.probes = []
        self.custom = []
        self.last_edge = 0

        # apb timeline bounds in ns: early and late time of the falling pclk edge at which the bus is free
        self.free_early = 0.0
        self.free_late = 0.0

        # rst_n starts low in the bench, so only its release is a record
        self.model.set_reset(1, 0)
        self.reset(8, 1)
        self.preset(4, not_before=0)

        # the bench stops at once if the block was built for another slot
        self.read(CONFIG, not_before=24)

    # edges and times

    def model_edge(self, edge):
        return edge + self.base if self.synced else edge

    @staticmethod
    def time(edge):
        return edge * PERIOD

    @staticmethod
    def edge_after(time):
        return math.ceil(time / PERIOD - 1e-9)

    @staticmethod
    def edge_before(time):
        return math.floor(time / PERIOD + 1e-9)

    def stream(self):
        return self.post if self.synced else self.pre

    # clk side

    def offer(self, edge, group, snapshot):
        data = doa_model.pack_snapshot(snapshot)
        self.model.offer(self.model_edge(edge), group, snapshot)
        self.offers[self.model_edge(edge)] = group
        self.stream().append((edge, 0, TAG_SNAPSHOT, field(group, 208, 6) | data))
        self.last_edge = max(self.last_edge, edge)

    def reset(self, edge, level):
        # In scan mode the pin releases the clk domain directly, two edges ahead of the synchronizer.
        model_edge = self.model_edge(edge) - (2 if level and self.scan_mode else 0)
        self.model.set_reset(model_edge, level)
        self.stream().append((edge, 1, TAG_RESET, field(level, 208, 1)))
        self.last_edge = max(self.last_edge, edge)

    # apb side

    def _schedule(self, not_before, flags):
        if flags & IMMEDIATE:
            start_early, start_late = self.free_early, self.free_late
        else:
            start_early = max(self.time(not_before), self.free_early + PCLK)
            start_late = max(self.time(not_before), self.free_late) + PCLK
        setup_early = start_early + PCLK / 2
        setup_late = start_late + PCLK / 2
        return start_early, start_late, setup_early, setup_late

    def _cycles(self, flags, low=None, high=None):
        early, late = 4, 8
        if flags & TABLE:
            late = 8 + math.ceil(SLOT * PERIOD / PCLK)
        if flags & AFTER_PRESET:
            late += 3
        if flags & RESET_MET:
            early, late = 1, 64
        if flags & (ERROR | ERROR_ALLOWED):
            early = 1
        return low or early, high or late

    def apb(self, operation, address, data=0, flags=0, not_before=0, low=None, high=None,
            expect=None, alternative=None):
        if address >= TABLE_BASE and operation != OP_PRESET:
            flags |= TABLE
        early, late = self._cycles(flags, low, high)
        start_early, start_late, setup_early, setup_late = self._schedule(not_before, flags)
        end_late = setup_late + late * PCLK
        self.free_early = setup_early + early * PCLK + PCLK / 2
        self.free_late = end_late + PCLK / 2
        op = dict(operation=operation, address=address, data=data, flags=flags,
                  not_before=not_before, low=low or 0, high=high or 0,
                  expect=expect, alternative=alternative,
                  lo=self.edge_before(setup_early), hi=self.edge_after(end_late) + 1,
                  setup_early=setup_early, setup_late=setup_late, end_late=end_late)
        op["model_lo"] = self.model_edge(op["lo"])
        op["model_hi"] = self.model_edge(op["hi"])
        self.apb_ops.append(op)
        self.stream().append((not_before, 2, TAG_APB, None, op))
        self.last_edge = max(self.last_edge, op["hi"])
        return op

    def preset(self, length, not_before=0, flags=0):
        start_early, start_late, _, _ = self._schedule(not_before, flags)
        op = dict(operation=OP_PRESET, address=0, data=length, flags=flags, not_before=not_before,
                  low=0, high=0, expect=None, alternative=None,
                  start_early=start_early, start_late=start_late,
                  rise_early=start_early + length * PCLK, rise_late=start_late + length * PCLK)
        if flags & OVERLAP:
            self.free_early, self.free_late = start_early, start_late
        else:
            self.free_early, self.free_late = op["rise_early"], op["rise_late"]
        self.apb_ops.append(op)
        self.stream().append((not_before, 2, TAG_APB, None, op))
        return op

    def apb_free_edge(self):
        return self.edge_after(self.free_late) + 1

    def write(self, address, value, flags=0, not_before=0, lands=True, **bounds):
        op = self.apb(OP_WRITE, address, value, flags, not_before, **bounds)
        if lands:
            self._land(op, address, value)
        return op

    def read(self, address, flags=0, not_before=0, expect=None, alternative=None, **bounds):
        op = self.apb(OP_READ, address, 0, flags, not_before, expect=expect,
                      alternative=alternative, **bounds)
        if expect is None and not flags & (ERROR | NO_DATA):
            self.probes.append(op)
        return op

    def _land(self, op, address, value):
        edge = op["model_lo"]
        if address >= TABLE_BASE:
            index = (address - TABLE_BASE) >> 2
            self.model.write_table(index, value & 0xFFFF, edge=edge)
            return
        name = {ORDER: "order", GAIN: "gain", TABLE_END: "table_end"}.get(address & 0xFFC)
        if name is not None:
            op["unit"] = name
            self.model.write_config(edge, name, value)
        elif address & 0xFFC in COUNTERS:
            op["counter"] = True
            self.model.clear_counter(edge, COUNTERS[address & 0xFFC])

    def _check_landing(self):
        for op in self.apb_ops:
            if "unit" in op:
                start = unit_start(self.model, op["unit"])
                clash = [e for e in self.offers if op["model_lo"] <= e + start <= op["model_hi"]]
                what = f"{op['unit']} write landing in edges {op['lo']} to {op['hi']}"
            elif "counter" in op or (op["operation"] == OP_READ and op["address"] & 0xFFC in COUNTERS
                                     and not op["flags"] & (RANGE | NO_DATA | ERROR)):
                edges = range(op["model_lo"] - doa_model.EDGE_COUNTER, op["model_hi"] + 1)
                clash = [e for e in self.offers if e in edges]
                what = f"counter access in edges {op['lo']} to {op['hi']}"
            else:
                continue
            if clash:
                raise VectorError(f"{self.name}: {what} meets the snapshot of edge {clash[0] - self.base}")

    def probe(self, edge, action):
        self.custom.append((self.model_edge(edge), action))

    def load_table(self, values=TABLE_VALUES, not_before=24):
        for index, value in enumerate(values):
            flags = 0 if index == 0 else IMMEDIATE
            self.write(table_address(index), value & 0xFFFF, flags, not_before)

    def sync(self):
        self.pre.append((None, 3, TAG_SYNC, 0))
        self.base = self.apb_free_edge() + SYNC_MARGIN
        self.synced = True
        self.last_edge = 0
        self.free_early = 0.0
        self.free_late = 0.0

    # expected values

    def _state(self, address):
        model = self.model
        if address >= TABLE_BASE:
            return model.table[(address - TABLE_BASE) >> 2] & 0xFFFF
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return SLOT
        if address == ORDER:
            return model.config["order"]
        if address == GAIN:
            return model.config["alpha"] | model.config["beta"] << 8
        if address == TABLE_END:
            return model.config["table_end"] & 0xFFFF
        if address in COUNTERS:
            return model.counters[COUNTERS[address]]
        raise VectorError(f"{self.name}: no register at {address:03x}")

    def _resolve(self, end):
        # A read is checked for a steady value up to the earliest landing of the next transfer.
        points = []
        following = {id(a): b for a, b in zip(self.apb_ops, self.apb_ops[1:])}
        for op in self.probes:
            last = op["model_hi"]
            after = following.get(id(op))
            if after is not None and "model_lo" in after:
                last = max(op["model_lo"], min(last, after["model_lo"] - 1))
            points.append((op["model_lo"], 0, op))
            points.append((last, 1, op))
        for edge, action in self.custom:
            points.append((edge, 2, action))
        points.sort(key=lambda p: (p[0], p[1]))
        seen = {}
        for edge, which, op in points:
            self.model.run_until(edge)
            if which == 2:
                op(self.model)
                continue
            value = self._state(op["address"])
            if which == 0:
                seen[id(op)] = value
            elif seen[id(op)] != value:
                if op["flags"] & RANGE:
                    op["expect"], op["alternative"] = sorted((seen[id(op)], value))
                else:
                    raise VectorError(f"{self.name}: register {op['address']:03x} changes from "
                                      f"{seen[id(op)]} to {value} while it is read "
                                      f"(edges {op['lo']} to {op['hi']})")
            else:
                op["expect"] = value
        self.model.run_until(end)
        for op in self.probes:
            if op["expect"] is None:
                raise VectorError(f"{self.name}: read of {op['address']:03x} was not resolved")

    def finish(self, settle=120):
        if not self.synced:
            self.sync()
        self._check_landing()
        end = max(self.last_edge, max(self.offers, default=0) - self.base + LATENCY) + settle
        self._resolve(end + self.base)
        self.end = end
        for edge, word in self.model.results:
            self.results.append((edge - self.base, word))
        if self.model.port_conflicts:
            edges = sorted({edge - self.base for edge, _ in self.model.port_conflicts})
            raise VectorError(f"{self.name}: two reads of the track memory at one edge, at edges {edges[:6]}")
        return self

    # output

    def _apb_record(self, op):
        expect = op["expect"] or 0
        alternative = op["alternative"]
        flags = op["flags"]
        if alternative is not None and not flags & RANGE:
            flags |= ALTERNATIVE
        value = (field(op["operation"], 208, 8) | field(flags, 192, 16) | field(op["address"], 176, 16)
                 | field(op["data"], 144, 32) | field(expect, 112, 32) | field(alternative or 0, 80, 32)
                 | field(op["high"], 72, 8) | field(op["low"], 64, 8))
        return value

    def lines(self):
        body = []

        def emit(phase):
            clk = sorted((r for r in phase if r[2] in (TAG_SNAPSHOT, TAG_RESET)), key=lambda r: (r[0], r[1]))
            for edge, _, tag, value in clk:
                body.append(field(tag, 248, 8) | field(edge, 216, 32) | value)
            for record in phase:
                if record[2] == TAG_APB:
                    body.append(field(TAG_APB, 248, 8) | field(record[0], 216, 32) | self._apb_record(record[4]))
                elif record[2] == TAG_SYNC:
                    body.append(field(TAG_SYNC, 248, 8))

        emit(self.pre)
        sync_index = len(body)
        emit(self.post)
        for edge, word in sorted(self.results):
            other = self.alternatives.get(edge)
            alternative = 0 if other is None else field(1, 128, 1) | field(other, 64, 64)
            body.append(field(TAG_RESULT, 248, 8) | field(edge, 216, 32) | field(edge - LATENCY, 184, 32)
                        | alternative | field(word, 0, 64))
        count = len(body) + 1
        pre_ops = sum(1 for r in self.pre if r[2] == TAG_APB)
        pre_limit = 2000 + pre_ops * 48
        header = (field(TAG_HEADER, 248, 8) | field(self.end + 2000, 184, 32) | field(self.end, 152, 32)
                  | field(int(self.scan_mode), 145, 1) | field(int(self.workload), 144, 1) | field(count, 112, 32) | field(pre_limit, 80, 32)
                  | field(sync_index, 48, 32) | field(SLOT, 40, 8))
        out = ["// written by tests/cases/make_vectors.py"]
        out.extend(f"{value:064x}" for value in [header] + body)
        return out

    def write_file(self, folder):
        lines = self.lines()
        self.record_count = len(lines) - 1
        if self.record_count > RECORDS:
            raise VectorError(f"{self.name}: {self.record_count} records, over the bench's {RECORDS}")
        path = folder / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        return path


def arrivals(rng, count):
    while True:
        values = sorted(rng.uniform(-0.85, 0.85) for _ in range(count))
        if all(b - a > 0.2 for a, b in zip(values, values[1:])):
            return values


def group_scenes(seed, groups=64, drift=0.0004):
    rng = random.Random(seed)
    scenes = []
    for group in range(groups):
        count = 1 + group % 3
        sin_theta = arrivals(rng, count)
        snr = [rng.uniform(22.0, 30.0) for _ in range(count)]
        drifts = [rng.uniform(-drift, drift) for _ in range(count)]
        scenes.append(scene.Scene(sin_theta, snr, drifts, amplitude=rng.uniform(4000, 12000),
                                  seed=seed * 1000 + group))
    return scenes


def steady(run, scenes, start, count, groups, spacing=None):
    spacing = spacing or SLOT
    edge = start
    for k in range(count):
        group = groups[k % len(groups)]
        run.offer(edge, group, scenes[group].next())
        edge += spacing
    return edge


def clear_slots(model):
    """Slots after which a group is back without being a repeat, at steady traffic."""
    return math.ceil((model.edge_track_write + 2) / SLOT)


def quiet_counters(run, not_before):
    for address in (ACCEPTED, OVERRUN, REPEAT):
        run.read(address, not_before=not_before)
        not_before = 0
    return run.apb_free_edge()


def workload(samples):
    run = Run("workload", workload=True)
    run.read(ID, IMMEDIATE)
    run.load_table(not_before=0)
    run.sync()
    scenes = group_scenes(1)
    end = steady(run, scenes, 16, 64 * samples, list(range(64)))
    quiet_counters(run, end + LATENCY + 16)
    return run.finish()


def reset_clk():
    run = Run("reset_clk")
    run.load_table()
    run.sync()
    scenes = group_scenes(2, groups=8)

    # configuration that the reset must clear
    run.write(ORDER, 40, not_before=8)
    run.write(GAIN, 0x40A0, IMMEDIATE)
    run.write(TABLE_END, 0x5980, IMMEDIATE)
    start = run.apb_free_edge() + 8

    # eight groups in turn, so that every group has live tracks when rst_n falls
    edge = steady(run, scenes, start, 8 * 12, list(range(8)))
    low = edge - 40
    run.reset(low, 0)
    run.read(ID, ERROR | ERROR_READS_ZERO, not_before=low + 6, high=12)
    run.write(ORDER, 99, ERROR | IMMEDIATE, lands=False, high=12)
    high = run.apb_free_edge() + 16
    run.reset(high, 1)

    # the snapshots of the rising cycle and the next one fall into the reset, the third is the first accepted
    run.offer(high, 5, scenes[5].next())
    run.offer(high + 1, 6, scenes[6].next())
    first = high + 2
    run.offer(first, 3, scenes[3].next())

    # access in the first pclk cycle after rst_n rises, which may still see the clk domain in reset
    run.read(ORDER, ERROR_ALLOWED | ERROR_READS_ZERO, not_before=high, expect=doa_model.ORDER_DEFAULT)
    run.read(ORDER, IMMEDIATE)
    run.read(GAIN, IMMEDIATE)
    run.read(TABLE_END, IMMEDIATE)

    # group 3 again from an empty window, its second and eighth snapshots included
    edge = steady(run, scenes, first + SLOT, 8 * 10, [0, 1, 2, 4, 5, 6, 7, 3])
    quiet_counters(run, edge + LATENCY + 16)
    return run.finish()




def reset_apb():
    run = Run("reset_apb")
    run.load_table()
    run.sync()
    scenes = group_scenes(3, groups=8)
    run.write(ORDER, 24, not_before=8)
    run.write(GAIN, 0x2090, IMMEDIATE)
    run.write(TABLE_END, 0x5A10, IMMEDIATE)
    start = run.apb_free_edge() + 8

    # presetn alone in mid-traffic, then an access set up in the first cycle after it rises
    end = steady(run, scenes, start, 8 * 16, list(range(8)))
    run.preset(6, not_before=start + 400)
    run.read(ORDER, IMMEDIATE | AFTER_PRESET)
    run.read(GAIN, IMMEDIATE)
    run.read(TABLE_END, IMMEDIATE)
    run.read(ACCEPTED, IMMEDIATE | NO_DATA)

    # a one-cycle presetn pulse between two transfers
    run.write(ORDER, 48, not_before=end + LATENCY)
    run.preset(1)
    run.write(GAIN, 0x1C70, IMMEDIATE | AFTER_PRESET)
    run.read(ORDER, IMMEDIATE)
    run.read(GAIN, IMMEDIATE)

    # a transfer offered while presetn is low waits for the release
    run.preset(3, flags=OVERLAP)
    run.read(ORDER, IMMEDIATE, high=8 + 3 + 3)
    run.read(ID, IMMEDIATE)

    # traffic again with the configuration written across the pulses
    start = run.apb_free_edge() + 8
    end = steady(run, scenes, start, 8 * 3, list(range(8)))
    quiet_counters(run, end + LATENCY + 16)
    return run.finish()


def reset_meets_apb():
    run = Run("reset_meets_apb")
    run.load_table()
    run.sync()
    scenes = group_scenes(4, groups=8)

    # rst_n falls 16 ns to 69 ns after the setup edge, so inside the access phase, which lasts at
    # least four pclk cycles
    def interrupted(address, value, delay):
        start = run.apb_free_edge() + 8
        op = run.write(address, value, ERROR | RESET_MET, not_before=start, lands=False, high=12)
        run.reset(start + delay, 0)
        high = max(run.apb_free_edge(), start + delay + 8) + 24
        run.reset(high, 1)
        return high

    run.write(ORDER, 60, not_before=8)
    high = interrupted(ORDER, 77, 6)
    run.read(ORDER, not_before=high + 8)

    for index, delay in ((137, 6), (300, 8), (421, 10)):
        old = TABLE_VALUES[index] & 0xFFFF
        new = old ^ 0x1555
        high = interrupted(table_address(index), new, delay)
        run.read(table_address(index), not_before=high + 8, expect=old, alternative=new)
        for other in sorted({index - 1, index + 1} | {index ^ (1 << b) for b in range(9)}):
            run.read(table_address(other), IMMEDIATE)
        run.write(table_address(index), new, IMMEDIATE)
        run.read(table_address(index), IMMEDIATE)

    # traffic through the rewritten entries
    start = run.apb_free_edge() + 8
    end = steady(run, scenes, start, 8 * 10, list(range(8)))
    quiet_counters(run, end + LATENCY + 16)
    return run.finish()


def registers():
    run = Run("registers")

    # reset values before anything else
    run.read(ID, IMMEDIATE)
    for address in (CONFIG, ORDER, GAIN, TABLE_END, ACCEPTED, OVERRUN, REPEAT):
        run.read(address, IMMEDIATE)

    # read and write, unlisted bits, and the ignored low address bits
    for address, values in ((ORDER, (0xFFFFFFFF, 0x5A, 0x10)),
                            (GAIN, (0xFFFFFFFF, 0x3C81, 0x2080)),
                            (TABLE_END, (0xFFFFFFFF, 0x1234, 0x5A00))):
        for value in values:
            run.write(address, value, IMMEDIATE)
            run.read(address, IMMEDIATE)
    run.write(ORDER | 3, 0x33, IMMEDIATE)
    run.read(ORDER | 1, IMMEDIATE)
    run.write(GAIN | 2, 0x7F01, IMMEDIATE)
    run.read(GAIN | 3, IMMEDIATE)
    for address in (ACCEPTED, OVERRUN, REPEAT):
        run.write(address, 0xFFFFFFFF, IMMEDIATE)
        run.read(address, IMMEDIATE)

    # read-only registers keep their value whether or not the write is refused
    run.write(ID, 0x12345678, IMMEDIATE | ERROR_ALLOWED, lands=False)
    run.write(CONFIG, 0x1F, IMMEDIATE | ERROR_ALLOWED, lands=False)

    # unmapped addresses end with an error and change nothing
    for address in (0x020, 0x024, 0x100, 0x3FC, 0x400, 0x7FC):
        run.read(address, IMMEDIATE | ERROR)
        run.write(address, 0xFFFFFFFF, IMMEDIATE | ERROR, lands=False)
    for address in (ID, CONFIG, ORDER, GAIN, TABLE_END, ACCEPTED, OVERRUN, REPEAT):
        run.read(address, IMMEDIATE)

    # table load and read-back before the first snapshot
    run.load_table(not_before=0)
    run.write(table_address(0) | 2, 0xFFFF1234, IMMEDIATE)
    run.read(table_address(0), IMMEDIATE)
    run.write(table_address(0), TABLE_VALUES[0] & 0xFFFF, IMMEDIATE)
    for index in range(512):
        run.read(table_address(index), IMMEDIATE)
    run.sync()

    # counters cleared between increments
    scenes = group_scenes(5, groups=4)
    edge = 16
    for k in range(24):
        run.offer(edge, k % 4, scenes[k % 4].next())
        if k % 3 == 0:
            run.offer(edge + 5, 0, scenes[0].next())
        if k % 6 == 1:
            run.offer(edge + SLOT, k % 4, scenes[k % 4].next())
            edge += SLOT
        edge += SLOT
    edge = quiet_counters(run, edge + 16)
    for address in (ACCEPTED, OVERRUN, REPEAT):
        run.write(address, 0, not_before=edge)
        edge = 0
    edge = run.apb_free_edge() + 8
    for k in range(10):
        run.offer(edge, k % 4, scenes[k % 4].next())
        run.offer(edge + 9, k % 4, scenes[k % 4].next())
        edge += 2 * SLOT if k % 2 else SLOT
    edge = quiet_counters(run, edge + 16)

    # Snapshots offered in every cycle increment OVERRUN in all but one cycle of each slot. The clear lands at
    # an edge known only within its window, so the count afterwards is checked against the counts
    # for the first and the last edge of that window.
    burst = edge + 8
    clear = run.write(OVERRUN, 0, not_before=burst + 40, lands=False)
    for k in range(160):
        run.offer(burst + k, k % 4, scenes[k % 4].next())
    after = burst + 160 + 8
    counts = {}
    run.probe(clear["lo"] - 1, lambda model: counts.__setitem__("lo", model.counters["overrun"]))
    run.probe(clear["hi"] - 1, lambda model: counts.__setitem__("hi", model.counters["overrun"]))
    read = run.read(OVERRUN, RANGE, not_before=after, expect=0, alternative=0)

    def bounds(model):
        total = model.counters["overrun"]
        read["expect"] = total - counts["hi"]
        read["alternative"] = total - counts["lo"]

    run.probe(after, bounds)
    run.write(OVERRUN, 0, IMMEDIATE)
    run.read(OVERRUN, IMMEDIATE)
    run.read(ACCEPTED, IMMEDIATE)
    return run.finish()


def gaps(run, scenes, edge, spacings, groups):
    for k, spacing in enumerate(spacings):
        group = groups[k % len(groups)]
        run.offer(edge, group, scenes[group].next())
        edge += spacing
    return edge


def traffic():
    run = Run("traffic")
    run.load_table()
    run.sync()
    scenes = group_scenes(6, groups=16)

    # warm the windows at the full rate
    edge = steady(run, scenes, 16, 16 * 9, list(range(16)))

    # overrun: early, mid-slot and last-cycle offers after an accepted snapshot, then the next one on time
    late = (1, SLOT // 2, SLOT - 1)
    for k in range(12):
        group = k % 16
        run.offer(edge, group, scenes[group].next())
        run.offer(edge + late[k % 3], (group + 5) % 16, scenes[(group + 5) % 16].next())
        edge += SLOT

    # Off-grid gaps. Pairs that add up to 50 to 54 put the track reads of one snapshot on the queued
    # writes of the one two places before it, so the writes wait for the port.
    pattern = [25, 29, 31, 37, 47, 25, 25, 24, 29, 24, 26, 28, 24, 27, 31, 24]
    edge = gaps(run, scenes, edge, pattern * 3, list(range(16)))

    # repeats: a group back after one to five snapshots
    for back in (1, 2, 3, 4, 5, 6):
        edge = gaps(run, scenes, edge, [SLOT] * (back + 1), [7] + list(range(8, 8 + back - 1)) + [7])
        edge = steady(run, scenes, edge, 6, list(range(10, 16)))

    # a group back just before and just after its last track write, which comes later where the
    # snapshot between has its track reads on the same edges
    for total in range(74, 84):
        for middle in [m for m in (2 * SLOT, 52) if total - m >= SLOT]:
            edge = gaps(run, scenes, edge, [SLOT, middle - SLOT, total - middle], [6, 8, 9])
            edge = gaps(run, scenes, edge, [SLOT] * 6, [6] + list(range(10, 15)))

    quiet_counters(run, edge + LATENCY + 16)
    return run.finish()


def config():
    run = Run("config")
    run.load_table()
    run.sync()
    scenes = group_scenes(7, groups=7)
    scenes.append(scene.Scene([0.998], 30, seed=71))
    groups = list(range(8))

    # The units take ORDER at E+16, TABLE_END at E+62 and GAIN at E+64 (an edge later for the angle
    # and track units with two lanes), and a write lands somewhere in the window of its transfer.
    # Each write is placed in a gap of the traffic, and snapshots whose start edge for that register
    # would fall in the window are left out.
    writes = [(ORDER, 96), (GAIN, 0x08F0), (TABLE_END, 0x5500), (ORDER, 8), (GAIN, 0x6010),
              (TABLE_END, 0x5A00), (ORDER, 160)]
    windows = []
    edge = 16 + SLOT * 8 * 10
    for address, value in writes:
        op = run.write(address, value, not_before=edge)
        name = {ORDER: "order", GAIN: "gain", TABLE_END: "table_end"}[address]
        start = unit_start(run.model, name)
        windows.append((op["lo"] - 1 - start, op["hi"] + 1 - start))
        run.read(address, IMMEDIATE)
        edge += SLOT * 8 * 4

    end = edge + SLOT * 8 * 2
    edge = 16
    count = 0
    while edge < end:
        if any(low <= edge <= high for low, high in windows):
            edge += SLOT
            continue
        group = groups[count % 8]
        run.offer(edge, group, scenes[group].next())
        count += 1
        edge += SLOT
    quiet_counters(run, edge + LATENCY + 16)
    return run.finish()


def scenes_run():
    run = Run("scenes")
    run.load_table()
    run.sync()
    names = ["two_equal", "two_unequal", "three_equal", "three_unequal", "plane_wave_20", "pair_30",
             "constant", "zero", "dead_row", "full_scale_negative", "quadrature_pair", "endfire"]
    snapshots = {name: scene.special(name, 12, seed=11 + k) for k, name in enumerate(names)}
    edge = 16
    for k in range(12):
        for group, name in enumerate(names):
            run.offer(edge, 20 + group, snapshots[name][k])
            edge += SLOT

        # an idle slot in each round moves every scene to the other lane in the next
        if len(names) % run.model.lanes == 0 and run.model.lanes > 1:
            edge += SLOT
    quiet_counters(run, edge + LATENCY + 16)
    return run.finish()


def scan_mode():
    run = Run("scan_mode", scan_mode=True)
    run.load_table()
    run.sync()
    scenes = group_scenes(8, groups=8)

    # full windows, then rst_n low in mid-traffic
    edge = steady(run, scenes, 16, 8 * 9, list(range(8)))
    low = edge - 40
    run.reset(low, 0)
    run.read(ID, ERROR | ERROR_READS_ZERO, not_before=low + 6, high=12)
    high = run.apb_free_edge() + 16
    run.offer(high - 1, 4, scenes[4].next())
    run.reset(high, 1)

    # the reset pin acts directly, so the snapshot of the rising cycle is accepted and the bus
    # serves the clk domain at once
    run.offer(high, 5, scenes[5].next())
    run.read(ORDER, not_before=high)
    run.read(ACCEPTED, IMMEDIATE)
    edge = steady(run, scenes, run.apb_free_edge() + 8, 8 * 9, [0, 1, 2, 3, 4, 6, 7, 5])

    # presetn alone in mid-traffic, and a transfer that waits while it is low
    run.preset(4, not_before=edge - 8 * SLOT)
    run.read(GAIN, IMMEDIATE, high=8)
    run.preset(3, not_before=edge + LATENCY, flags=OVERLAP)
    run.read(ORDER, IMMEDIATE, high=8 + 3)
    run.write(GAIN, 0x3050, IMMEDIATE)
    edge = steady(run, scenes, run.apb_free_edge() + 8, 8 * 3, list(range(8)))
    quiet_counters(run, edge + LATENCY + 16)
    return run.finish()


def step_energies(order, coef, seed_values):
    """Energy of every Newton step of the root unit, as doa_model.root forms it."""
    flag = doa_model.Flag()
    z = list(seed_values[:order])
    energies = []
    for _ in range(2):
        updated = []
        for k in range(order):
            others = [j for j in range(order) if j != k]
            p = doa_model._polynomial(order, coef, z[k], flag)
            den = doa_model.csub(z[k], z[others[0]], flag)
            if order == 3:
                den = doa_model.cmul(den, doa_model.csub(z[k], z[others[1]], flag), flag)
            energy = den[0] ** 2 + den[1] ** 2
            energies.append(energy)
            w = doa_model.ZERO
            if energy >= doa_model.STEP_FLOOR:
                r, n = doa_model.recip(energy)
                num = (p[0] * den[0] + p[1] * den[1], p[1] * den[0] - p[0] * den[1])
                w = tuple(doa_model.sat((doa_model.sat(part >> (n - 16), doa_model.Q_W, flag) * r) >> 17,
                                        doa_model.Q_W, flag) for part in num)
            updated.append(doa_model.csub(z[k], w, flag))
        z = updated
    if z != list(doa_model.root(order, coef, seed_values)[0][:order]):
        raise VectorError("step_energies no longer follows doa_model.root")
    return energies


def close_roots():
    run = Run("close_roots")
    run.model.keep_records = True
    run.load_table()
    run.write(ORDER, 1, IMMEDIATE)
    run.write(GAIN, 0xFF80, IMMEDIATE)
    run.sync()

    # Two arrivals 0.01 to 0.012 apart in sin(theta) leave roots so close that the second Newton
    # step meets the step floor, and some steps land just above it. The noise group drives the
    # track rates into their limits at the highest beta.
    rotation = [(0, "close_pair_10", 0), (1, "close_pair_12", 11), (2, "close_pair_12_quiet", 8),
                (3, "noise_floor", 3)]

    # At a short slot four groups come back within their busy window. A fifth close pair keeps them
    # clear of it, and with an odd count each group changes lane from one round to the next. It goes
    # second, so that in either engine the noise group follows the quiet pair as it does with one
    # engine: the lead negation of the solve then sees a saturated L entry left by the pair.
    if len(rotation) < clear_slots(run.model):
        rotation.insert(1, (5, "close_pair_12", 21))
        rotation[2:4] = rotation[3], rotation[2]
    snapshots = {group: scene.special(name, 32, seed=seed) for group, name, seed in rotation}
    edge = 16
    for k in range(32):
        for group, _, _ in rotation:
            run.offer(edge, group, snapshots[group][k])
            edge += SLOT

        # One more snapshot moves the rounds after it to the other lane. The noise group meets the
        # saturated entry in rounds 16 and 26 (from 0), which then fall on different lanes.
        if k == 25 and len(rotation) > 4:
            run.offer(edge, 7, scene.special("close_pair_10", 1, seed=31)[0])
            edge += SLOT
    edge = quiet_counters(run, edge + LATENCY + 16)

    # A cubic whose root 0 meets the lowest Horner sum that is not clamped. The group comes back
    # every fourth slot, or later where that would be a repeat, with the units idle in between.
    # With two lanes a second group follows the first a slot later, so that each lane's root engine
    # meets the sum.
    horner_groups = [4, 6][:run.model.lanes]
    run.write(GAIN, horner_edge.GAIN, not_before=edge)
    edge = run.apb_free_edge() + 8
    for data in horner_edge.snapshots():
        for k, group in enumerate(horner_groups):
            run.offer(edge + k * SLOT, group, data)
        edge += max(4, clear_slots(run.model)) * SLOT
    quiet_counters(run, edge + LATENCY + 16)
    run.finish()

    # the cases must really reach the boundaries they are here for
    below = near = rate_high = rate_low = horner = 0
    horner_lanes = set()
    beta = 0xFF
    for snap in run.model.records:
        outcome = snap.outcome
        if snap.group in horner_groups:
            if horner_edge.at_edge(outcome):
                horner += 1
                horner_lanes.add(snap.lane)
            continue
        if not outcome["count"]:
            continue
        solved = outcome["solve"]
        if solved["order"] >= 2:
            energies = step_energies(solved["order"], solved["coef"], outcome["seeds"])
            below += any(e < doa_model.STEP_FLOOR for e in energies)
            if outcome["quality"] and not solved["clamp"] and not outcome["root_clamp"]:
                near += any(doa_model.STEP_FLOOR <= e < doa_model.STEP_FLOOR + 4096 for e in energies)
        for k in range(0 if snap.first or snap.repeat else outcome["count"]):
            valid, psi, rate = snap.seed_words[k]
            if valid:
                error = doa_model.wrap(outcome["psi"][k] - doa_model.wrap(psi + rate))
                rate_high += rate + ((beta * error) >> 8) > 32767
                rate_low += rate + ((beta * error) >> 8) < -32768
    print(f"close_roots: {below} results below the step floor, {near} unclamped within 4096 above it, "
          f"track rate limited {rate_high} times high and {rate_low} times low, "
          f"{horner} at the lowest Horner sum")
    if not (below and near and rate_high and rate_low and len(horner_lanes) == run.model.lanes):
        raise VectorError("close_roots: a boundary case was not reached")
    return run


def first_repeat():
    run = Run("first_repeat")
    run.model.keep_records = True
    run.load_table()
    run.sync()

    # edge of every track write, by group
    writes = {}
    track_port = run.model._track_port

    def recorded_port(t):
        queued = list(run.model.write_queue)
        track_port(t)
        if len(run.model.write_queue) < len(queued):
            writes.setdefault(queued[0][0], []).append(t)

    run.model._track_port = recorded_port

    # Nothing has written the track memory since the bench started. Group 30 comes back in the next
    # slot and group 31 (all zero, so D1 = 0) two slots later, both reading their words before the
    # first snapshot writes them. Group 32 comes back 72 cycles later, still a repeat, but its reads
    # follow the writes. At a short slot three slots are too few for that, and group 32 comes back
    # after four (64 cycles at 16).
    names = {30: "three_equal", 31: "zero", 32: "two_equal", 33: "constant"}
    snapshots = {group: scene.special(name, 16, seed=40 + group) for group, name in names.items()}
    order = [30, 30, 31, 32, 31, 33, 32]
    if 3 * SLOT + doa_model.EDGE_SEED_READ <= run.model.edge_track_write + 2:
        order = [30, 30, 31, 32, 31, 33, None, 32]
    edge = 16
    for group in order:
        if group is not None:
            run.offer(edge, group, snapshots[group].pop(0))
        edge += SLOT

    # every group to a full window and counted results, with an idle slot where four groups would repeat
    edge += 2 * SLOT
    slots = max(4, clear_slots(run.model))
    for k in range(8 * slots):
        group = 30 + k % slots
        if group in snapshots and snapshots[group]:
            run.offer(edge, group, snapshots[group].pop(0))
        edge += SLOT
    quiet_counters(run, edge + LATENCY + 16)
    run.finish()

    # the run must hold both kinds of repeat of a first snapshot, each with count 0, and a zero first pivot
    first = {}
    before = after = zero_pivots = 0
    for snap in sorted(run.model.records, key=lambda s: s.edge):
        zero_pivots += snap.outcome["solve"]["pivots"][0] == 0
        if snap.first:
            first[snap.group] = snap
            continue
        if not snap.repeat or snap.group not in first:
            continue
        if snap.outcome["count"] != 0:
            raise VectorError(f"first_repeat: the repeat of edge {snap.edge - run.base} has count "
                              f"{snap.outcome['count']}")
        written = [t for t in writes.get(snap.group, []) if t > first[snap.group].edge]
        if len(written) < 3:
            raise VectorError(f"first_repeat: group {snap.group} has no three track writes")
        read = snap.edge + doa_model.EDGE_SEED_READ
        if read + 2 < written[0]:
            before += 1
        elif read > written[2]:
            after += 1
        del first[snap.group]
    print(f"first_repeat: {before} repeats of a first snapshot read before its track writes, "
          f"{after} after them, {zero_pivots} results with D1 = 0")
    if not (before >= 2 and after >= 1 and zero_pivots):
        raise VectorError("first_repeat: a case was not reached")
    return run


class WeakOuterRows:
    """A scene whose rows 1 and 4 arrive attenuated, so that the first pivot is small against
    the cross terms and L entries of the solve saturate."""

    def __init__(self, base, factor):
        self.base = base
        self.factor = factor

    def next(self):
        snapshot = self.base.next()
        return [(round(i * self.factor), round(q * self.factor)) if row in (0, 3) else (i, q)
                for row, (i, q) in enumerate(snapshot)]


def lane_tally(run):
    """Counted orders, clamps and repeats of each lane of the solve and root units."""
    tally = [dict(orders=collections.Counter(), solve_clamp=0, root_clamp=0, repeat=0, snapshots=0)
             for _ in range(run.model.lanes)]
    for snap in run.model.records:
        entry = tally[snap.lane]
        entry["snapshots"] += 1
        entry["orders"][snap.outcome["count"]] += 1
        entry["solve_clamp"] += snap.outcome["solve"]["clamp"]
        entry["root_clamp"] += snap.outcome["root_clamp"]
        entry["repeat"] += snap.repeat
    return tally


def print_lanes(run):
    for lane, entry in enumerate(lane_tally(run)):
        orders = ", ".join(f"{entry['orders'][m]} of order {m}" for m in (1, 2, 3))
        print(f"{run.name}: lane {lane} takes {entry['snapshots']} snapshots, {orders} counted, "
              f"{entry['solve_clamp']} solve and {entry['root_clamp']} root clamps, {entry['repeat']} repeats")


def table_entries(snap):
    """Table entries that the interpolation of each root reads."""
    outcome = snap.outcome
    order = outcome["solve"]["order"]
    entries = []
    for k in range(order):
        phis = doa_model._short_phase(order, k, outcome["roots"], snap.r5)
        step = (doa_model.unwrap(outcome["psi"][k], phis) + 131072) >> 9
        entries += [step, step + 1] if step < 511 else [step]
    return entries


def table_alternatives(run, writes):
    """Results whose angle stage meets the landing window of a table write may use either entry."""
    original = list(TABLE_VALUES)
    changed = 0
    for snap in run.model.records:
        start = snap.edge + run.model.edge_angle
        table = list(original)
        for op, index, value in writes:
            if op["model_lo"] <= start:
                table[index] = value
        state = (snap.fb, snap.r5, snap.first, snap.full, snap.repeat, snap.group)
        word = doa_model.process(state, snap.order_fraction, snap.seed_words, table, snap.table_end)["word"]
        if word != snap.outcome["word"]:
            raise VectorError(f"{run.name}: the table of the snapshot of edge {snap.edge - run.base} is not the model's")
        changed += word != doa_model.process(state, snap.order_fraction, snap.seed_words, original,
                                             snap.table_end)["word"]
        meets = [(op, index, value) for op, index, value in writes
                 if op["model_lo"] <= snap.edge + LATENCY and op["model_hi"] >= start]
        if len(meets) > 1:
            raise VectorError(f"{run.name}: the snapshot of edge {snap.edge - run.base} meets two table writes")
        for op, index, value in meets:
            # Lookups of one entry at two ticks could straddle the landing and mix old and new.
            if table_entries(snap).count(index) > 1:
                raise VectorError(f"{run.name}: the snapshot of edge {snap.edge - run.base} reads entry {index} "
                                  f"twice while its write lands")
            other = list(table)
            other[index] = original[index] if op["model_lo"] <= start else value
            other_word = doa_model.process(state, snap.order_fraction, snap.seed_words, other,
                                           snap.table_end)["word"]
            if other_word != word:
                run.alternatives[snap.edge + LATENCY - run.base] = other_word
    return changed


def full_traffic():
    run = Run("full_traffic")
    run.model.keep_records = True
    run.load_table()
    run.sync()

    # Every group of the workload at one snapshot a slot. Groups 60 to 63 have weak outer rows, so
    # that their solves clamp.
    scenes = group_scenes(13)
    for group, (sin_theta, factor) in zip(range(60, 64), (([0.3], 1 / 24), ([0.3, -0.5], 1 / 24),
                                                          ([0.3, -0.5], 1 / 40), ([0.1, 0.45, -0.3], 1 / 40))):
        scenes[group] = WeakOuterRows(scene.Scene(sin_theta, 30, seed=130 + group), factor)

    def play(edge, groups):
        for group in groups:
            if group is not None:
                run.offer(edge, group, scenes[group].next())
            edge += SLOT
        return edge

    # windows full and tracks running
    edge = play(16, list(range(64)) * 9)

    # A group back one to four slots later is a repeat, and five slots later (80 cycles) just clear
    # of its busy window. Back four slots later it reads its words after the first snapshot's
    # writes. One group comes three times in a row. The seven extra snapshots move every group to
    # the other lane for the round that follows.
    order = list(range(64))
    for position, back in ((5, 1), (12, 2), (20, 3), (28, 4), (36, 5), (44, 1), (45, 2)):
        order.insert(position, order[position - back])
    edge = play(edge, order + list(range(64)))

    # Table entries that the one-arrival groups use are rewritten and read back while the snapshots
    # flow, so that bus accesses meet the angle unit's lookups. A result whose angle stage meets
    # the landing window may take the old or the new entry.
    writes = []
    start = edge
    for step, group in enumerate(range(0, 48, 6)):
        index = min(510, math.floor(256 * (scenes[group].truth()[0] + 1)))
        value = (TABLE_VALUES[index] + 256) & 0xFFFF
        op = run.write(table_address(index), value, not_before=start + 40 + 160 * step)
        writes.append((op, index, doa_model.wrap(value)))
        run.read(table_address(index), IMMEDIATE)
        run.read(table_address(index + 1), IMMEDIATE)
    while edge < run.apb_free_edge() + 2 * LATENCY:
        edge = play(edge, list(range(64)))

    # rst_n falls with five snapshots in flight while a bus read waits out the reset, and rises
    # two edges before a slot, so that the snapshot of that slot is the first accepted. Every group
    # starts again from an empty window.
    low = edge + 5 * SLOT + 7
    edge = play(edge, list(range(64)))
    run.reset(low, 0)
    run.read(ID, ERROR | ERROR_READS_ZERO, not_before=low + 6, high=12)
    rise = run.apb_free_edge() + 16
    group = 0
    while edge - 2 < rise:
        edge = play(edge, [group])
        group += 1
    run.reset(edge - 2, 1)
    edge = play(edge, list(range(group, 64)) + list(range(64)) * 9)
    quiet_counters(run, edge + LATENCY + 16)
    run.finish()

    changed = table_alternatives(run, writes)
    tally = lane_tally(run)
    print(f"full_traffic: {changed} results use a rewritten table entry, {len(run.alternatives)} may use "
          f"either entry")
    for lane, entry in enumerate(tally):
        if not (all(entry["orders"][m] for m in (1, 2, 3)) and entry["solve_clamp"] and entry["root_clamp"]
                and entry["repeat"]):
            raise VectorError(f"full_traffic: lane {lane} misses an order, a clamp or a repeat")
    if not changed:
        raise VectorError("full_traffic: no result uses a rewritten table entry")
    return run


def steady_check(slot_cycles, count=640):
    """Steady traffic on the model alone: every snapshot accepted, every result 90 cycles later."""
    model = doa_model.Model(slot_cycles=slot_cycles)
    model.set_reset(1, 0)
    model.set_reset(8, 1)
    scenes = group_scenes(9)
    offered = {}
    edge = 16
    for k in range(count):
        group = k % 64
        model.offer(edge, group, scenes[group].next())
        offered[edge] = group
        edge += slot_cycles
    model.run_until(edge + LATENCY + 8)
    faults = []
    if model.counters["accepted"] != count or model.counters["overrun"] or model.counters["repeat"]:
        faults.append(f"counters {model.counters} for {count} snapshots")
    if len(model.results) != count:
        faults.append(f"{len(model.results)} results for {count} snapshots")
    for result_edge, word in model.results:
        source = result_edge - LATENCY
        if source not in offered:
            faults.append(f"result at edge {result_edge} has no snapshot {LATENCY} edges before")
        elif word >> 58 != offered[source]:
            faults.append(f"result at edge {result_edge} is for group {word >> 58}, not {offered[source]}")
    if model.port_conflicts:
        edge, snaps = model.port_conflicts[0]
        faults.append(f"{len(model.port_conflicts)} edges with two track reads, first at {edge} "
                      f"(snapshots of edges {[s for s, _ in snaps]})")
    return faults


RUNS = {
    "workload": None,
    "reset_clk": reset_clk,
    "reset_apb": reset_apb,
    "reset_meets_apb": reset_meets_apb,
    "registers": registers,
    "traffic": traffic,
    "config": config,
    "scenes": scenes_run,
    "scan_mode": scan_mode,
    "close_roots": close_roots,
    "first_repeat": first_repeat,
}

# runs that need more than one lane in the solve and root units
LANE_RUNS = {"full_traffic": full_traffic}


def main(argv=None):
    global SLOT

    parser = argparse.ArgumentParser(description="write the bench vectors from the reference model")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    parser.add_argument("--slot-cycles", type=int, default=DEFAULT_SLOT,
                        help=f"SLOT_CYCLES of the build (default {DEFAULT_SLOT}, the RTL's)")
    parser.add_argument("--out", type=pathlib.Path, default=None,
                        help="folder of the vectors (default tests/cases, or tests/cases/sN for another slot)")
    parser.add_argument("--samples", type=int, default=None,
                        help="range samples of each group in the workload (default 96, or 120 for another slot)")
    parser.add_argument("--no-steady", action="store_true", help="skip the model-alone steady traffic check")
    args = parser.parse_args(argv)

    SLOT = args.slot_cycles
    grade = SLOT != DEFAULT_SLOT
    out = args.out or (HERE / f"s{SLOT}" if grade else HERE)
    out.mkdir(parents=True, exist_ok=True)

    # A grade's workload runs at a shorter slot and is as long as the bench's record limit allows.
    samples = args.samples or (120 if grade else 96)

    names = list(RUNS)
    if doa_model.lanes(SLOT) > 1:
        names += list(LANE_RUNS)
    failed = False
    for name in args.runs or names:
        try:
            if name == "workload":
                run = workload(samples)
            else:
                run = {**RUNS, **LANE_RUNS}[name]()
            path = run.write_file(out)
        except VectorError as error:
            print(f"FAIL {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: "
              f"{sum(1 for r in run.pre + run.post if r[2] == TAG_SNAPSHOT)} snapshots, "
              f"{len(run.results)} results, {len(run.apb_ops)} bus operations, {run.end} edges, "
              f"{run.record_count} records, counters at the end {run.model.counters}")
        if run.model.lanes > 1:
            print_lanes(run)

    if not args.no_steady:
        for slot_cycles in (12, 13, 16, 24):
            faults = steady_check(slot_cycles)
            for fault in faults[:4]:
                print(f"FAIL steady traffic at SLOT_CYCLES {slot_cycles}: {fault}", file=sys.stderr)
            if not faults:
                print(f"steady traffic at SLOT_CYCLES {slot_cycles}: every snapshot accepted, "
                      f"every result {LATENCY} cycles later")
            failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
