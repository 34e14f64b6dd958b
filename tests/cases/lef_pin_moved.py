#!/usr/bin/env python3
"""Copy a LEF with the first shape of its first signal pin moved by one track."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the first pin's first rectangle
pin = re.search(r"^\s*PIN (\S+)\n", text, re.M)
if not pin:
    sys.exit(f"pin case: no PIN in {source}")
rect = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)").search(text, pin.end())
if not rect:
    sys.exit(f"pin case: no RECT after PIN {pin.group(1)}")

# Move it 0.42 um along the edge
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = f"RECT  {x1:.2f} {y1 + 0.42:.2f} {x2:.2f} {y2 + 0.42:.2f}"
text = text[:rect.start()] + moved + text[rect.end():]
print(f"pin case: {pin.group(1)} moved by 0.42 um")

open(target, "w").write(text)
