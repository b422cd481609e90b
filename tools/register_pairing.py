#!/usr/bin/env python3
"""Pair every register bit of the equivalence reference with a flip-flop of the netlist.

usage: register_pairing.py REFERENCE.v REGISTER_RECORD NETLIST.v REPORT.json RECORD.tsv

A bit pairs by name when the synthesis register record keeps it in an
instance that the netlist still holds, or counts as removed when the record
removes it as unread and the check's report lists it as dead. Any other bit,
and any flip-flop of the netlist that no bit claims, fails the record.
"""
import json
import re
import sys

reference_file, record_file, netlist_file, report_file, out_file = sys.argv[1:6]


def fail(message):
    print(f"pairing FAIL {message}")
    sys.exit(1)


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
    rows.append((bit, cell, how, partner, flops.get(partner, "-")))

for instance in sorted(set(flops) - claimed):
    fail(f"flip-flop {instance} ({flops[instance]}) pairs with no reference bit")

# the check's dead registers are the removed bits, counted by cell and bit
if diagnosis is not None:
    removed_cells = {}
    for bit, cell, how, partner, master in rows:
        if how == "removed":
            removed_cells.setdefault(cell, []).append(bit)
    removed_total = sum(len(bits) for bits in removed_cells.values())
    if len(dead) != removed_total:
        fail(f"the check finds {len(dead)} dead reference registers and the record removes {removed_total} bits")
    for register in dead:
        if register.split("[")[0] not in removed_cells:
            fail(f"the check finds {register} dead, which holds no removed bit")

with open(out_file, "w") as out:
    out.write("reference bit\treference cell\tpaired\tnetlist instance\tcell\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

print(f"pairing PASS {len(golden_bits)} reference bits: {counts['name']} by name, {counts['set flop']} by name in flops "
      f"with a set pin, {counts['complement']} as complements, {counts['removed']} removed as unread; "
      f"{len(flops)} flip-flops in the netlist")
