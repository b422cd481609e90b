#!/usr/bin/env python3
"""Write a faulty copy of a netlist whose register-bank gate opens on the inverse of its enable.

usage: doctor_gate.py NETLIST.v OUT_DIR REGISTER

gate_enable.v: the sg13g2_slgcp_1 that clocks REGISTER (a flop instance
name without its cell suffix) takes its GATE pin through a new inverter.
"""
import re
import sys

netlist_file, out_dir, register = sys.argv[1:4]
text = open(netlist_file).read()

instances = list(re.finditer(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", text, re.M | re.S))


def pins(match):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}


flop = next((match for match in instances
             if re.match(r"sg13g2_s?df", match.group(1)) and match.group(2).strip().lstrip("\\").startswith(register + "$")), None)
if flop is None:
    sys.exit(f"doctor: no flop named {register}")
clock = pins(flop)["CLK"]
gate = next((match for match in instances if match.group(1) == "sg13g2_slgcp_1" and pins(match).get("GCLK") == clock), None)
if gate is None:
    sys.exit(f"doctor: {register} is clocked by {clock}, which no clock gate drives")
enable = pins(gate)["GATE"]
inverted = "doctor_gate_enable_n"
faulty_gate, count = re.subn(r"\.GATE\(" + re.escape(enable) + r"\s*\)", f".GATE({inverted})", gate.group(0))
if count != 1:
    sys.exit(f"doctor: the gate has {count} GATE pins on {enable}")
# an escaped name ends at a blank
source = enable + " " if enable.startswith("\\") else enable
inverter = f" sg13g2_inv_1 doctor_gate_inverter (\n  .A({source}),\n  .Y({inverted})\n );\n"
faulty = text[:gate.start()] + f" wire {inverted};\n" + inverter + faulty_gate + text[gate.end():]
open(f"{out_dir}/gate_enable.v", "w").write(faulty)
print(f"doctor: gate_enable.v has {gate.group(2).strip()} open on the inverse of {enable}, in front of {flop.group(2).strip()}")
