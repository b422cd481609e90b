#!/usr/bin/env python3
"""Cut the SRAM macros out of a flat reference, for a miter whose two sides share the macros' outputs.

A pin other than the clock, the enable and the BIST pins is compared only while its port is enabled,
because the macro neither stores nor reads at an edge with the enable low.
"""
import argparse
import os
import pathlib
import re

MODELS = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
INSTANCE = re.compile(r"^  (RM_IHPSG13_\w+) (\\\S+|\w+)\s+\(\n(.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def pin_widths(macro):
    widths = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+);",
                                             (MODELS / f"{macro}.v").read_text(), re.M):
        widths[name] = (direction, int(width) + 1 if width else 1)
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("out")
    parser.add_argument("--keep", action="append", default=[])
    args = parser.parse_args()
    text = pathlib.Path(args.reference).read_text()

    ports = []
    declarations = []
    body = []
    position = 0
    for match in INSTANCE.finditer(text):
        macro, instance = match.group(1), match.group(2)
        name = instance.lstrip("\\")
        if name in args.keep:
            continue
        body.append(text[position:match.start()])
        position = match.end()
        widths = pin_widths(macro)
        pins = {}
        for line in match.group(3).splitlines():
            pin = PIN.match(line)
            # an escaped name ends at white space, so every expression keeps one
            pins[pin.group(1)] = pin.group(2).strip() + " "
        prefix = "box_" + re.sub(r"\W", "_", name)

        for pin, expression in pins.items():
            direction, width = widths[pin]
            port = f"{prefix}_{pin}"
            vector = f"[{width - 1}:0] " if width > 1 else ""
            if direction == "output":
                if expression.strip():
                    ports.append(port)
                    declarations.append(f"  input {vector}{port};\n")
                    body.append(f"  assign {expression} = {port};\n")
                continue
            ports.append(port)
            declarations.append(f"  output {vector}{port};\n")
            side = pin[0]
            if pin in (f"{side}_MEN", f"{side}_CLK") or "_BIST_" in pin:
                body.append(f"  assign {port} = {expression};\n")
            else:
                enable = f"({pins[side + '_MEN']})"
                body.append(f"  assign {port} = ({expression}) & {{{width}{{{enable}}}}};\n")
    body.append(text[position:])
    text = "".join(body)

    # new ports go at the end of the header and ahead of the first declaration
    header = text.index(");\n", text.index("module "))
    text = text[:header] + "".join(f", {port}" for port in ports) + text[header:]
    first = text.index("\n", text.index(");\n", text.index("module "))) + 1
    text = text[:first] + "".join(declarations) + text[first:]
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
