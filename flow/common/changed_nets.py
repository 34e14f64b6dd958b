#!/usr/bin/env python3
"""Nets whose pins or wires differ between two DEFs of one level"""

import argparse
import sys


def nets(path):
    """Each signal net's statement, pins and wires, by name"""
    found = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            lines.append(text)
            if text.endswith(";"):
                found[name] = "\n".join(lines)
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", nargs="*", default=[], help="nets that the edits touched")
    args = parser.parse_args()

    try:
        before = nets(args.before)
        after = nets(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL changed nets: cannot run: {error}")
        return 1
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    touched = set(args.touched)
    others = [name for name in changed if name not in touched]
    print(f"nets changed: {len(changed)} of {len(before)}, {len(changed) - len(others)} touched by the edits, "
          f"{len(others)} beside them")
    for name in others:
        print(f"  changed beside the edits: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
