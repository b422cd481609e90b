#!/usr/bin/env python3
import argparse
import re
import sys

# units as in doc/plan.rst, Size; the top level's input registers and reset synchronizers count with the window
UNITS = [
    ("window and input", ["doa_window", "arnica_doa"]),
    ("covariance", ["doa_covariance"]),
    ("solve", ["doa_solve"]),
    ("root", ["doa_root"]),
    ("angle", ["doa_angle"]),
    ("track", ["doa_track"]),
    ("result", ["doa_result"]),
    ("APB and registers", ["doa_apb", "doa_regs"]),
    ("memory wrappers and clock gates", ["doa_sram_snap", "doa_sram_sum", "doa_sram_track", "doa_sram_table",
                                         "doa_clock_gate"]),
]

# engines and kept track entries, counted by instance name in the flat netlist
ENGINES = [
    ("solve engines", r"u_solve\.g_engine\[(\d+)\]\.u_engine\."),
    ("root engines", r"u_root\.g_engine\[(\d+)\]\.u_engine\."),
    ("angle engines", r"u_angle\.g_engine\[(\d+)\]\."),
    ("track entries", r"u_track\.kept_prediction\[(\d+)\]"),
]


def unit_table(path):
    modules = {}
    module = None
    for line in open(path):
        heading = re.match(r"=== (.+) ===", line)
        if heading:
            module = heading.group(1)
            modules[module] = [0, 0, 0.0]
            continue
        cells = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells$", line)
        if module and cells:
            modules[module][0] = int(cells.group(1))
            modules[module][2] = float(cells.group(2))
        flops = re.match(r"\s*(\d+)\s+\S*\s*sg13g2_s?dfrbp_\d", line)
        if module and flops:
            modules[module][1] += int(flops.group(1))
    rows = []
    for unit, names in UNITS:
        total = [0, 0, 0.0]
        for module, figures in modules.items():
            if module.split("$")[0] in names:
                total = [a + b for a, b in zip(total, figures)]
        rows.append((unit, *total))
    return rows, modules.get("design hierarchy")


def main():
    parser = argparse.ArgumentParser(description="cells by unit and engines by instance of one synthesis")
    parser.add_argument("units_report", help="cell report of the synthesis that keeps the units apart")
    parser.add_argument("netlist", help="flat synthesized netlist")
    args = parser.parse_args()

    rows, design = unit_table(args.units_report)
    if design is None or not any(row[1] for row in rows):
        sys.exit(f"size_record: no unit figures in {args.units_report}")
    print(f"{'unit':34s} {'cells':>8s} {'registers':>9s} {'area um2':>12s}")
    for unit, cells, registers, area in rows:
        print(f"{unit:34s} {cells:8d} {registers:9d} {area:12.0f}")
    print(f"{'sum of the units':34s} {sum(r[1] for r in rows):8d} {sum(r[2] for r in rows):9d} {sum(r[3] for r in rows):12.0f}")
    print(f"{'whole design':34s} {design[0]:8d} {design[1]:9d} {design[2]:12.0f}")

    text = open(args.netlist).read()
    for label, pattern in ENGINES:
        found = sorted({int(index) for index in re.findall(pattern, text)})
        print(f"{label}: {len(found)}" + (f" ({', '.join(str(i) for i in found)})" if found else ""))


if __name__ == "__main__":
    main()
