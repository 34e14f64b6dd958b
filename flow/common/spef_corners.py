#!/usr/bin/env python3
"""SPEF for each corner from the nominal extraction"""

import argparse
import re
import sys
from pathlib import Path

# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less, as the sign-off's timing does.
CORNERS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", type=Path)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    text = args.spef.read_text()
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+(\w+)\s*$", text, re.M)
    if not unit:
        sys.exit(f"spef_corners: {args.spef} has no *C_UNIT line")
    base = float(unit.group(1))

    # scale the unit line only
    for corner, scale in CORNERS.items():
        line = f"*C_UNIT {base * scale:g} {unit.group(2)}"
        out = Path(f"{args.prefix}_{corner}.spef")
        out.write_text(text[:unit.start()] + line + text[unit.end():])
        print(f"spef_corners: {out} with {line}")


if __name__ == "__main__":
    main()
