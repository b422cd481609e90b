#!/usr/bin/env python3
"""usage: feed_points.py DEF PITCH_UM OUT_TOML"""
import re
import sys


def supply_pins(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    pins_section = def_text[def_text.index("\nPINS "):def_text.index("\nEND PINS")]
    stripes = {}
    for block in re.split(r"\n\s*- ", pins_section)[1:]:
        name = block.split()[0]
        if "+ SPECIAL" not in block or name not in ("VDD", "VSS"):
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", block)
        if not placed:
            sys.exit(f"feed_points: pin {name} is not placed facing north")
        origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            if layer != "TopMetal1":
                continue
            box = [(origin_x + int(x1)) / units, (origin_y + int(y1)) / units,
                   (origin_x + int(x2)) / units, (origin_y + int(y2)) / units]
            stripes.setdefault(name, []).append(box)
    for name in ("VDD", "VSS"):
        if not stripes.get(name):
            sys.exit(f"feed_points: no TopMetal1 pin shapes of {name}")
    return stripes


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, pitch, out_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    def_text = open(def_path).read()
    stripes = supply_pins(def_text)

    # VDD straps at a quarter pitch from the die's lower edge, VSS straps half a pitch above them
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die_low, die_high = int(die.group(2)) / units, int(die.group(4)) / units
    offsets = {"VDD": pitch / 4, "VSS": 3 * pitch / 4}

    lines = [f"# made by flow/feed_points.py from {def_path}",
             f"# top-level TopMetal2 straps every {pitch:g} um for each net, VDD at {offsets['VDD']:g} um and VSS at",
             f"# {offsets['VSS']:g} um above the die's lower edge, fed where they cross the block's TopMetal1 supply pins",
             "[power]"]
    for name in ("VDD", "VSS"):
        points = []
        strap = die_low + offsets[name]
        while strap < die_high:
            for lx, ly, ux, uy in sorted(stripes[name]):
                if ly <= strap <= uy:
                    points.append(f'["TopMetal1", {(lx + ux) / 2:.2f}, {strap:.2f}]')
            strap += pitch
        if not points:
            sys.exit(f"feed_points: no strap crosses a {name} pin")
        lines.append(f"sources.{name} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
        print(f"feed_points: {name} {len(points)} points")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
