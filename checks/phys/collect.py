#!/usr/bin/env python3
"""Verdict of a physical check from the records of its sessions."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("records", nargs="+", type=Path)
    args = parser.parse_args()

    lines = []
    failed = 0
    for record in args.records:
        # a session that left no record crashed or never ran
        if not record.exists() or not record.read_text().strip():
            lines.append(f"FAIL {record.stem}: no record, the session did not finish")
            failed += 1
            continue
        for line in record.read_text().splitlines():
            lines.append(line)
            if line.startswith("FAIL"):
                failed += 1

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"{verdict} {args.check}" + (f": {failed} item(s) failed" if failed else ""))
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")

    print(f"--- {args.check}")
    for line in lines:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
