#!/usr/bin/env python3
"""Pass only if the check's report ends NOT-EQUIVALENT with a differing point on the named register.

usage: equivalence_difference.py REPORT.json REGISTER
"""
import json
import sys

report_file, register = sys.argv[1:3]
try:
    report = json.load(open(report_file))
except (OSError, ValueError) as error:
    sys.exit(f"difference FAIL {report_file} can't be read: {error}")
verdict, code = report.get("verdict"), report.get("exit_code")
if verdict != "NOT-EQUIVALENT" or code != 1:
    sys.exit(f"difference FAIL the check ended {verdict} (exit {code}), not with a difference: {report.get('why')}")
differences = (report.get("comparison") or {}).get("differences", [])
points = [entry["candidate"] for entry in differences if register in entry.get("candidate", "")]
if not points:
    sys.exit(f"difference FAIL no differing point on {register}: {report.get('why')}")
print(f"difference PASS {verdict} (exit {code}), {len(differences)} point differs, {points[0]}, {report.get('why').split('; ')[-1]}")
