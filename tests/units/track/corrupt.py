#!/usr/bin/env python3
"""Flip the lowest bit of the first expected seed in an expected.hex file."""

import sys

SEED_VALID_BIT = 2 + 8 + 33 + 108

path = sys.argv[1]
lines = open(path).read().split()
for index, line in enumerate(lines):
    value = int(line, 16)
    if value >> SEED_VALID_BIT & 1:
        lines[index] = f"{value ^ (1 << (2 + 8 + 33)):064x}"
        break
else:
    sys.exit("no seed to corrupt")
open(path, "w").write("\n".join(lines) + "\n")
print(f"flipped seed 0 bit 0 in line {index}")
