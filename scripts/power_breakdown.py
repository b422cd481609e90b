#!/usr/bin/env python3
import argparse
import collections
import functools
import itertools
import json
import math
import os
import re
import sys
import textwrap

UNITS = ["u_window", "u_covariance", "u_solve", "u_track", "u_root", "u_angle", "u_result", "u_apb", "u_regs"]
RESET_SYNCHRONIZERS = ["u_reset_clk", "u_preset_clk", "u_reset_pclk", "u_preset_pclk"]
RESET_LABEL = "reset synchronizers"
TOP_LABEL = "top level"
SHARED_LABEL = "several units"
LABELS = UNITS + [RESET_LABEL, TOP_LABEL]
NOT_GATED = ["u_apb", "u_regs", RESET_LABEL]

# the hold multiplexer is searched within this many logic levels of the D pin and this many cone inputs
CONE_LEVELS = 3
CONE_INPUTS = 13

GATE_FLOPS = 8
BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, None)]
MIN_WIDTHS = [2, 4, 8, 16]
TARGET_MW = 120.0


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    depth = 0
    cell = pin = None
    for line in text.split("\n"):
        line = line.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if group:
            kind, name = group.groups()
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "kind": "logic"})
            elif cell is not None and kind in ("pin", "bus") and depth in (2, 3):
                if not (depth == 3 and pin is not None):
                    pin = cell["pins"].setdefault(name.split("[")[0], {})
            elif cell is not None and depth == 2 and kind in ("ff", "ff_bank"):
                cell["kind"] = "flop"
            elif cell is not None and depth == 2 and kind == "memory":
                cell["kind"] = "macro"
            elif cell is not None and depth == 2 and kind in ("latch", "statetable") and cell["kind"] == "logic":
                cell["kind"] = "latch"
        else:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell["kind"] = "clock gate"
                elif pin is not None and key in ("direction", "function", "clock"):
                    pin.setdefault(key, value)
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    return cells


def library_paths(power_tcl):
    found = re.search(r"set ::so::libs \[list (.*)\]", open(power_tcl).read())
    if not found:
        fail(f"no library list in {power_tcl}")
    return re.findall(r"\"([^\"]+)\"", found.group(1))


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            name = plain(declaration.group(5))
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = declaration.group(1)
            else:
                ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            target, source = (plain(side) for side in statement[len("assign"):].split("="))
            if target in ports:
                ports.setdefault(source, ports[target])
            continue
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unread statement in {path}: {statement[:80]}")
        cell, name, connections = instance.group(1), plain(instance.group(2)), instance.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^)]*?)\s*\)", connections):
            value = connection.group(2).strip()
            if value.startswith("{"):
                pins[connection.group(1)] = [plain(net) for net in value[1:-1].split(",")]
            elif value:
                pins[connection.group(1)] = [plain(value)]
        instances[name] = (cell, pins)
    return ports, instances


def read_power(path):
    rows = {}
    with open(path) as table:
        if next(table).split("\t")[:2] != ["instance", "cell"]:
            fail(f"{path} has no header line")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:6]))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r"set \"::so::activity\((.*)\)\" \{(\S+) (\S+)\}$")
    for line in open(path):
        found = pattern.match(line.rstrip("\n"))
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


class Design:
    def __init__(self, cells, ports, instances):
        self.cells = cells
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                fail(f"no Liberty cell {cell} for {name}")
            for pin, nets in pins.items():
                direction = library["pins"].get(pin, {}).get("direction")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
        self.functions = {}
        self.repeaters = {}
        for cell, library in cells.items():
            outputs = [data["function"] for data in library["pins"].values()
                       if data.get("direction") == "output" and data.get("function")]
            if library["kind"] != "logic" or len(outputs) != 1 or outputs[0] in ("0", "1"):
                continue
            expression = re.sub(r"[A-Za-z_]\w*", lambda word: f"v['{word.group(0)}']", outputs[0])
            self.functions[cell] = compile(expression.replace("!", "~").replace("*", "&").replace("+", "|"), cell, "eval")
            if outputs[0] in ("A", "!(A)"):
                self.repeaters[cell] = outputs[0] != "A"

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items()
                if self.cells[cell]["pins"].get(pin, {}).get("direction") == "output" for net in nets]

    def is_clock_pin(self, name, pin):
        return self.cells[self.instances[name][0]]["pins"].get(pin, {}).get("clock") == "true"

    def flops(self):
        return [name for name in self.instances if self.kind(name) == "flop"]


def label_of(name):
    head = name.split(".")[0] if "." in name else None
    if head in UNITS:
        return head
    if head in RESET_SYNCHRONIZERS:
        return RESET_LABEL
    return TOP_LABEL


def clock_network(design, roots):
    members, sinks, strays = {}, collections.defaultdict(list), []
    for root in roots:
        stack, seen = [root], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, []):
                kind = design.kind(name)
                cell = design.instances[name][0]
                if kind == "clock gate" and design.is_clock_pin(name, pin):
                    members[name] = root
                    stack.extend(design.output_nets(name))
                elif kind == "logic" and cell in design.repeaters:
                    members[name] = root
                    stack.extend(design.output_nets(name))
                elif design.is_clock_pin(name, pin):
                    sinks[root].append((name, pin))
                elif not design.output_nets(name):
                    continue
                else:
                    strays.append((root, name, pin))
    return members, sinks, strays


def clock_labels(design, members):
    # a clock cell belongs to the unit of every register and macro clock pin below it
    below = {}

    def reach(name):
        if name in below:
            return below[name]
        labels = set()
        for net in design.output_nets(name):
            for load, pin in design.loads.get(net, []):
                if load in members:
                    labels |= reach(load)
                elif design.is_clock_pin(load, pin):
                    labels.add(label_of(load))
        below[name] = labels
        return labels

    return {name: (next(iter(reach(name))) if len(reach(name)) == 1 else SHARED_LABEL) for name in members}


# pins that carry clock, reset and scan, which say nothing of the unit a cell belongs to
SIDE_PINS = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}


def logic_labels(design, members):
    # named cells stay in their unit, the flattened rest go by what they load, then by what feeds them
    bit = {label: 1 << index for index, label in enumerate(LABELS)}
    logic = [name for name in design.instances
             if design.kind(name) == "logic" and name not in members and design.output_nets(name)]
    logic_set = set(logic)

    def endpoint(load, pin):
        kind = design.kind(load)
        if kind == "flop":
            return 0 if pin in SIDE_PINS else bit[label_of(load)]
        if kind == "clock gate":
            return bit[label_of(load)] if pin == "GATE" else 0
        if kind in ("macro", "latch"):
            return 0 if design.is_clock_pin(load, pin) else bit[label_of(load)]
        return 0

    fanout = {}
    for start in logic:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in fanout and not done:
                continue
            nets = design.output_nets(name)
            if not done:
                stack.append((name, True))
                fanout.setdefault(name, None)
                for net in nets:
                    for load, pin in design.loads.get(net, []):
                        if load in logic_set and load not in fanout:
                            stack.append((load, False))
                continue
            mask = 0
            for net in nets:
                if design.ports.get(net) == "output":
                    mask |= bit[TOP_LABEL]
                for load, pin in design.loads.get(net, []):
                    if load in logic_set:
                        mask |= fanout.get(load) or 0
                    else:
                        mask |= endpoint(load, pin)
            fanout[name] = mask

    fanin = {}
    for start in logic:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in fanin and not done:
                continue
            cell, pins = design.instances[name]
            inputs = [net for pin, nets in pins.items()
                      if design.cells[cell]["pins"].get(pin, {}).get("direction") == "input" for net in nets]
            if not done:
                stack.append((name, True))
                fanin.setdefault(name, None)
                for net in inputs:
                    source = design.driver.get(net)
                    if source and source[0] in logic_set and source[0] not in fanin:
                        stack.append((source[0], False))
                continue
            mask = 0
            for net in inputs:
                source = design.driver.get(net)
                if source is None:
                    mask |= bit[TOP_LABEL] if design.ports.get(net) == "input" else 0
                elif source[0] in logic_set:
                    mask |= fanin.get(source[0]) or 0
                elif source[0] not in members:
                    mask |= bit[label_of(source[0])]
            fanin[name] = mask

    def single(mask):
        return LABELS[mask.bit_length() - 1] if mask and mask & (mask - 1) == 0 else None

    labels, ways = {}, collections.Counter()
    for name in logic:
        if label_of(name) != TOP_LABEL:
            labels[name] = label_of(name)
            ways["by name"] += 1
        elif single(fanout[name]):
            labels[name] = single(fanout[name])
            ways["by what they load"] += 1
        elif single(fanin[name]):
            labels[name] = single(fanin[name])
            ways["by what feeds them"] += 1
        else:
            labels[name] = SHARED_LABEL
            ways["in several units"] += 1
    return labels, ways


@functools.lru_cache(maxsize=None)
def variables(count):
    size = 1 << count
    tables = []
    for index in range(count):
        half = 1 << index
        table, width = ((1 << half) - 1) << half, 2 * half
        while width < size:
            table |= table << width
            width *= 2
        tables.append(table)
    return tables, (1 << size) - 1


class HoldFinder:
    def __init__(self, design):
        self.design = design
        design.functions["~Q"] = compile("~v['A']", "~Q", "eval")
        design.repeaters["~Q"] = True

    def cone(self, root):
        design = self.design
        inner, inputs, seen = {}, [], set()
        frontier = collections.deque([(root, 0)])
        while frontier:
            net, level = frontier.popleft()
            if net in seen:
                continue
            seen.add(net)
            source = design.driver.get(net)
            if source and source[1] == "Q_N" and design.instances[source[0]][1].get("Q"):
                # Q and Q_N of one flop are complements, so both polarities of a select meet again
                inner[net] = ("~Q", [("A", design.instances[source[0]][1]["Q"][0])])
                frontier.append((inner[net][1][0][1], level))
                continue
            expand = bool(source) and design.instances[source[0]][0] in design.functions
            if expand:
                cell, pins = design.instances[source[0]]
                step = 0 if cell in design.repeaters else 1
                pairs = [(pin, pins[pin][0]) for pin, data in design.cells[cell]["pins"].items()
                         if data.get("direction") == "input" and pins.get(pin)]
                fresh = [net for _, net in pairs if net not in seen]
                if level + step > CONE_LEVELS:
                    expand = False
                elif level and len(inputs) + len(frontier) + len(fresh) > CONE_INPUTS:
                    expand = False
            if expand:
                inner[net] = (cell, pairs)
                frontier.extend((net, level + step) for _, net in pairs)
            else:
                inputs.append(net)
        return inner, inputs

    def evaluate(self, inner, order, inputs):
        tables, mask = variables(len(inputs))
        values = dict(zip(inputs, tables))
        for net in order:
            if net not in values:
                cell, pairs = inner[net]
                values[net] = eval(self.design.functions[cell], {}, {"v": {pin: values[source] for pin, source in pairs}}) & mask
        return values, mask

    @staticmethod
    def order(inner, root):
        order, state, stack = [], set(), [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
            elif net in inner and net not in state:
                state.add(net)
                stack.append((net, True))
                stack.extend((source, False) for _, source in inner[net][1] if source in inner and source not in state)
        return order

    def levels(self, inner, root):
        level, queue = {root: 0}, [root]
        for net in queue:
            if net in inner:
                cell, pairs = inner[net]
                depth = level[net] + (0 if cell in self.design.repeaters else 1)
                for _, source in pairs:
                    if source not in level or level[source] > depth:
                        level[source] = depth
                        queue.append(source)
        return level

    def root(self, net):
        design, inverted = self.design, 0
        while True:
            source = design.driver.get(net)
            if not source:
                return net, inverted
            cell, pins = design.instances[source[0]]
            if source[1] == "Q_N" and pins.get("Q"):
                net, inverted = pins["Q"][0], inverted ^ 1
            elif cell in design.repeaters:
                net, inverted = pins["A"][0], inverted ^ design.repeaters[cell]
            else:
                return net, inverted

    def select(self, flop):
        pins = self.design.instances[flop][1]
        data = pins.get("D", [None])[0]
        own = pins.get("Q", [None])[0]
        if data is None or own is None:
            return None, None
        inner, inputs = self.cone(data)
        if own not in inputs:
            return None, None
        order = self.order(inner, data)
        skip = {own, data, pins.get("Q_N", [None])[0]}
        whole = self.evaluate(inner, order, inputs)
        found = []
        for net in inputs + list(inner):
            if net in skip:
                continue
            values, mask = whole if net not in inner else self.evaluate(inner, order, inputs + [net])
            difference = values[data] ^ values[own]
            for polarity in (0, 1):
                held = values[net] if polarity else ~values[net] & mask
                if difference & held == 0 and difference & ~held & mask:
                    found.append((net, polarity))
        if not found:
            return (), None
        level = self.levels(inner, data)
        nearest = min(level[net] for net, _ in found)
        key = []
        for net, polarity in found:
            if level[net] == nearest:
                source, inverted = self.root(net)
                key.append((source, polarity ^ inverted))
        return tuple(sorted(set(key))), self.feedback(inner, data, own)

    def miss(self, flop):
        pins = self.design.instances[flop][1]
        data, own = pins.get("D", [None])[0], pins.get("Q", [None])[0]
        inner, inputs = self.cone(data) if data else ({}, [])
        if own not in inputs:
            return "own Q beyond the cone"
        values, mask = self.evaluate(inner, self.order(inner, data), inputs)
        difference = values[data] ^ values[own]
        others = [net for net in inputs if net != own]
        for first, second in itertools.combinations(others, 2):
            for polarity in itertools.product((0, 1), repeat=2):
                held = (values[first] if polarity[0] else ~values[first] & mask) \
                    & (values[second] if polarity[1] else ~values[second] & mask)
                if held and difference & held == 0:
                    return "held only by two cone inputs together"
        return "held only by three or more conditions, or beyond the cone"

    def feedback(self, inner, data, own):
        # cells of the cone on a path from Q to D, which the hold multiplexer consists of
        reaches = {}

        def reach(net):
            if net == own:
                return True
            if net not in reaches:
                reaches[net] = False
                reaches[net] = net in inner and any(reach(source) for _, source in inner[net][1])
            return reaches[net]

        return [self.design.driver[net][0] for net in inner if inner[net][0] != "~Q" and reach(net)]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:,.3f}"


def span(low, high):
    low, high = sorted((low, high))
    return mw(low) if mw(low) == mw(high) else f"{mw(low)} to {mw(high)}"


def bin_name(low, high):
    return str(low) if high == low else (f"{low} and up" if high is None else f"{low}-{high}")


def bin_index(width):
    return next(index for index, (low, high) in enumerate(BINS) if width >= low and (high is None or width <= high))


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit, clock network and enable register banks")
    parser.add_argument("run", help="sign-off run folder (report.json, power/, layout/, activity/)")
    parser.add_argument("--banks", help="write the enable register banks by unit to this TSV file")
    args = parser.parse_args()

    paths = {name: os.path.join(args.run, name) for name in
             ["report.json", "power/power.tcl", "power/instances.tsv", "power/clocks.log",
              "layout/final.v", "activity/activity.tcl"]}
    for name, path in paths.items():
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    figures = json.load(open(paths["report.json"]))["figures"]
    cells = {}
    for path in library_paths(paths["power/power.tcl"]):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        read_liberty(path, cells)
    ports, instances = read_netlist(paths["layout/final.v"])
    design = Design(cells, ports, instances)
    power = read_power(paths["power/instances.tsv"])
    activity = read_activity(paths["activity/activity.tcl"])

    # inputs agree
    total = sum(row[4] for row in power.values())
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"instances sum to {total * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
    physical = [name for name, row in power.items() if name not in instances]
    if any(power[name][4] for name in physical):
        fail("cells outside the netlist draw power")

    # clock network
    members, sinks, strays = clock_network(design, [port for port in ("clk", "pclk") if port in ports])
    if strays:
        fail(f"{len(strays)} loads of clock nets are neither clock cells nor clock pins, such as {strays[0][1]}/{strays[0][2]}")
    group = {line.split()[2] for line in open(paths["power/clocks.log"]) if line.startswith("GROUP clock ")}
    if not group:
        fail(f"no clock group in {paths['power/clocks.log']}")
    domain = {name: root for root, pins in sinks.items() for name, _ in pins}
    clock_label = clock_labels(design, members)
    logic_label, ways = logic_labels(design, members)

    # power by unit
    columns = ["flops", "combinational", "clock buffers", "clock gates", "clock nets"]
    rows = collections.defaultdict(lambda: [0.0] * 5)
    counts = collections.Counter()
    macros = []
    for name, (cell, internal, switching, leakage, whole) in power.items():
        if name not in instances:
            continue
        kind = design.kind(name)
        if name in members:
            label = clock_label[name]
            rows[label][3 if kind == "clock gate" else 2] += internal + leakage
            rows[label][4] += switching
        elif kind == "flop":
            label = label_of(name)
            rows[label][0] += whole
        elif kind == "macro":
            macros.append((name, cell, whole))
            continue
        else:
            label = logic_label.get(name, label_of(name))
            rows[label][1] += whole
        counts[label] += 1
    order = [label for label in LABELS + [SHARED_LABEL] if label in rows]
    unit_rows = [[label, f"{counts[label]:,}"] + [mw(value) for value in rows[label]] + [mw(sum(rows[label]))]
                 for label in order]
    macro_total = sum(whole for _, _, whole in macros)
    unit_rows.append(["SRAM macros", f"{len(macros):,}", "", "", "", "", "", mw(macro_total)])
    sums = [sum(rows[label][index] for label in order) for index in range(5)]
    unit_rows.append(["total", f"{sum(counts.values()) + len(macros):,}"] + [mw(value) for value in sums]
                     + [mw(sum(sums) + macro_total)])

    group_rows = []
    for label, key in [("clock network", "clock_power_mw"), ("sequential (registers)", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
                       ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                       ("leakage", "leakage_power_mw")]:
        if key not in figures:
            fail(f"no {key} in report.json")
        group_rows.append([label, f"{figures[key]:,.3f}", f"{100 * figures[key] / figures['power_mw']:.1f}%"])

    # clock network by level
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    leaf_share, leaf_count = {}, {}
    for name, root in members.items():
        cell, internal, switching, leakage, _ = power[name]
        loads = [(load, pin) for net in design.output_nets(name) for load, pin in design.loads.get(net, [])]
        registers = [load for load, pin in loads if design.kind(load) == "flop" and design.is_clock_pin(load, pin)]
        if design.kind(name) == "clock gate" and registers and len(registers) == len(loads) <= 8:
            level = "register-bank gates (drive register clock pins)"
        elif design.kind(name) == "clock gate":
            level = "unit clock gates"
        elif registers:
            level = "leaf buffers (drive register clock pins)"
            leaf_count[name] = len(registers)
            for register in registers:
                leaf_share[register] = ((internal + leakage) / len(registers), switching / len(registers))
        elif any(load in members for load, _ in loads):
            level = "trunk and branch buffers"
        else:
            level = "macro clock buffers"
        entry = levels[(root, level)]
        entry[0] += 1
        entry[1] += internal + leakage
        entry[2] += switching
        entry[3] += len(registers)
    clock_rows = []
    for (root, level), (count, internal, switching, registers) in sorted(levels.items()):
        clock_rows.append([root, level, f"{count:,}", f"{registers:,}" if registers else "", mw(internal), mw(switching),
                           mw(internal + switching)])
    clock_rows.append(["both", "total", f"{len(members):,}", f"{sum(v[3] for v in levels.values()):,}",
                       mw(sum(v[1] for v in levels.values())), mw(sum(v[2] for v in levels.values())),
                       mw(sum(v[1] + v[2] for v in levels.values()))])
    sink_count = {root: collections.Counter("macro" if not design.kind(name) == "flop" else "flop" for name, _ in pins)
                  for root, pins in sinks.items()}
    check_rows = [
        ["clock cells found from the clk and pclk ports", f"{len(members):,}"],
        ["of them in the sign-off's clock group (power/clocks.log)", f"{len(group & set(members)):,}"],
        ["sign-off clock group cells not found", f"{len(group - set(members)):,}"],
        ["register clock pins reached (clk, pclk)",
         f"{sink_count.get('clk', {}).get('flop', 0):,}, {sink_count.get('pclk', {}).get('flop', 0):,}"],
        ["macro clock pins reached", f"{sum(c.get('macro', 0) for c in sink_count.values()):,}"],
        ["most register clock pins on one leaf net", f"{max(leaf_count.values(), default=0):,}"],
    ]
    check_rows += [[f"combinational cells assigned {way}", f"{count:,}"] for way, count in ways.items()]
    if group != set(members):
        fail(f"the clock network differs from the sign-off's clock group by {len(group ^ set(members))} cells")

    # enable registers
    finder = HoldFinder(design)
    selects, feedback, looped = {}, {}, set()
    for flop in design.flops():
        key, path = finder.select(flop)
        if key is not None:
            looped.add(flop)
        if key:
            selects[flop] = key
            feedback[flop] = path
    named = {flop for flop in design.flops() if "$_DFFE_" in flop}

    def row_of(flop):
        label = label_of(flop)
        if label not in NOT_GATED and domain.get(flop) != "clk":
            return "other pclk registers"
        return label

    banks = collections.defaultdict(list)
    for flop, key in selects.items():
        banks[(row_of(flop), key)].append(flop)
    eligible_rows = [label for label in LABELS if label not in NOT_GATED]
    excluded_rows = NOT_GATED + ["other pclk registers"]
    histogram = {label: [[0, 0] for _ in BINS] for label in eligible_rows + excluded_rows}
    for (label, key), flops in banks.items():
        histogram[label][bin_index(len(flops))][0] += 1
        histogram[label][bin_index(len(flops))][1] += len(flops)
    shared_keys = collections.Counter(key for label, key in banks)
    registers_in = collections.Counter(row_of(flop) for flop in design.flops())

    def histogram_row(label, mark=""):
        entries = histogram[label]
        return ([label + mark, f"{registers_in[label]:,}"] + [f"{b} ({r})" if b else "" for b, r in entries]
                + [f"{sum(b for b, _ in entries):,}", f"{sum(r for _, r in entries):,}"])

    histogram_rows = [histogram_row(label) for label in eligible_rows]
    eligible_total = [[sum(histogram[label][index][part] for label in eligible_rows) for part in (0, 1)]
                      for index in range(len(BINS))]
    histogram_rows.append(["gated units", f"{sum(registers_in[label] for label in eligible_rows):,}"]
                          + [f"{b} ({r})" if b else "" for b, r in eligible_total]
                          + [f"{sum(b for b, _ in eligible_total):,}", f"{sum(r for _, r in eligible_total):,}"])
    histogram_rows += [histogram_row(label, " (left out)") for label in excluded_rows if registers_in[label]]

    def at_least(label, width):
        chosen = [flops for (row, key), flops in banks.items() if row == label and len(flops) >= width]
        return sum(len(flops) for flops in chosen), sum(math.ceil(len(flops) / GATE_FLOPS) for flops in chosen)

    cumulative_rows = []
    for label in eligible_rows:
        cumulative_rows.append([label] + [f"{at_least(label, width)[0]:,}" for width in MIN_WIDTHS])
    cumulative_rows.append(["gated units"] + [f"{sum(at_least(label, width)[0] for label in eligible_rows):,}"
                                              for width in MIN_WIDTHS])
    cumulative_rows.append([f"gates of up to {GATE_FLOPS} registers"]
                           + [f"{sum(at_least(label, width)[1] for label in eligible_rows):,}" for width in MIN_WIDTHS])

    recognised = set(selects)
    rule_rows = [
        ["registers (flops) in the netlist", f"{len(design.flops()):,}"],
        ["enable registers found by the rule", f"{len(recognised):,}"],
        ["of them held by any of several selects at the nearest level", f"{sum(1 for k in selects.values() if len(k) > 1):,}"],
        ["of them in gated units, clk domain", f"{sum(1 for f in recognised if row_of(f) in eligible_rows):,}"],
        ["banks (select and polarity, by unit)", f"{len(banks):,}"],
        ["selects whose bank spans two units", f"{sum(1 for count in shared_keys.values() if count > 1):,}"],
        ["registers that synthesis named as enable flops ($_DFFE_)", f"{len(named):,}"],
        ["of them found by the rule", f"{len(named & recognised):,}"],
        ["found by the rule and not so named", f"{len(recognised - named):,}"],
        ["so named, not found and in gated units", f"{sum(1 for f in named - recognised if row_of(f) in eligible_rows):,}"],
        ["not found but reading their own Q within the cone", f"{len(looped - recognised):,}"],
    ]

    # clock-only energy, from flops that toggle nothing but their clock
    def density(instance, pin):
        value = activity.get(f"{instance}.{pin}")
        return None if value is None else value[0]

    still = collections.defaultdict(list)
    for flop in design.flops():
        clock = density(flop, "CLK")
        if clock and all(density(flop, pin) in (0.0, None) for pin in ("Q", "Q_N", "D", "SCD")) \
                and density(flop, "Q") is not None:
            still[design.instances[flop][0]].append(power[flop][1] / clock)
    if not still:
        fail("no flop holds still through the workload, so the clock-only energy is unknown")
    pooled = [energy for energies in still.values() for energy in energies]
    energy_rows = []
    port_density = activity.get("clk", (0.0,))[0]
    if not port_density:
        fail("no activity for the clk port")
    clock_energy = {cell: sum(v) / len(v) for cell, v in still.items()}
    pooled_energy = sum(pooled) / len(pooled)
    for cell in sorted({design.instances[flop][0] for flop in design.flops()}):
        of_cell = [flop for flop in design.flops() if design.instances[flop][0] == cell]
        energy = clock_energy.get(cell, pooled_energy)
        pins = sum(energy * (density(flop, "CLK") or 0.0) for flop in of_cell)
        energy_rows.append([cell, f"{len(still.get(cell, [])):,}",
                            f"{energy * 1e15:.2f}" + ("" if cell in clock_energy else " (all cells)"),
                            f"{energy * port_density * 1e6:.3f}", f"{len(of_cell):,}", mw(pins),
                            mw(sum(power[flop][4] for flop in of_cell))])

    # gate power against open fraction
    gates = [name for name in members if design.kind(name) == "clock gate"]
    points = []
    for name in gates:
        cell, pins = design.instances[name]
        output = [pin for pin, data in cells[cell]["pins"].items() if data.get("direction") == "output"][0]
        clock_in = density(name, [pin for pin in pins if design.is_clock_pin(name, pin)][0])
        points.append((density(name, output) / clock_in, power[name][1] + power[name][3], power[name][2]))
    if len({round(point[0], 3) for point in points}) < 2:
        fail("the unit clock gates do not give two open fractions to scale a gate's power")

    def fit(index):
        mean_x = sum(point[0] for point in points) / len(points)
        mean_y = sum(point[index] for point in points) / len(points)
        slope = sum((point[0] - mean_x) * (point[index] - mean_y) for point in points) \
            / sum((point[0] - mean_x) ** 2 for point in points)
        return mean_y - slope * mean_x, slope

    gate_cell, gate_net = fit(1), fit(2)

    def duty(net):
        source = design.driver.get(net)
        value = activity.get(f"{source[0]}.{source[1]}") if source else activity.get(net)
        if value is None:
            fail(f"no activity for the select net {net}")
        return value[1]

    sharing = collections.Counter(cell for path in feedback.values() for cell in set(path))
    feedback_power = {flop: sum(power[cell][4] / sharing[cell] for cell in set(path)) for flop, path in feedback.items()}

    estimates = {}
    beyond = {"low": 0, "high": 0}
    for (label, key), flops in banks.items():
        if label not in eligible_rows:
            continue
        held = [duty(net) if polarity else 1 - duty(net) for net, polarity in key]
        hold_low, hold_high = max(held), min(1.0, sum(held))
        parts = {"low": [0.0] * 4, "high": [0.0] * 4}
        opens = []
        for flop in flops:
            cell = design.instances[flop][0]
            rate = density(flop, "CLK") or 0.0
            opened = rate / port_density
            opens.append(opened)
            energy = clock_energy.get(cell, pooled_energy)
            buffer_share, net_share = leaf_share.get(flop, (0.0, 0.0))
            # hold cycles that the unit gate already stops count in the low case
            low = max(0.0, (hold_low - (1 - opened)) / opened) if opened else 0.0
            high = min(1.0, hold_high) if opened else 0.0
            parts["low"][0] += energy * rate * low
            parts["high"][0] += energy * rate * high
            parts["low"][1] += (buffer_share + net_share) * low
            parts["high"][1] += buffer_share + net_share * high
            parts["high"][2] += feedback_power[flop]
            toggles = density(flop, "Q") or 0.0
            for case, fraction in (("low", low), ("high", high)):
                loads = (1 - fraction) * rate / 2
                if toggles > 1.01 * loads + 1.0:
                    beyond[case] += 1
        opened = sum(opens) / len(opens)
        count = math.ceil(len(flops) / GATE_FLOPS)
        for case, fraction in (("low", max(0.0, (hold_low - (1 - opened)) / opened) if opened else 0.0),
                               ("high", min(1.0, hold_high))):
            parts[case][3] = count * opened * (gate_cell[0] + gate_cell[1] * (1 - fraction))
            if case == "low":
                # the gate drives the kept leaf buffer, so its own output net is added
                parts[case][3] += count * opened * (gate_net[0] + gate_net[1] * (1 - fraction))
        estimates[(label, key)] = (len(flops), count, parts, len(flops) * hold_low, len(flops) * min(1.0, hold_high))

    reach_rows = []
    for width in [1] + MIN_WIDTHS:
        chosen = [value for value in estimates.values() if value[0] >= width]
        low = [sum(value[2]["low"][index] for value in chosen) for index in range(4)]
        high = [sum(value[2]["high"][index] for value in chosen) for index in range(4)]
        saving_low = low[0] + low[1] + low[2] - low[3]
        saving_high = high[0] + high[1] + high[2] - high[3]
        registers = sum(v[0] for v in chosen)
        # a layout with its banks gated already has no plain enable bank left to estimate
        if not registers:
            reach_rows.append([str(width), "0", "0", "-", "0", "-", "-", "-", "-", "-"])
            continue
        held = [sum(v[3] for v in chosen) / registers, sum(v[4] for v in chosen) / registers]
        held = f"{held[0]:.3f}" if f"{held[0]:.3f}" == f"{held[1]:.3f}" else f"{held[0]:.3f} to {held[1]:.3f}"
        reach_rows.append([str(width), f"{len(chosen):,}", f"{registers:,}", held,
                           f"{sum(v[1] for v in chosen):,}", span(low[0], high[0]), span(low[1], high[1]),
                           span(low[2], high[2]), span(low[3], high[3]), span(saving_low, saving_high)])
    needed = figures["power_mw"] - TARGET_MW

    print(table("Sign-off power groups at the typical corner (mW)", ["group", "power", "share"], group_rows))
    print(table("Power by unit (mW)", ["unit", "cells", *columns, "total"], unit_rows))
    print(table("SRAM macros (mW)", ["instance", "cell", "power"],
                [[name, cell, mw(whole)] for name, cell, whole in sorted(macros)]))
    print(table("Clock network by level (mW)",
                ["clock", "level", "cells", "register clock pins", "internal and leakage", "switching", "total"],
                clock_rows))
    print(table("Clock network and unit assignment checks", ["check", "count"], check_rows))
    print(table("Enable register banks by width: banks (registers)",
                ["unit", "registers", *[bin_name(low, high) for low, high in BINS], "banks", "in banks"],
                histogram_rows))
    print(table("Enable registers in banks of at least a given width",
                ["unit", *[f"{width} and up" for width in MIN_WIDTHS]], cumulative_rows))
    missed = sorted(named - recognised)
    miss_kinds = collections.Counter(finder.miss(flop) for flop in missed)
    miss_registers = collections.Counter(re.sub(r"\[\d+\]", "", flop.split("$")[0]) for flop in missed)
    miss_rows = [[kind, f"{count:,}"] for kind, count in miss_kinds.most_common()]
    miss_rows += [[f"``{name}``", f"{count:,}"] for name, count in miss_registers.most_common() if count >= 10]
    rule_rows += [[f"registers in gated units that toggle more often than the {case} hold fraction lets them load",
                   f"{beyond[case]:,}"] for case in ("low", "high")]
    print(table("Enable register rule", ["item", "count"], rule_rows))
    print(table("Enable flops named by synthesis that the rule misses, by kind and by register (10 bits or more)",
                ["kind or register", "count"], miss_rows))
    print(table("Clock-only internal energy of a flop, from flops that hold still through the workload",
                ["cell", "still flops", "energy per clock transition (fJ)", "clock-only power at 120 MHz (uW)",
                 "flops", "clock-only power of all (mW)", "power of all (mW)"], energy_rows))
    print(table(f"Reach of register-bank gating in the gated units (mW, against {needed:.2f} mW to save)",
                ["least bank width", "banks", "registers", "hold fraction", "gates", "clock pins while held", "leaf clock level",
                 "hold multiplexers", "gates' own power", "net saving"], reach_rows))
    print(textwrap.fill(f"A gate draws {gate_cell[0] * 1e6:.3f} uW plus {gate_cell[1] * 1e6:.3f} uW times its open "
                        f"fraction (internal and leakage), and its output net {gate_net[0] * 1e6:.3f} uW plus "
                        f"{gate_net[1] * 1e6:.3f} uW times it, at a full clock, fitted to the {len(points)} unit "
                        f"clock gates.", 72))

    if args.banks:
        with open(args.banks, "w") as out:
            out.write(f"# written by scripts/power_breakdown.py --banks from {os.path.normpath(args.run)}\n")
            out.write("\t".join(["unit", "gated", "registers"]
                                + [f"banks_{bin_name(l, h).replace(' and up', '_up')}" for l, h in BINS]
                                + [f"registers_{bin_name(l, h).replace(' and up', '_up')}" for l, h in BINS]
                                + [f"registers_{w}_up" for w in MIN_WIDTHS]) + "\n")
            for label in eligible_rows + [label for label in excluded_rows if registers_in[label]]:
                entries = histogram[label]
                flops_in = [flops for (row, key), flops in banks.items() if row == label]
                out.write("\t".join([label.replace(" ", "_"), "yes" if label in eligible_rows else "no",
                                     str(registers_in[label])]
                                    + [str(b) for b, _ in entries] + [str(r) for _, r in entries]
                                    + [str(sum(len(f) for f in flops_in if len(f) >= w)) for w in MIN_WIDTHS]) + "\n")


if __name__ == "__main__":
    main()
