#!/usr/bin/env python3
"""L outline for the top's LEF"""

import argparse
import re
import sys
from pathlib import Path


def die_polygon(def_text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    area = re.search(r"^DIEAREA (.*?);", def_text, re.M)
    if not match or not area:
        sys.exit("lef_outline: the DEF has no UNITS or DIEAREA line")
    scale = float(match.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) != 6:
        sys.exit(f"lef_outline: expected an L of 6 corners in DIEAREA, found {len(points)}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    points = die_polygon(args.def_file.read_text())
    width = max(x for x, _ in points)
    height = max(y for _, y in points)

    # find the notch corner: the one vertex inside the bounding box
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        sys.exit(f"lef_outline: expected one inner corner, found {inner}")
    notch_x, notch_y = inner[0]
    notch_north = any(x == notch_x and y == height for x, y in points)
    notch_east = any(x == width and y == notch_y for x, y in points)
    if not (notch_north and notch_east):
        sys.exit("lef_outline: the notch is not at the north-east corner")

    lef = args.lef.read_text()
    box = f"RECT  0 0 {width:g} {height:g} ;"
    lines = lef.splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit("lef_outline: the LEF has no OBS section")
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END")

    # Cut the notch out of every obstruction. Each layer is blocked over the
    # L only, so that the chip can place the reference block in the notch.
    replaced = 0
    body = []
    for line in lines[start + 1:end]:
        if line.strip() == box:
            indent = line[:len(line) - len(line.lstrip())]
            body.append(f"{indent}RECT  0 0 {width:g} {notch_y:g} ;")
            body.append(f"{indent}RECT  0 {notch_y:g} {notch_x:g} {height:g} ;")
            replaced += 1
        else:
            body.append(line)
    if replaced == 0:
        sys.exit("lef_outline: no obstruction covers the bounding box")

    # Give the outline as an OVERLAP polygon
    outline = " ".join(f"{x:g} {y:g}" for x, y in points)
    overlap = ["    LAYER OVERLAP ;", f"     POLYGON  {outline} ;"]
    lines[start + 1:end] = overlap + body

    # Refuse a pin shape in the notch
    for match in re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", "\n".join(lines[:start])):
        x1, y1, x2, y2 = map(float, match.groups())
        if x1 > notch_x + 1e-3 and y1 > notch_y + 1e-3:
            sys.exit(f"lef_outline: a pin shape lies in the notch: {match.group(0)}")

    args.out.write_text("\n".join(lines) + "\n")
    print(f"lef_outline: {replaced} layers blocked over the L, notch from ({notch_x:g}, {notch_y:g})")


if __name__ == "__main__":
    main()
