#!/usr/bin/env python3
"""Write two faulty copies for the proof in parts, each of which its proof must refuse.

usage: doctor_parts.py PARTS_DIR OUT_DIR

module.v: the kept complex multiplier (doa_cmul) with its first NAND2 turned into a NOR2 with the same pins,
for the module's own proof.
block.v: the block with the pins first and second of the box u_covariance.g_lane[0].u_new_part (a doa_part,
first x column.i + second x column.q) swapped, for the block's proof.
"""
import re
import sys

parts_dir, out_dir = sys.argv[1:3]

text = open(f"{parts_dir}/modules/doa_cmul.v").read()
gate = re.search(r"^  sg13g2_nand2_1 (\S+)", text, re.M)
if gate is None:
    sys.exit("doctor_parts: no NAND2 in doa_cmul")
faulty = text[:gate.start()] + "  sg13g2_nor2_1 " + text[gate.start() + len("  sg13g2_nand2_1 "):]
open(f"{out_dir}/module.v", "w").write(faulty)
print(f"doctor_parts: module.v has {gate.group(1)} of doa_cmul as a NOR2")

text = open(f"{parts_dir}/block.v").read()
box = re.search(r"^  doa_part \\u_covariance\.g_lane\[0\]\.u_new_part  \((.*?)\);\n", text, re.M | re.S)
if box is None:
    sys.exit("doctor_parts: no box u_covariance.g_lane[0].u_new_part in the block")
body = box.group(1)
first = re.search(r"\.first\(", body)
second = re.search(r"\.second\(", body)
if first is None or second is None:
    sys.exit("doctor_parts: the box has no pins first and second")
swapped = body.replace(".first(", ".FIRST_PIN(", 1).replace(".second(", ".first(", 1).replace(".FIRST_PIN(", ".second(", 1)
faulty = text[:box.start(1)] + swapped + text[box.end(1):]
open(f"{out_dir}/block.v", "w").write(faulty)
print("doctor_parts: block.v has the pins first and second of u_covariance.g_lane[0].u_new_part swapped")
