#!/usr/bin/env python3
"""Faulty copies of one mode's timing views for the Liberty check.

usage: doctor_lib.py swapped|removed SOURCE_DIR TARGET_DIR DESIGN MODE [PIN CLOCK TIMING_TYPE]

swapped: the fast view holds the slow view's tables under the fast library's name.
removed: the fast view lacks the one timing group of PIN against CLOCK of TIMING_TYPE.
The slow and typical views are copied unchanged.
"""
import re
import shutil
import sys
from pathlib import Path


def library_name(text):
    match = re.search(r"^library\s*\(\s*([^)\s]+)\s*\)", text, re.M)
    if not match:
        sys.exit("doctor_lib: no library statement")
    return match.group(1)


def remove_group(text, pin, clock, timing_type):
    lines = text.splitlines(keepends=True)
    out = []
    removed = 0
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r'\s*pin\("?%s"?\)\s*\{' % re.escape(pin), line):
            inside = True
        if inside and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            group = []
            while True:
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            body = "".join(group)
            if re.search(r'related_pin\s*:\s*"%s"\s*;' % re.escape(clock), body) and \
                    re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(timing_type), body):
                removed += 1
            else:
                out.extend(group)
            continue
        if inside and re.match(r"\s*pin\(", line) and not re.match(r'\s*pin\("?%s"?\)' % re.escape(pin), line):
            inside = False
        out.append(line)
        index += 1
    if removed != 1:
        sys.exit(f"doctor_lib: {removed} groups of {pin} against {clock} ({timing_type}), not one")
    return "".join(out)


def main():
    if len(sys.argv) not in (6, 9):
        sys.exit(__doc__)
    fault, source, target, design, mode = sys.argv[1:6]
    source, target = Path(source), Path(target)
    view = {corner: f"{design}_{mode}_{corner}.lib" for corner in ("slow", "typ", "fast")}
    target.mkdir(parents=True, exist_ok=True)
    for corner in ("slow", "typ"):
        shutil.copyfile(source / view[corner], target / view[corner])

    fast = (source / view["fast"]).read_text()
    if fault == "swapped":
        slow = (source / view["slow"]).read_text()
        name = library_name(slow)
        text = slow.replace(f"library ({name})", f"library ({library_name(fast)})", 1)
    elif fault == "removed" and len(sys.argv) == 9:
        text = remove_group(fast, *sys.argv[6:9])
    else:
        sys.exit(__doc__)
    (target / view["fast"]).write_text(text)
    print(f"doctor_lib: {fault} {target / view['fast']}")


if __name__ == "__main__":
    main()
