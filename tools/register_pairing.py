#!/usr/bin/env python3
"""Pair every register bit of the equivalence reference with a flip-flop of the netlist.

usage: register_pairing.py REFERENCE.v REGISTER_RECORD NETLIST.v REPORT.json RECORD.tsv [GATE_RECORD]
       register_pairing.py enables REFERENCE.v GATE_RECORD NETLIST.v OUT.v

A bit pairs by name when the synthesis register record keeps it in an
instance that the netlist still holds, or counts as removed when the record
removes it as unread and the check's report lists it as dead. Any other bit,
and any flip-flop of the netlist that no bit claims, fails the record.

A clock gate of the netlist that the reference lacks was inferred by
synthesis. Its flip-flops must be exactly those that GATE_RECORD (the
register record with the gate in front of each flop) puts behind it, and
its output may drive nothing else. With inferred gates the record gains a
column that names the gate of each flop. The second form writes OUT.v, the
netlist with each inferred gate taken back into the enable of its flops: the
flop is clocked by the gate's clock and loads its data only while GATE or
SCE is high.
"""
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^(\s*)(?!(?:module|assign|wire|input|output|inout)\b)([A-Za-z_][\w$]*)\s+(\\\S+ |[^\s(]+)\s*\((.*?)\);\n",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"pairing FAIL {message}")
    sys.exit(1)


def bare(name):
    return name.strip().lstrip("\\")


def written(net):
    return net + " " if net.startswith("\\") else net


def instances(text):
    """Each instance with its pins, a pin's nets as written (several for a concatenation)."""
    for match in INSTANCE.finditer(text):
        pins = {pin: [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
                for pin, nets in PIN.findall(match.group(4))}
        yield match, match.group(2), bare(match.group(3)), pins


def assigned(net, assigns):
    return re.search(re.escape(net) + (r"\s" if net.startswith("\\") else r"(?![\w$\[])"), assigns) is not None


def inferred_gates(reference, gate_record_file, netlist):
    """Each clock gate of the netlist that the reference lacks, with its pins and flops, checked against the record."""
    own = {bare(name) for name in re.findall(r"^\s*" + GATE_CELL + r"\s+(\S+)", reference, re.M)}
    behind = {}
    for line in open(gate_record_file):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) != 6 or fields[1] != "kept":
            continue
        gate = re.fullmatch(r"behind the clock gate (\S+)", fields[5])
        if gate and gate.group(1) not in own:
            behind.setdefault(gate.group(1), set()).add(fields[2])

    gates = {}
    readers = {}
    assigns = "\n".join(statement.group(0) for statement in re.finditer(r"^\s*assign\b[^;]*;", netlist, re.M))
    for match, master, name, pins in instances(netlist):
        if master == GATE_CELL and name not in own:
            if any(len(pins.get(pin, [])) != 1 for pin in ("CLK", "GATE", "SCE", "GCLK")):
                fail(f"the inferred clock gate {name} has a pin that is not joined to one net")
            gates[name] = {"pins": {pin: nets[0] for pin, nets in pins.items()}, "flops": []}
        for pin, nets in pins.items():
            for net in nets:
                readers.setdefault(net, []).append((master, name, pin))
    for name, gate in gates.items():
        clock = gate["pins"]["GCLK"]
        for master, reader, pin in readers[clock]:
            if reader == name and pin == "GCLK":
                continue
            if not re.match(r"sg13g2_s?df", master) or pin != "CLK":
                fail(f"the inferred clock gate {name} drives pin {pin} of {reader} ({master}), which is no flop's clock")
            gate["flops"].append(reader)
        if assigned(clock, assigns):
            fail(f"the clock of the inferred clock gate {name} is joined to another net")
        clocked, recorded = set(gate["flops"]), behind.get(name, set())
        if clocked != recorded:
            odd = sorted(clocked ^ recorded)[0]
            fail(f"the inferred clock gate {name} clocks {len(clocked)} flops and the register record puts {len(recorded)} "
                 f"behind it, {odd} in the {'netlist' if odd in clocked else 'record'} alone")
    for name in sorted(set(behind) - set(gates)):
        fail(f"the register record puts flops behind {name}, which the netlist lacks")
    return gates


def write_enables(reference_file, gate_record_file, netlist_file, out_file):
    netlist = open(netlist_file).read()
    gates = inferred_gates(open(reference_file).read(), gate_record_file, netlist)
    if re.search(r"\bgate_enable_\d", netlist):
        fail(f"{netlist_file} already holds names that start with gate_enable_")
    gate_of = {flop: name for name, gate in gates.items() for flop in gate["flops"]}

    pieces, wires, cells = [], [], []
    position = 0
    for match, master, name, pins in instances(netlist):
        if name in gates:
            pieces.append(netlist[position:match.start()])
            position = match.end()
            continue
        if name not in gate_of:
            continue
        gate = gates[gate_of[name]]["pins"]
        if len(pins.get("D", [])) != 1:
            fail(f"{name} ({master}) has no data pin to take the enable")
        index = len(cells)
        enable, data = f"gate_enable_{index}", f"gate_enable_{index}_d"
        wires += [enable, data]
        body = match.group(4)
        state = (pins.get("Q") or [None])[0]
        if state is None:
            state = f"gate_enable_{index}_q"
            wires.append(state)
            body = re.sub(r"\.Q\(\s*\)", "", body).rstrip().rstrip(",") + f",\n    .Q({state})\n  "
        body = re.sub(r"\.CLK\([^()]*\)", lambda _: f".CLK({written(gate['CLK'])})", body)
        body = re.sub(r"\.D\([^()]*\)", lambda _: f".D({data})", body)
        cells.append(f"  sg13g2_or2_1 gate_enable_{index}_or (.A({written(gate['GATE'])}), .B({written(gate['SCE'])}), "
                     f".X({enable}));\n"
                     f"  sg13g2_mux2_1 gate_enable_{index}_mux (.A0({written(state)}), .A1({written(pins['D'][0])}), "
                     f".S({enable}), .X({data}));\n")
        pieces.append(netlist[position:match.start()])
        pieces.append(f"{match.group(1)}{master} {match.group(3)}({body});\n")
        position = match.end()
    pieces.append(netlist[position:])
    text = "".join(pieces)

    # new wires after the header, new cells before the end
    header = re.search(r"^module\s[^;]*;\n", text, re.M)
    end = text.rindex("endmodule")
    text = (text[:header.end()] + "".join(f"  wire {wire};\n" for wire in wires) + text[header.end():end]
            + "".join(cells) + text[end:])
    open(out_file, "w").write(text)
    print(f"enables: {len(gates)} inferred clock gates taken back into the enables of {len(cells)} flip-flops")


if len(sys.argv) == 6 and sys.argv[1] == "enables":
    write_enables(*sys.argv[2:6])
    sys.exit(0)
if len(sys.argv) not in (6, 7):
    sys.exit(__doc__)
reference_file, record_file, netlist_file, report_file, out_file = sys.argv[1:6]
gate_record_file = sys.argv[6] if len(sys.argv) == 7 else None

# reference bits, by the wires that the register cells drive
reference = open(reference_file).read()
ranges = {}
for msb, lsb, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+\\?(\S+)\s*;", reference, re.M):
    ranges[name] = (int(msb), int(lsb))

golden_bits = []
cells = re.findall(r"\\\$(a?dff)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", reference, re.S)
if not cells:
    fail(f"{reference_file} has no register cells")
for kind, parameters, cell, body in cells:
    width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
    q = re.search(r"\.Q\((.*?)\)\s*(?:,|$)", body, re.S)
    if not q:
        fail(f"register cell {cell} has no Q connection")
    q = q.group(1).strip()
    whole = re.fullmatch(r"\\?(\S+)", q)
    part = re.fullmatch(r"\\?(\S+)\s+\[(\d+)(?::(\d+))?\]", q)
    if part:
        name, high = part.group(1), int(part.group(2))
        low = int(part.group(3)) if part.group(3) else high
        bits = [f"{name}[{index}]" for index in range(low, high + 1)]
    elif whole:
        name = whole.group(1)
        if name in ranges:
            msb, lsb = ranges[name]
            bits = [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            bits = [name]
    else:
        fail(f"register cell {cell} drives '{q}', which names no wire")
    if len(bits) != width:
        fail(f"register cell {cell} is {width} bits wide but drives {len(bits)} named bits")
    golden_bits.extend((bit, cell) for bit in bits)

# synthesis register record: source, fate, instance, pin, polarity, detail
record = {}
for line in open(record_file):
    fields = line.rstrip("\n").split("\t")
    if line.startswith("#") or len(fields) != 6 or fields[1] not in ("kept", "removed", "merged", "copied", "moved", "made", "unknown"):
        continue
    record[fields[0]] = fields

# flip-flops of the netlist, by instance name
netlist = open(netlist_file).read()
flops = {}
for master, instance in re.findall(r"^\s*(sg13g2_s?df\w+)\s+(\S+)\s*\(", netlist, re.M):
    flops[instance.lstrip("\\")] = master
if not flops:
    fail(f"{netlist_file} has no flip-flops")

# clock gates that synthesis inferred, each with the flops that the record puts behind it
gates = {}
own = {bare(name) for name in re.findall(r"^\s*" + GATE_CELL + r"\s+(\S+)", reference, re.M)}
if any(bare(name) not in own for name in re.findall(r"^\s*" + GATE_CELL + r"\s+(\S+)", netlist, re.M)):
    if gate_record_file is None:
        fail(f"{netlist_file} holds clock gates that the reference lacks, and no record names their flops")
    gates = inferred_gates(reference, gate_record_file, netlist)
gate_of = {flop: name for name, gate in gates.items() for flop in gate["flops"]}

# registers that the check found without partner, and why
report = json.load(open(report_file))
diagnosis = report.get("diagnosis")
dead = set()
if diagnosis is not None:
    for entry in diagnosis.get("unmatched", []):
        if entry.get("design") != "golden" or entry.get("cause") != "dead":
            fail(f"the check reports {entry} without partner, and not as a dead register of the reference")
        dead.add(entry["register"])

rows = []
counts = {"name": 0, "set flop": 0, "complement": 0, "removed": 0}
claimed = set()
for bit, cell in golden_bits:
    entry = record.get(bit)
    if entry is None:
        fail(f"reference bit {bit} ({cell}) is not in the synthesis register record")
    source, fate, instance, pin, polarity, detail = entry
    if fate == "removed" and detail == "unused":
        how, partner = "removed", "-"
    elif fate == "kept":
        if instance not in flops:
            fail(f"reference bit {bit} is kept in {instance}, which the netlist lacks")
        if instance in claimed:
            fail(f"{instance} is claimed by two reference bits")
        claimed.add(instance)
        partner = instance
        if polarity == "same":
            how = "name"
        elif flops[instance].startswith("sg13g2_sdfbbp"):
            how = "set flop"
        else:
            how = "complement"
    else:
        fail(f"reference bit {bit} has the fate {fate} ({detail}), which the record does not allow")
    counts[how] += 1
    row = (bit, cell, how, partner, flops.get(partner, "-"))
    rows.append(row + (gate_of.get(partner, "-"),) if gates else row)

for instance in sorted(set(flops) - claimed):
    fail(f"flip-flop {instance} ({flops[instance]}) pairs with no reference bit")

# the check's dead registers are the removed bits, counted by cell and bit
if diagnosis is not None:
    removed_cells = {}
    for bit, cell, how, *rest in rows:
        if how == "removed":
            removed_cells.setdefault(cell, []).append(bit)
    removed_total = sum(len(bits) for bits in removed_cells.values())
    if len(dead) != removed_total:
        fail(f"the check finds {len(dead)} dead reference registers and the record removes {removed_total} bits")
    for register in dead:
        if register.split("[")[0] not in removed_cells:
            fail(f"the check finds {register} dead, which holds no removed bit")

with open(out_file, "w") as out:
    out.write("reference bit\treference cell\tpaired\tnetlist instance\tcell" + ("\tinferred clock gate" if gates else "") + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

summary = (f"pairing PASS {len(golden_bits)} reference bits: {counts['name']} by name, {counts['set flop']} by name in flops "
           f"with a set pin, {counts['complement']} as complements, {counts['removed']} removed as unread; "
           f"{len(flops)} flip-flops in the netlist")
if gates:
    summary += f", {len(gate_of)} of them behind {len(gates)} inferred clock gates as the register record has them"
print(summary)
