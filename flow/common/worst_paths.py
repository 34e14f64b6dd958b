#!/usr/bin/env python3
# Worst paths of a sign-off run, per mode

import argparse
import os
import re
import sys


def read_paths(path):
    paths = []
    start = end = group = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].split("(")[0].strip()
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].split("(")[0].strip()
            elif line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise SystemExit(f"worst_paths: {path}: a slack line with no start or end point")
                paths.append((float(match.group(1)), start, end, group))
                start = end = group = None
    if not paths:
        raise SystemExit(f"worst_paths: {path} holds no path")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    for mode in ("func", "shift"):
        for side, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
            report = os.path.join(args.run, "timing", mode, corner, f"{side}.rpt")
            if not os.path.isfile(report):
                raise SystemExit(f"worst_paths: no {report}")
            worst = sorted(set(read_paths(report)))[:args.count]
            print(f"{mode} {side} {corner}")
            for slack, start, end, group in worst:
                print(f"  {slack:+.3f}  {start} -> {end}  ({group})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
