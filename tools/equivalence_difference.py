#!/usr/bin/env python3
"""Pass only if the check's report shows a compare point that differs on the named register.

usage: equivalence_difference.py REPORT.json REGISTER

The 156 unread reference registers keep every difference from a final
verdict, so a found difference ends as INCONCLUSIVE (exit 2) with the
differing points in the diagnosis.
"""
import json
import sys

report_file, register = sys.argv[1:3]
try:
    report = json.load(open(report_file))
except (OSError, ValueError) as error:
    sys.exit(f"difference FAIL {report_file} can't be read: {error}")
if report.get("exit_code") == 0 or report.get("verdict") == "EQUIVALENT":
    sys.exit(f"difference FAIL the check proved the faulty copy equal ({report.get('verdict')})")
failing = (report.get("diagnosis") or {}).get("failing", [])
points = [entry["candidate"] for entry in failing if register in entry.get("candidate", "")]
if not points:
    sys.exit(f"difference FAIL no differing point on {register}: {report.get('verdict')} {report.get('why')}")
print(f"difference PASS {report.get('verdict')} (exit {report.get('exit_code')}), {len(failing)} points differ, among them {points[0]}")
