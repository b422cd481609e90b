#!/usr/bin/env python3
"""Copy the RTL with one survivor of the mutation run applied, and print the copy's files in design.json's order."""
import json
import pathlib
import sys

# file, text of the original, text of the mutant
MUTANTS = {
    "table_enable": (
        "rtl/doa_sram_table.sv",
        [
            ("      enable_q <= 1'b0;\n", "      enable_q <= 1'b1;\n"),
            ("      enable_q <= request;\n", "      enable_q <= 1'b1;\n"),
        ],
    ),
    "track_gate": (
        "rtl/doa_track.sv",
        [
            (
                "  assign gate_enable = seed_request | (|seed_step) | update_request | update_step\n"
                "                     | psi_valid | (write_pending != 2'd0);\n",
                "  assign gate_enable = 1'b1;\n",
            ),
        ],
    ),
    "covariance_gate": (
        "rtl/doa_covariance.sv",
        [
            ("    .enable(accept_valid | (|phase)),\n", "    .enable(1'b1),\n"),
        ],
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: apply.py {{{'|'.join(MUTANTS)}}} OUT_DIR")
    name, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
    root = pathlib.Path(__file__).resolve().parents[2]
    files = json.loads((root / "design.json").read_text())["files"]
    target, edits = MUTANTS[name]

    written = []
    for file in files:
        text = (root / file).read_text()
        if file == target:
            for original, mutant in edits:
                # each edit has to match exactly once, so that a change of the RTL stops the run
                count = text.count(original)
                if count != 1:
                    sys.exit(f"apply.py: {file} holds {count} copies of {original.strip()!r}, not one")
                text = text.replace(original, mutant)
        path = out_dir / file
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        written.append(str(path))

    print(" ".join(written))


if __name__ == "__main__":
    main()
