#!/usr/bin/env python3
"""Register groups behind clock gates in a gate-level netlist, as a table"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks" / "sim"))
from scan_chains import parse  # noqa: E402

GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w*$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")


def group_name(instance):
    """Register name without bit index and cell suffix, at most two levels deep"""
    name = instance.lstrip("\\").split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")
    return ".".join(parts[:3]) if len(parts) > 2 else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, default=40)
    parser.add_argument("--stop-gates", default="", help="prefix of the stop gates, which count as clock roots")
    args = parser.parse_args()

    print(f"gated groups: reading {args.netlist}", file=sys.stderr)
    modules = parse([args.netlist])
    if args.top not in modules:
        sys.exit(f"gated groups: no module {args.top} in {args.netlist}")
    module = modules[args.top]

    # follow each gate's output through clock buffers to the flops it clocks
    behind = {}
    for name, (cell, pins) in module.instances.items():
        if not GATE.match(cell) or "GCLK" not in pins:
            continue
        if args.stop_gates and name.lstrip("\\").startswith(args.stop_gates):
            continue
        pending = [pins["GCLK"]]
        seen = set()
        while pending:
            net = module.find(pending.pop())
            if net in seen:
                continue
            seen.add(net)
            for load, pin in module.loads.get(net, []):
                load_cell, load_pins = module.instances[load]
                if FLOP.match(load_cell) and pin == "CLK":
                    behind[load] = name
                elif BUFFER.match(load_cell) and pin == "A":
                    pending += [value for key, value in load_pins.items() if key in ("X", "Y")]

    # count every flop by group, gated or not
    total = collections.Counter()
    gated = collections.Counter()
    gates = collections.defaultdict(set)
    for name, (cell, pins) in module.instances.items():
        if not FLOP.match(cell):
            continue
        group = group_name(name)
        total[group] += 1
        if name in behind:
            gated[group] += 1
            gates[group].add(behind[name])

    flops = sum(total.values())
    print(f"{len(set(behind.values()))} gates clock {len(behind)} of {flops} flops")
    width = max(len(group) for group in total) + 2
    print(f"{'register group'.ljust(width)}{'flops':>7}{'gated':>7}{'gates':>7}")
    for group, count in total.most_common(args.limit):
        print(f"{group.ljust(width)}{count:>7}{gated[group]:>7}{len(gates[group]):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
