#!/usr/bin/env python3
"""Turn the clocks of a flat reference into enables of one step clock.

Each step is an edge of clk, of pclk or of both, as the new inputs clk_tick and pclk_tick choose.
A register behind a clock gate loads at a clk edge at which the gate's enable is high, which is what
the gate's latch passes, and a macro behind one sees its enable pin low at the other edges.
"""
import pathlib
import re
import sys

CELL = re.compile(r"^  (\\\$dff|\\\$adff|sg13g2_slgcp_1|RM_IHPSG13_\w+) (.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$", re.M)


def main():
    text = pathlib.Path(sys.argv[1]).read_text()

    # clock nets by alias, then the gated clocks
    clocks = {"clk": "clk_tick", "pclk": "pclk_tick"}
    for alias, source in re.findall(r"^  assign (\S+) = (clk|pclk);$", text, re.M):
        clocks[alias] = clocks[source]
    gates = {}
    for match in CELL.finditer(text):
        if match.group(1) == "sg13g2_slgcp_1":
            pins = dict((name, value.strip()) for name, value in PIN.findall(match.group(2)))
            gates[pins["GCLK"]] = f"({clocks[pins['CLK']]} & {pins['GATE']} )"
    clocks.update(gates)

    def rewrite(match):
        cell, body = match.group(1), match.group(2)
        if cell == "sg13g2_slgcp_1":
            return ""
        pins = dict((name, value.strip()) for name, value in PIN.findall(body))
        if cell.startswith("RM_"):
            for side in "AB":
                clock = pins.get(f"{side}_CLK")
                if clock is not None and clock in clocks:
                    body = body.replace(f".{side}_CLK({pins[side + '_CLK']}", f".{side}_CLK(clk_tick ", 1)
                    body = body.replace(f".{side}_MEN({pins[side + '_MEN']}",
                                        f".{side}_MEN(({pins[side + '_MEN']} ) & {clocks[clock]}", 1)
            return f"  {cell} {body}\n  );\n"
        enable = clocks[pins["CLK"]]
        body = body.replace(".CLK_POLARITY(1'h1),", ".CLK_POLARITY(1'h1),\n    .EN_POLARITY(1'h1),", 1)
        body = re.sub(r"\.CLK\(.*\),", f".CLK(clk_tick ),\n    .EN({enable} ),", body, count=1)
        return f"  {cell}e {body}\n  );\n"

    text = CELL.sub(rewrite, text)
    header = text.index(");\n", text.index("module "))
    text = text[:header] + ", clk_tick, pclk_tick" + text[header:]
    first = text.index("\n", header) + 1
    text = text[:first] + "  input clk_tick;\n  input pclk_tick;\n" + text[first:]
    pathlib.Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
