#!/usr/bin/env python3
"""Antenna markers of the strict deck"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

RATIO = re.compile(r"ratio[^0-9]*([0-9.]+)", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    args = parser.parse_args()

    # a report that is missing or cut short means the deck did not finish
    if not args.report.exists():
        print(f"FAIL check-antenna-strict: no report {args.report}")
        return 1
    try:
        root = ElementTree.parse(args.report).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL check-antenna-strict: {args.report} cannot be read ({error})")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"FAIL check-antenna-strict: {args.report} has no categories or items")
        return 1

    # count markers by rule
    rules = [category.findtext("name") for category in categories.iter("category")]
    markers = Counter()
    for item in items.iter("item"):
        markers[item.findtext("category", "").strip("'")] += 1

    lines = [f"rules run: {len(rules)}"]
    for rule in sorted(markers):
        lines.append(f"FAIL {rule}: {markers[rule]} marker(s)")
    failed = sum(markers.values())
    lines.append(f"{'FAIL' if failed else 'PASS'} check-antenna-strict"
                 + (f": {failed} marker(s)" if failed else f": no marker in {len(rules)} rules"))
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or not rules else 0


if __name__ == "__main__":
    sys.exit(main())
