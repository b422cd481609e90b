#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as db

from picture_layout import SIDE_PINS, TEXT_HEIGHT, Picture, cell_box, macro_outlines, read_def, read_lef, unescape

# cells are counted as the revision's comparison with the base counts them
COUNTED_APART = re.compile(r"fill|decap|tap", re.IGNORECASE)
BUFFERS = re.compile(r"_(buf|clkbuf|dly[a-z0-9]*)_")
RESULT_PORTS = re.compile(r"^res_(data\[\d+\]|valid)$")

# advance of one character of KLayout's default font, in text heights
CHARACTER_WIDTH = 0.75
MARGIN = 25.0
EDGE = 8.0


def read_head(path):
    """Component names and pin places, read up to the end of the PINS section."""
    units, names, pins = 1000, set(), {}
    section = pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head in ("COMPONENTS", "PINS"):
                    section = head
                continue
            if head == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and head == "-":
                names.add(unescape(words[1]))
            elif section == "PINS":
                if head == "-":
                    pin = unescape(words[1])
                for key in ("PLACED", "FIXED"):
                    if key in words and pin not in pins:
                        at = words.index(key)
                        pins[pin] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
    return names, pins


def clip(picture, layer, box):
    shapes = picture.top.shapes(layer)
    region = db.Region(shapes) & db.Region(box.to_itype(picture.layout.dbu))
    shapes.clear()
    shapes.insert(region)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, outputs, classes = read_lef(args.lef)
    base_cells, base_pins = read_head(args.base_def)
    _, pins = read_head(args.def_file)
    die, components, nets = read_def(args.def_file)

    def counted(master):
        return classes.get(master) != "BLOCK" and not COUNTED_APART.search(master)

    added = {name for name, (master, *_) in components.items() if name not in base_cells and counted(master)}
    if not added:
        raise SystemExit(f"revision picture: no cell of {args.def_file} is missing from {args.base_def}")

    # each result pin's net and the nets behind it, back through buffers to the result register
    driver_of, buffer_input, port_nets = {}, {}, {}
    for net in nets:
        for comp, pin in net["pins"]:
            if comp == "PIN" and RESULT_PORTS.match(pin):
                port_nets[pin] = net
            elif comp in components:
                master = components[comp][0]
                if pin in outputs[master]:
                    driver_of[net["name"]] = comp
                elif BUFFERS.search(master) and pin not in SIDE_PINS:
                    buffer_input[comp] = net
    route_nets, on_route = set(), set()
    for net in port_nets.values():
        driver = driver_of.get(net["name"])
        while driver in buffer_input:
            route_nets.add(net["name"])
            on_route.add(driver)
            net = buffer_input[driver]
            driver = driver_of.get(net["name"])
    if not route_nets:
        raise SystemExit(f"revision picture: no result pin of {args.def_file} is driven by a buffer")
    kept = on_route - added

    # a net counts as rerouted where its wires differ from the base's
    def wires(path):
        _, _, routed = read_def(path, wires_of=lambda net: net["name"] in route_nets)
        return {net["name"]: net for net in routed if net["name"] in route_nets}

    base_routed = wires(args.base_def)
    routed = list(wires(args.def_file).values())
    rerouted = {net["name"] for net in routed
                if net["name"] not in base_routed or sorted(base_routed[net["name"]]["wires"]) != sorted(net["wires"])}

    # the window holds every marked cell, wire and pin, old or new, and the die's south-east corner
    marked = [cell_box(components[name], sizes) for name in added | on_route]
    xs = [box.left for box in marked]
    ys = [box.top for box in marked]
    for net in routed:
        for points in net["wires"]:
            xs.extend(x for x, _ in points)
            ys.extend(y for _, y in points)
    for port in port_nets:
        for place in (pins[port], base_pins.get(port)):
            if place:
                xs.append(place[0])
                ys.append(place[1])
    area = (max(die[0] - EDGE, min(xs) - MARGIN), die[1] - EDGE, die[2] + EDGE, min(die[3] + EDGE, max(ys) + MARGIN))
    window = db.DBox(*area)
    macros_in_window = {name: component for name, component in components.items()
                        if classes.get(component[0]) == "BLOCK" and cell_box(component, sizes).overlaps(window)}

    labels = [f"cells not in the base {len(added)}", f"res_* nets rerouted {len(rerouted)}",
              f"res_* nets as in the base {len(route_nets) - len(rerouted)}", f"base's buffers on res_* nets {len(kept)}",
              f"res_* pins {len(port_nets)}", "res_* pins in the base", "other cells, fill left out",
              f"macros {len(macros_in_window)}"]
    picture = Picture(area)
    legend_right = picture.legend_x + (2.4 + CHARACTER_WIDTH * max(map(len, labels)) + 1.0) * picture.text
    frame = picture.frame
    picture.frame = db.DBox(frame.left, frame.bottom, legend_right, frame.top)

    other_layer = picture.layer(0xd0d0d0)
    for name, component in components.items():
        if name in added or name in on_route or not counted(component[0]):
            continue
        box = cell_box(component, sizes)
        if box.overlaps(window):
            picture.box(other_layer, box)
    route_layers = {False: picture.layer(0x6baed6), True: picture.layer(0x1f4e9c)}
    for net in routed:
        for points in net["wires"]:
            if len(points) > 1:
                picture.path(route_layers[net["name"] in rerouted], points, 1.0)
    kept_layer = picture.layer(0xff7f0e, width=2)
    for name in kept:
        picture.box(kept_layer, cell_box(components[name], sizes))
    added_layer = picture.layer(0xd62728, width=2)
    for name in added:
        picture.box(added_layer, cell_box(components[name], sizes))

    mark = 0.003 * (area[3] - area[1])
    pin_layer = picture.layer(0x000000)
    old_pin_layer = picture.layer(0x000000)
    for port in port_nets:
        x, y = pins[port]
        picture.box(pin_layer, db.DBox(x - mark, y - mark, x + mark, y + mark))
        if port in base_pins:
            x, y = base_pins[port]
            picture.outline(old_pin_layer, db.DBox(x - mark, y - mark, x + mark, y + mark), 0.4)
    die_layer = picture.layer(0x000000)
    picture.outline(die_layer, db.DBox(*die), 0.7)
    macro_layer, macros = macro_outlines(picture, macros_in_window, sizes, classes)
    for index, _, _ in picture.styles:
        clip(picture, index, window)

    text = picture.layer(0x000000)
    picture.write(text, "south-east corner", picture.legend_x, area[3] - 1.2 * picture.text, 1.2)
    keys = [(added_layer, "box"), (route_layers[True], "line"), (route_layers[False], "line"), (kept_layer, "box"),
            (pin_layer, "box"), (old_pin_layer, "outline"), (other_layer, "box"), (macro_layer, "outline")]
    for (layer, marker), label in zip(keys, labels):
        if layer != macro_layer or macros:
            picture.legend(text, layer, label, marker)
    picture.caption(text, f"revision {args.run}, {os.path.relpath(args.def_file, args.run)}")
    picture.caption(text, f"base {args.base_def}")
    picture.caption(text, "res_* nets: from the first buffer after each result register to its pin")
    picture.save(args.output)
    print(f"revision picture: {len(added)} cells added ({len(added - on_route)} off the res_* nets), {len(route_nets)} res_* nets "
          f"({len(rerouted)} rerouted) through {len(on_route)} buffers ({len(kept)} of the base), {len(port_nets)} pins, "
          f"{macros} macros in x {area[0]:.0f} to {area[2]:.0f} um, y {area[1]:.0f} to {area[3]:.0f} um -> {args.output}")


if __name__ == "__main__":
    main()
