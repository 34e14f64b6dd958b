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
SEARCH_DEPTH = 200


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


def clock_ports(module, driven, net):
    """Ports that reach a clock net through buffers, inverters, muxes and gates"""
    found = set()
    pending = [net]
    seen = set()
    while pending:
        net = module.find(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        if net not in driven:
            found.add(net)
            continue
        name, cell, pin = driven[net]
        pins = module.instances[name][1]
        if GATE_CELL.match(cell):
            pending.append(pins.get("CLK", ""))
        elif cell.startswith("sg13g2_mux2"):
            pending += [pins.get("A0", ""), pins.get("A1", "")]
        elif re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            pending.append(pins.get("A", ""))
    return found


def check(path, top, enable, forbidden=(), allowed=()):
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
        if name.lstrip("\\") not in allowed:
            reached = clock_ports(module, driven, pins.get("CLK", "")) & set(forbidden)
            if reached:
                faults.append(f"{name}: clocked from {', '.join(sorted(reached))}, which takes no register gates")
    return gates, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--min-gates", type=int, default=1)
    parser.add_argument("--forbid-clock", nargs="*", default=[], help="clock ports that no gate may sit behind")
    parser.add_argument("--allow", nargs="*", default=[], help="gates exempt from --forbid-clock")
    args = parser.parse_args()

    print(f"clock gates: reading {args.netlist}")
    try:
        gates, faults = check(args.netlist, args.top, args.enable, args.forbid_clock, args.allow)
    except (OSError, RuntimeError) as error:
        print(f"FAIL clock gates of {args.top}: {error}")
        return 1
    for fault in faults[:20]:
        print(f"  {fault}")
    if gates < args.min_gates:
        print(f"FAIL clock gates of {args.top}: {gates} gates, expected at least {args.min_gates}")
        return 1
    if faults:
        print(f"FAIL clock gates of {args.top}: {len(faults)} faults in {gates} gates")
        return 1
    print(f"PASS clock gates of {args.top}: all {gates} gates take their test enable from {args.enable}"
          + (f", none behind {', '.join(args.forbid_clock)} but {', '.join(args.allow)}" if args.forbid_clock else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
