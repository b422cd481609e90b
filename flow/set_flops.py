#!/usr/bin/env python3
"""Give every register that resets to 1 a flop with a set pin, storing its own value.

usage: set_flops.py MAPPED.v NETLIST.v

Synthesis has no flop with a set pin outside the scan cells, so it builds such
a register as a flop with a clear that stores the complement (Q_N is the
register). Each becomes sg13g2_sdfbbp_1 with its data through an inverter,
the reset on SET_B and RESET_B on a tie cell; Q is then the register and Q_N
its complement, so every reader keeps its net. SCE is tied low until the scan
swap joins it to scan_en, and the stitch gives SCD its chain. The layout reads
a constant in the netlist as a supply net, so the constants are tie cells.
"""
import re
import sys

mapped_file, netlist_file = sys.argv[1:3]
text = open(mapped_file).read()

tag = re.compile(r"\$_DFFE?_[PN][PN]1[PN]?_$")
instance = re.compile(r"^  (sg13g2_\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
converted = []


def convert(match):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if not tag.search(name):
        return match.group(0)
    if master != "sg13g2_dfrbp_1":
        sys.exit(f"set_flops: {name} resets to 1 but is a {master}")
    # an escaped name ends at white space, which it must keep
    pins = {pin: net.strip() + (" " if net.strip().startswith("\\") else "") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if "Q_N" not in pins and "Q" not in pins:
        sys.exit(f"set_flops: {name} drives nothing")
    base = name[1:] if name.startswith("\\") else name
    inverter = f"\\{base}_inverter "
    data = f"\\{base}_d "
    outputs = "".join(f"    .{new}({pins[old]}),\n" for new, old in (("Q", "Q_N"), ("Q_N", "Q")) if old in pins)
    high = f"\\{base}_high "
    low = f"\\{base}_low "
    converted.extend((data, high, low))
    return (f"  sg13g2_inv_1 {inverter} (\n    .A({pins['D']}),\n    .Y({data})\n  );\n"
            f"  sg13g2_tiehi \\{base}_tie_high  (\n    .L_HI({high})\n  );\n"
            f"  sg13g2_tielo \\{base}_tie_low  (\n    .L_LO({low})\n  );\n"
            f"  sg13g2_sdfbbp_1 {name}  (\n{outputs}    .CLK({pins['CLK']}),\n    .D({data}),\n"
            f"    .SCE({low}),\n    .SET_B({pins['RESET_B']}),\n    .RESET_B({high})\n  );\n")


text = instance.sub(convert, text)
if not converted:
    sys.exit("set_flops: no register resets to 1, so the netlist was not what this step expects")

# the inverters' outputs are new wires of the top, where every register lies (the kept modules hold none)
module_end = re.search(r"^module arnica_doa\(.*?;\n", text, re.M | re.S).end()
wires = "".join(f"  wire {net};\n" for net in converted)
text = text[:module_end] + wires + text[module_end:]
open(netlist_file, "w").write(text)
print(f"set_flops: {len(converted) // 3} registers that reset to 1 now stand in flops with a set pin")
