#!/usr/bin/env python3
"""Bad copies of a Liberty view for check-liberty"""

import argparse
import re
import sys
from pathlib import Path


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit(f"unbalanced group from offset {start}")


def pin_span(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        raise SystemExit(f"no pin {pin}")
    return match.start(), block_end(text, match.start())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["arc", "pin", "extra", "table", "syntax", "missing"])
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--pin", default="frame_start")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--shift-ns", type=float, default=0.1)
    args = parser.parse_args()

    text = args.source.read_text()
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.unlink(missing_ok=True)
    start, end = pin_span(text, args.pin)

    # Leave no copy at all
    if args.kind == "missing":
        print(f"no copy of {args.source} at {args.copy}")
        return 0

    # Drop the pin group
    if args.kind == "pin":
        text = text[:start] + text[end:]
        print(f"pin {args.pin} removed")

    # Add a pin that the design does not have
    if args.kind == "extra":
        spare = re.sub(r'pin\s*\(\s*"?%s"?\s*\)' % re.escape(args.pin), f'pin("{args.pin}_spare")', text[start:end], count=1)
        text = text[:end] + "\n    " + spare + text[end:]
        print(f"pin {args.pin}_spare added")

    # Drop the last entry of the first row of the pin's first table
    if args.kind == "table":
        opening = text.index("values(", start)
        row_end = text.index('"', text.index('"', opening) + 1)
        cut = text.rindex(",", opening, row_end)
        text = text[:cut] + text[row_end:]
        print(f"first table of {args.pin} one entry short at offset {cut}")

    # Cut the closing brace of the pin's first timing group
    if args.kind == "syntax":
        timing = text.index("timing()", start)
        close = block_end(text, timing) - 1
        text = text[:close] + text[close + 1:]
        print(f"first timing group of {args.pin} left open at offset {close}")

    # Move every entry of one hold table
    if args.kind == "arc":
        block = text[start:end]
        groups = []
        position = 0
        while (timing := block.find("timing()", position)) >= 0:
            close = block_end(block, timing)
            group = block[timing:close]
            if f'related_pin : "{args.clock}"' in group and "timing_type : hold_rising" in group:
                groups.append((timing, close))
            position = close
        if len(groups) != 1:
            raise SystemExit(f"{len(groups)} hold arcs of {args.pin} from {args.clock}, expected 1")
        timing, close = groups[0]
        group = block[timing:close]
        opening = group.index("values(", group.index("rise_constraint")) + len("values(")
        closing = group.index(");", opening)
        moved = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                       lambda number: f"{float(number.group()) + args.shift_ns:.5f}",
                       group[opening:closing])
        block = block[:timing] + group[:opening] + moved + group[closing:] + block[close:]
        text = text[:start] + block + text[end:]
        print(f"hold rise_constraint of {args.pin} from {args.clock} moved by {args.shift_ns:+g} ns")

    args.copy.write_text(text)
    print(f"wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
