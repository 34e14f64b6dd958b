#!/usr/bin/env python3
"""Equivalence report summary"""

import json
import re
import sys

report_path, reference_path = sys.argv[1:3]

# Read the report, which a run killed by its time limit does not leave
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"report: none to read ({error})")
    sys.exit(1)

# Name each register cell of the reference by the signal on its Q pin
registers = {}
cell = None
with open(reference_path) as handle:
    for line in handle:
        header = re.match(r"\s*(?:\)|\\?\$\w+)\s+(\S+)\s+\($", line)
        if header:
            cell = header.group(1)
            continue
        output = re.match(r"\s*\.Q\((.*)\)\s*,?$", line)
        if cell and output:
            registers[cell] = output.group(1).strip().lstrip("\\").strip()


def named(text):
    """Put the register's name after each point of the reference in text"""
    def one(point):
        register = registers.get(point.group(1))
        return f"{point.group(0)} ({register}[{point.group(2)}])" if register else point.group(0)
    return re.sub(r"(_\d+_)\[(\d+)\]@1", one, text)


# Say whether the synthesis stages decided the search
print(f"report: verdict {report.get('verdict')}, {(report.get('resources') or {}).get('wall_s') or 0:.0f} s")
print(f"report: hints {named(report.get('hints') or 'none')}")

# List the points left open
for reason in report.get("reasons", []):
    found = re.match(r"(\d+) compare points are not decided: (.*)", reason.get("detail", ""))
    if not found:
        print(f"report: {reason.get('code')}: {reason.get('detail')}")
        continue
    points = [point.strip() for point in found.group(2).split(",")]
    print(f"report: {found.group(1)} compare points undecided, of which the report names {len(points)}:")
    for point in points:
        print(f"  {named(point)}")
