#!/usr/bin/env python3
import re
import sys

# laypnr closes every global-route pass with GRT-9010, and the stage's database keeps the grid of the last one
FIGURE = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")

with open(sys.argv[1]) as log:
    figures = [match for match in map(FIGURE.search, log) if match]
if figures:
    print(figures[-1][2], figures[-1][1])
