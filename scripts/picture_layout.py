#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
LEGEND_WIDTH = 0.32
TEXT_HEIGHT = 0.022

UNITS = [
    ("u_window", 0x1f77b4),
    ("u_covariance", 0xff7f0e),
    ("u_solve", 0x2ca02c),
    ("u_root", 0xd62728),
    ("u_angle", 0x9467bd),
    ("u_track", 0x8c564b),
    ("u_result", 0xe377c2),
    ("u_apb", 0xbcbd22),
    ("u_regs", 0x17becf),
    ("memory wrappers", 0xffd92f),
    ("top level", 0x000000),
]
GREYS = [
    ("clock tree", 0x505050),
    ("bank gates", 0x00c000),
    ("repair", 0x9a9a9a),
    ("port buffers", 0xcccccc),
]

MEMORY_WRAPPERS = re.compile(r"^u_window\.u_snap\d|^u_covariance\.u_sum\d|^u_track\.u_track|^u_angle\.u_table")
CLOCK_CELLS = re.compile(r"^(clkbuf_|clk_\w+_buffer|sram_clock|eco_sram_clock)")
REPAIR_CELLS = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_cap|split|wire)\d")
# logic that timing repair wrote anew belongs to the unit it serves, as synthesis's unnamed logic does
REMAPPED_CELLS = re.compile(r"^remap\d")
PORT_CELLS = re.compile(r"^(input|output)(\d|_)")
PHYSICAL = re.compile(r"fill|decap|tap|antenna", re.IGNORECASE)
CLOCK_GATES = re.compile(r"lgcp")

# with --engines the two engines of the solve and root units take colours of their own
ENGINE_UNITS = [
    ("u_solve engine 0", 0x2ca02c),
    ("u_solve engine 1", 0x98df8a),
    ("u_root engine 0", 0xd62728),
    ("u_root engine 1", 0xff9896),
]
ENGINE = re.compile(r"^(u_solve|u_root)\.g_engine\[(\d+)\]")

# pins that carry clock, reset and scan, which say nothing of the logic a cell belongs to
SIDE_PINS = {"CLK", "GATE", "RESET_B", "SET_B", "SCD", "SCE"}

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def read_lef(paths):
    sizes, outputs, classes = {}, collections.defaultdict(set), {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, outputs, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, wires_of=None):
    """Routed wires are kept only for the nets that wires_of accepts."""
    units, die = 1000, None
    components, nets = {}, []
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head == "DIEAREA":
                    die = [int(words[2]) / units, int(words[3]) / units, int(words[6]) / units, int(words[7]) / units]
                elif head in ("COMPONENTS", "NETS"):
                    section = head
                continue
            if head == "END" and words[1] == section:
                section = None
                net = None
                continue
            if section == "COMPONENTS" and head == "-":
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    components[unescape(words[1])] = (words[2], int(words[at + 1]) / units, int(words[at + 2]) / units, words[at + 4])
            elif section == "NETS":
                if head == "-":
                    net = {"name": unescape(words[1]), "use": "SIGNAL", "pins": [], "wires": [], "open": True}
                    nets.append(net)
                    words = words[2:]
                if net is None:
                    continue
                if net["open"]:
                    index = 0
                    while index < len(words) and words[index] == "(":
                        net["pins"].append((unescape(words[index + 1]), words[index + 2]))
                        index += 4
                    if index < len(words):
                        net["open"] = False
                    words = words[index:]
                if "USE" in words:
                    net["use"] = words[words.index("USE") + 1]
                if wires_of and wires_of(net) and ("ROUTED" in words or "NEW" in words):
                    net["wires"].append(wire_points(words, units))
    return die, components, nets


def wire_points(words, units):
    if "RECT" in words:
        words = words[:words.index("RECT")]
    points, last = [], [0, 0]
    index = 0
    while index < len(words):
        if words[index] == "(":
            point = []
            for axis in range(2):
                value = words[index + 1 + axis]
                point.append(last[axis] if value == "*" else int(value) / units)
            last = point
            points.append(tuple(point))
            index += 4 if words[index + 3] == ")" else 5
        else:
            index += 1
    return points


def cell_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ORIENT_SWAPS:
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def clock_drivers(components, nets, outputs):
    drivers = set()
    for net in nets:
        if net["use"] == "CLOCK":
            drivers.update(comp for comp, pin in net["pins"] if comp in components and pin in outputs[components[comp][0]])
    return drivers


def bank_gates(components, nets, outputs):
    """Clock gates whose output clocks flops alone, at most a leaf of eight."""
    gates = set()
    for net in nets:
        driver = [comp for comp, pin in net["pins"] if comp in components and pin in outputs[components[comp][0]]]
        if len(driver) != 1 or not CLOCK_GATES.search(components[driver[0]][0]):
            continue
        loads = [comp for comp, pin in net["pins"] if comp in components and comp != driver[0]]
        if 0 < len(loads) <= 8 and all(components[load][0].startswith("sg13g2_sdf") for load in loads):
            gates.add(driver[0])
    return gates


def cell_class(name, master, clock_cells, banks=frozenset()):
    """The unit or grey class of an instance by its name, or None for logic that synthesis left unnamed."""
    if name in banks:
        return "bank gates"
    if REMAPPED_CELLS.match(name):
        return None
    if CLOCK_GATES.search(master) or CLOCK_CELLS.match(name) or name in clock_cells:
        return "clock tree"
    if REPAIR_CELLS.match(name):
        return "repair"
    if PORT_CELLS.match(name):
        return "port buffers"
    if MEMORY_WRAPPERS.match(name):
        return "memory wrappers"
    engine = ENGINE.match(name)
    if engine and f"{engine[1]} engine {engine[2]}" in dict(UNITS):
        return f"{engine[1]} engine {engine[2]}"
    first = re.split(r"[./]", name)[0]
    if first in dict(UNITS):
        return first
    if name.startswith("_"):
        return None
    return "top level"


class Picture:
    def __init__(self, die):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.die = die
        width = die[2] - die[0]
        height = die[3] - die[1]
        self.text = TEXT_HEIGHT * height
        self.legend_x = die[2] + 0.04 * width
        self.legend_y = die[3] - 3.2 * self.text
        caption_rows = 3
        self.frame = db.DBox(die[0] - 0.02 * width, die[1] - 0.03 * height - caption_rows * 1.6 * self.text,
                             die[2] + LEGEND_WIDTH * width, die[3] + 0.03 * height)
        self.caption_y = die[1] - 0.03 * height - 1.6 * self.text

    def layer(self, colour, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def outline(self, layer, box, line=1.0):
        line *= 0.0015 * (self.die[3] - self.die[1])
        outer = db.Region(box.enlarged(line / 2, line / 2).to_itype(self.layout.dbu))
        inner = db.Region(box.enlarged(-line / 2, -line / 2).to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(outer - inner)

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(*point) for point in points], width))

    def write(self, layer, text, x, y, scale=1.0):
        generator = db.TextGenerator.default_generator()
        region = generator.text(text, self.layout.dbu, self.text * scale / (generator.height() * generator.dbu()))
        self.top.shapes(layer).insert(region.moved(db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))))

    def legend(self, layer, colour_layer, text, marker="box"):
        x, y = self.legend_x, self.legend_y
        key = db.DBox(x, y - 0.1 * self.text, x + 1.6 * self.text, y + 0.9 * self.text)
        if marker == "line":
            self.box(colour_layer, db.DBox(x, y + 0.3 * self.text, x + 1.6 * self.text, y + 0.5 * self.text))
        elif marker == "outline":
            self.outline(colour_layer, key)
        else:
            self.box(colour_layer, key)
        lines = text.split("\n")
        for row, line in enumerate(lines):
            self.write(layer, line, x + 2.4 * self.text, y - 1.2 * row * self.text)
        self.legend_y -= (1.7 + 1.2 * (len(lines) - 1)) * self.text

    def caption(self, layer, text):
        self.write(layer, text, self.die[0], self.caption_y, 0.9)
        self.caption_y -= 1.5 * self.text

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, colour, width in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.frame_color = colour
            node.fill_color = colour
            node.dither_pattern = 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        frame = self.frame
        height = round(WIDTH * frame.height() / frame.width())
        view.save_image_with_options(path, WIDTH, height, 0, 1, 0, frame, False)


def macro_outlines(picture, components, sizes, classes, colour=0x000000):
    layer = picture.layer(colour)
    count = 0
    for name, component in sorted(components.items()):
        if classes.get(component[0]) == "BLOCK":
            picture.outline(layer, cell_box(component, sizes), 1.5)
            count += 1
    return layer, count


def die_outline(picture, colour=0x000000):
    picture.outline(picture.layer(colour), db.DBox(*picture.die), 0.7)


def owners_by_connection(components, nets, outputs, classes, named):
    """Hand each unnamed cell the unit of the nearest named cell that it drives, else of the nearest that drives it."""
    drivers_of = collections.defaultdict(list)
    loads_of = collections.defaultdict(list)
    for net in nets:
        if net["use"] != "SIGNAL":
            continue
        drivers = [comp for comp, pin in net["pins"] if comp in components and pin in outputs[components[comp][0]]]
        loads = [comp for comp, pin in net["pins"]
                 if comp in components and pin not in outputs[components[comp][0]] and pin not in SIDE_PINS]
        for load in loads:
            drivers_of[load].extend(drivers)
        for driver in drivers:
            loads_of[driver].extend(loads)
    owner = dict(named)
    for neighbours in (drivers_of, loads_of):
        queue = collections.deque(sorted(owner))
        while queue:
            cell = queue.popleft()
            for other in neighbours[cell]:
                if other not in owner and classes.get(components[other][0]) != "BLOCK":
                    owner[other] = owner[cell]
                    queue.append(other)
    return owner


def draw_units(args):
    sizes, outputs, classes = read_lef(args.lef)
    die, components, nets = read_def(args.def_file)
    picture = Picture(die)
    colours = dict(UNITS + GREYS)

    logic = {name: component for name, component in components.items()
             if classes.get(component[0]) != "BLOCK" and not PHYSICAL.search(component[0])}
    clock_cells = clock_drivers(components, nets, outputs)
    banks = bank_gates(components, nets, outputs)
    named = {}
    kinds = {}
    for name, (master, *_) in logic.items():
        kind = cell_class(name, master, clock_cells, banks)
        kinds[name] = kind
        if kind is not None:
            named[name] = kind if kind in dict(UNITS) else None
    seeds = {name: kind for name, kind in named.items() if kind is not None}
    owner = owners_by_connection(logic, nets, outputs, classes, seeds)

    layers = {name: picture.layer(colour) for name, colour in UNITS + GREYS}
    counts = collections.Counter()
    unowned = 0
    for name, component in sorted(logic.items()):
        kind = kinds[name]
        if kind is None:
            kind = owner.get(name)
            if kind is None:
                kind = "top level"
                unowned += 1
        counts[kind] += 1
        picture.box(layers[kind], cell_box(component, sizes))
    die_outline(picture)
    macro_layer, macros = macro_outlines(picture, components, sizes, classes)

    text = picture.layer(0x000000)
    picture.write(text, "cells by unit", picture.legend_x, die[3] - 1.2 * picture.text, 1.2)
    for name, colour in UNITS + GREYS:
        picture.legend(text, layers[name], f"{name} {counts[name]}")
    picture.legend(text, macro_layer, f"macros {macros}", "outline")
    named_count = len(seeds)
    unnamed = sum(1 for kind in kinds.values() if kind is None)
    picture.caption(text, f"layout {args.run}, {os.path.relpath(args.def_file, args.run)}: {len(logic)} cells, {named_count} named in a unit, "
                    f"{unnamed} unnamed")
    picture.caption(text, "unnamed logic takes the unit of the nearest named cell it drives, else of one driving it"
                    + (f", {unowned} none" if unowned else ""))
    picture.save(args.output)
    print(f"units: {len(logic)} cells, {named_count} in a unit by name, {unnamed - unowned} by connection, "
          f"{unowned} unowned, {macros} macros -> {args.output}")
    for name, _ in UNITS + GREYS:
        print(f"units: {name} {counts[name]}")


def draw_clock(args):
    sizes, outputs, classes = read_lef(args.lef)
    die, components, nets = read_def(args.def_file, wires_of=lambda net: net["use"] == "CLOCK")
    picture = Picture(die)

    gates = {name for name, component in components.items() if CLOCK_GATES.search(component[0])}
    banks = bank_gates(components, nets, outputs)
    buffers = {name for name in clock_drivers(components, nets, outputs) | {name for name in components if CLOCK_CELLS.match(name)}
               if name not in gates}
    drivers = buffers | gates

    trunk = picture.layer(0xb0b0b0)
    leaf_layers = {"clk": picture.layer(0x1f77b4, width=2), "pclk": picture.layer(0xff7f0e, width=2)}
    buffer_layer = picture.layer(0x000000)
    gate_layer = picture.layer(0xd62728)
    bank_layer = picture.layer(0x00c000)
    die_outline(picture)
    macro_layer, macros = macro_outlines(picture, components, sizes, classes, colour=0x2ca02c)

    # clock of each net, from the port through buffers and gates
    net_of_driver = {}
    for net in nets:
        for comp, pin in net["pins"]:
            if comp in components and pin in outputs[components[comp][0]]:
                net_of_driver[comp] = net
    domain = {}
    for net in nets:
        for comp, pin in net["pins"]:
            if comp == "PIN" and pin in ("clk", "pclk"):
                stack = [(net, pin)]
                while stack:
                    current, clock = stack.pop()
                    if id(current) in domain:
                        continue
                    domain[id(current)] = clock
                    for load, load_pin in current["pins"]:
                        if load in drivers and load in net_of_driver and load_pin not in outputs[components[load][0]]:
                            stack.append((net_of_driver[load], clock))

    leaves = sinks = 0
    for net in nets:
        driver = next((comp for comp, pin in net["pins"] if comp in drivers and pin in outputs[components[comp][0]]), None)
        if driver is None:
            continue
        loads = [comp for comp, pin in net["pins"] if comp != driver]
        to_buffers = all(load in drivers for load in loads)
        layer = trunk if to_buffers else leaf_layers.get(domain.get(id(net)), trunk)
        if not to_buffers:
            leaves += 1
            sinks += sum(1 for load in loads if load not in drivers)
        width = 1.5 if to_buffers else 0.8
        if net["wires"]:
            for points in net["wires"]:
                if len(points) > 1:
                    picture.path(layer, points, width)
        else:
            start = cell_box(components[driver], sizes).center()
            for load in loads:
                if load in components:
                    end = cell_box(components[load], sizes).center()
                    picture.path(layer, [(start.x, start.y), (end.x, end.y)], width)

    mark = 0.0022 * (die[3] - die[1])
    for name in sorted(drivers):
        centre = cell_box(components[name], sizes).center()
        size = 3 * mark if name in gates - banks else mark
        layer = bank_layer if name in banks else gate_layer if name in gates else buffer_layer
        picture.box(layer, db.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size))

    text = picture.layer(0x000000)
    picture.write(text, "clock tree", picture.legend_x, die[3] - 1.2 * picture.text, 1.2)
    picture.legend(text, leaf_layers["clk"], "clk leaf nets", "line")
    picture.legend(text, leaf_layers["pclk"], "pclk leaf nets", "line")
    picture.legend(text, trunk, "nets between buffers", "line")
    picture.legend(text, buffer_layer, f"clock buffers {len(buffers)}")
    picture.legend(text, gate_layer, f"unit clock gates {len(gates - banks)}")
    if banks:
        picture.legend(text, bank_layer, f"bank gates {len(banks)}")
    picture.legend(text, macro_layer, f"macros {macros}", "outline")
    drawn = "routed wires" if any(net["wires"] for net in nets) else "driver to sink lines"
    picture.caption(text, f"layout {args.run}, {os.path.relpath(args.def_file, args.run)}: {leaves} leaf nets to {sinks} sinks, as {drawn}")
    picture.save(args.output)
    print(f"clock: {len(buffers)} buffers, {len(gates - banks)} unit gates, {len(banks)} register-bank gates, {leaves} leaf nets, {sinks} sinks, {macros} macros -> {args.output}")


def colour_scale(value, low, high):
    stops = [(0.0, (49, 54, 149)), (0.25, (116, 173, 209)), (0.5, (255, 255, 191)), (0.75, (244, 109, 67)), (1.0, (165, 0, 38))]
    share = min(max((value - low) / (high - low), 0.0), 1.0)
    for (left, start), (right, end) in zip(stops, stops[1:]):
        if share <= right:
            part = (share - left) / (right - left)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(start, end))
            return (red << 16) | (green << 8) | blue
    return 0


def draw_congestion(args):
    sizes, outputs, classes = read_lef(args.lef)
    die, components, nets = read_def(args.def_file) if args.def_file else (None, {}, [])
    with open(args.congestion) as table:
        scale = int(table.readline().split()[-1])
        rows = list(csv.DictReader(table, delimiter="\t"))
    layers = [key[:-len("_capacity")] for key in rows[0] if key.endswith("_capacity")]
    layers = [name for name in layers if any(float(row[name + "_capacity"]) > 0 for row in rows)]
    grid_die = [min(int(row["x0"]) for row in rows) / scale, min(int(row["y0"]) for row in rows) / scale,
                max(int(row["x1"]) for row in rows) / scale, max(int(row["y1"]) for row in rows) / scale]
    picture = Picture(die or grid_die)

    steps = 10
    low, high = 0.4, 1.0
    bins = [picture.layer(colour_scale(low + (high - low) * (step + 0.5) / steps, low, high)) for step in range(steps)]
    over_layer = picture.layer(0x000000)
    ratios, marked = [], 0
    tracks, edges = collections.Counter(), collections.Counter()
    for row in rows:
        capacity = sum(float(row[name + "_capacity"]) for name in layers)
        usage = sum(float(row[name + "_usage"]) for name in layers)
        box = db.DBox(int(row["x0"]) / scale, int(row["y0"]) / scale, int(row["x1"]) / scale, int(row["y1"]) / scale)
        if capacity <= 0:
            continue
        ratio = usage / capacity
        ratios.append(ratio)
        step = min(max(int((ratio - low) / (high - low) * steps), 0), steps - 1)
        picture.box(bins[step], box)
        # each gcell holds one edge per layer, in the layer's direction, so a layer over capacity is one edge over
        over = {name: round(float(row[name + "_usage"]) - float(row[name + "_capacity"])) for name in layers}
        over = {name: count for name, count in over.items() if count > 0}
        if over:
            marked += 1
            tracks.update(over)
            edges.update(over.keys())
            centre = box.center()
            size = 1.5 * box.width()
            picture.box(over_layer, db.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
    die_outline(picture)
    macro_layer, macros = macro_outlines(picture, components, sizes, classes, colour=0x000000) if components else (None, 0)

    # The legend gives the router's own figure of its last pass, and the grid must hold the same.
    total = (sum(tracks.values()), sum(edges.values()))
    router = tuple(int(word) for word in args.router_overflow.split()) if args.router_overflow.strip() else None
    if router is None and total[0] > 0:
        raise SystemExit(f"congestion: the grid holds {total[0]} tracks over capacity on {total[1]} edges, "
                         f"but the router's log gives no overflow figure")
    if router is not None and router != total:
        raise SystemExit(f"congestion: the grid holds {total[0]} tracks over capacity on {total[1]} edges, "
                         f"the router's log {router[0]} on {router[1]} after its last pass")

    text = picture.layer(0x000000)
    picture.write(text, "usage over capacity", picture.legend_x, die[3] - 1.2 * picture.text if die else grid_die[3], 1.2)
    for step in reversed(range(steps)):
        bottom = low + (high - low) * step / steps
        label = f"{bottom:.2f} to {bottom + (high - low) / steps:.2f}"
        if step == 0:
            label = f"below {bottom + (high - low) / steps:.2f}"
        if step == steps - 1:
            label = f"{bottom:.2f} and over"
        picture.legend(text, bins[step], label)
    over_label = f"overflow {total[0]} tracks\non {total[1]} edges" if total[0] else "overflow: none"
    picture.legend(text, over_layer, over_label)
    if macros:
        picture.legend(text, macro_layer, f"macros {macros}", "outline")
    ratios.sort()
    median = ratios[len(ratios) // 2]
    by_layer = ", ".join(f"{name} {tracks[name]} on {edges[name]}" for name in layers if tracks[name])
    picture.caption(text, f"layout {args.run}, {args.congestion_source}: {len(ratios)} gcells, {'+'.join(layers)}, "
                    f"median {median:.2f}, top {ratios[-1]:.2f}")
    if total[0]:
        picture.caption(text, f"marked {marked} gcells, tracks on edges after the router's last pass: {by_layer}")
    picture.caption(text, "usage counts the tracks that blockages and layer adjustments hold back")
    picture.save(args.output)
    print(f"congestion: {len(ratios)} gcells on {' '.join(layers)}, median {median:.3f}, highest {ratios[-1]:.3f}, "
          f"{total[0]} tracks over capacity on {total[1]} edges as the router's log gives ({by_layer or 'none'}), "
          f"{marked} gcells marked -> {args.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--congestion")
    parser.add_argument("--congestion-source", default="global route")
    parser.add_argument("--router-overflow", default="")
    parser.add_argument("--run", required=True)
    parser.add_argument("--engines", action="store_true")
    parser.add_argument("--output", required=True)
    parser.add_argument("kind", choices=["units", "clock", "congestion"])
    args = parser.parse_args()
    if args.engines:
        global UNITS
        at = [name for name, _ in UNITS].index("u_angle")
        shared = {"u_solve": 0x145a32, "u_root": 0x7b241c}
        UNITS = [(name, shared.get(name, colour)) for name, colour in UNITS[:at]] + ENGINE_UNITS + UNITS[at:]
    {"units": draw_units, "clock": draw_clock, "congestion": draw_congestion}[args.kind](args)


if __name__ == "__main__":
    main()
