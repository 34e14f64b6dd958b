#!/usr/bin/env python3
"""Clock gate test enables in a gate-level netlist"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "sim"))
from scan_chains import parse  # noqa: E402

GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
PASS_THROUGH = {"sg13g2_buf": False, "sg13g2_dlygate": False, "sg13g2_inv": True}
SEARCH_DEPTH = 16


def drivers(module):
    """Driving instance and pin of each net"""
    driven = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                driven[module.find(net)] = (name, cell, pin)
    return driven


def source(module, driven, net, enable):
    """Where a test enable comes from: the port, or what stops the trace"""
    inverted = False
    for _ in range(SEARCH_DEPTH):
        net = module.find(net)
        if net == module.find(enable):
            return ("inverted port" if inverted else "port"), net
        if net not in driven:
            return "open", net
        name, cell, pin = driven[net]
        family = re.match(r"[a-z0-9]+_[a-z]+", cell)
        family = family.group(0) if family else cell
        if family not in PASS_THROUGH:
            return f"{cell} {name}", net
        inverted ^= PASS_THROUGH[family]
        net = module.instances[name][1].get("A", "")
    return "too deep", net


def check(path, top, enable):
    modules = parse([path])
    if top not in modules:
        raise RuntimeError(f"{path}: no module {top}")
    module = modules[top]
    driven = drivers(module)
    gates = 0
    faults = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if not GATE_CELL.match(cell):
            continue
        gates += 1
        if "SCE" not in pins:
            faults.append(f"{name}: test enable open")
            continue
        kind, net = source(module, driven, pins["SCE"], enable)
        if kind != "port":
            faults.append(f"{name}: test enable {net} from {kind}, not {enable}")
    return gates, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--min-gates", type=int, default=1)
    args = parser.parse_args()

    print(f"clock gates: reading {args.netlist}")
    try:
        gates, faults = check(args.netlist, args.top, args.enable)
    except (OSError, RuntimeError) as error:
        print(f"FAIL clock gates of {args.top}: {error}")
        return 1
    for fault in faults[:20]:
        print(f"  {fault}")
    if gates < args.min_gates:
        print(f"FAIL clock gates of {args.top}: {gates} gates, expected at least {args.min_gates}")
        return 1
    if faults:
        print(f"FAIL clock gates of {args.top}: {len(faults)} of {gates} gates not opened by {args.enable}")
        return 1
    print(f"PASS clock gates of {args.top}: all {gates} gates take their test enable from {args.enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
