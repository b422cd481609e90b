#!/usr/bin/env python3
"""Write two faulty copies of a netlist, each of which the equivalence check must refuse.

usage: doctor.py NETLIST.v OUT_DIR

gate.v: the first gate found behind the data pin of a root engine lane
register, through nets that reach no other pin, that has a dual with the
same pins (NAND and NOR, AND-OR-invert and OR-AND-invert) becomes that
dual.
inverter.v: the data inverter of the first root engine's phase[0] held in a
flop with a set pin (a register that resets to 1), is removed and its input
joined to the flop.
"""
import re
import sys

netlist_file, out_dir = sys.argv[1:3]
text = open(netlist_file).read()

instances = list(re.finditer(r"^ (sg13g2_\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", text, re.M | re.S))
drivers = {}
loads = {}
for match in instances:
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
        if pin in ("X", "Y", "Q", "Q_N"):
            drivers[net.strip()] = match
        else:
            loads[net.strip()] = loads.get(net.strip(), 0) + 1


def pins(match):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}


def find(pattern):
    for match in instances:
        if re.fullmatch(pattern, match.group(2).strip()):
            return match
    sys.exit(f"doctor: no instance matches {pattern}")


# gate fault: breadth first from the data pin of a lane register
# A gate on shared logic reaches many registers, and the check may then name others and not this one, so the search
# follows only nets that reach no other pin.
duals = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
}
register = find(r"\\u_root\.g_engine\[0\]\.u_engine\.g_lane\[1\]\.operand_q\[5\]\$_DFFE_PP_")
queue = [pins(register)["D"]]
seen = set()
gate = None
while queue and gate is None:
    net = queue.pop(0)
    if net in seen or net not in drivers or loads.get(net, 0) != 1:
        continue
    seen.add(net)
    driver = drivers[net]
    if driver.group(1) in duals:
        gate = driver
    elif not driver.group(1).startswith(("sg13g2_sdf", "sg13g2_tie")):
        queue.extend(net for pin, net in pins(driver).items() if pin not in ("X", "Y"))
if gate is None:
    sys.exit("doctor: no gate with a dual behind the lane register")
dual = duals[gate.group(1)]
faulty = text[:gate.start()] + gate.group(0).replace(gate.group(1), dual, 1) + text[gate.end():]
open(f"{out_dir}/gate.v", "w").write(faulty)
print(f"doctor: gate.v has {gate.group(2).strip()} as a {dual}, behind {register.group(2).strip()}")

# inverter fault: the flop takes the inverter's input
# synthesis keeps the set flop in one engine or another, so the first one found is taken
inverter = find(r"\\u_root\.g_engine\[\d+\]\.u_engine\.phase\[0\]\$_DFFE_PP1P__inverter")
inverter_pins = pins(inverter)
faulty = text[:inverter.start()] + text[inverter.end():]
joined, count = re.subn(r"\.D\(" + re.escape(inverter_pins["Y"]) + r"\s*\)", lambda _: f".D({inverter_pins['A']})", faulty)
if count != 1:
    sys.exit(f"doctor: the inverter drives {count} data pins, not one")
open(f"{out_dir}/inverter.v", "w").write(joined)
print(f"doctor: inverter.v lacks {inverter.group(2).strip()}, whose input {inverter_pins['A']} now reaches the flop")
