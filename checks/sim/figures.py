#!/usr/bin/env python3
"""Worst FIGURE lines over several logs"""

import re
import sys

# figures where the smallest value is the worst
LOWER_IS_WORSE = {"gated_pulse_pct"}


def main():
    worst = {}
    for path in sys.argv[1:]:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"FIGURE (\S+) (\S+)", line)
                if not match:
                    continue
                name, value = match.group(1), float(match.group(2))
                if name not in worst:
                    worst[name] = value
                elif name in LOWER_IS_WORSE:
                    worst[name] = min(worst[name], value)
                else:
                    worst[name] = max(worst[name], value)
    if not worst:
        print("no FIGURE lines found")
        return 1
    for name, value in worst.items():
        print(f"FIGURE {name} {value:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
