#!/usr/bin/env python3
"""Worst FIGURE lines over several logs, and a table for each gate"""

import argparse
import re
import sys

GATES = ["u_gate_core0", "u_gate_core1", "u_gate_core2", "u_gate_core3", "u_gate_tdc", "u_gate_ro"]

# figure, heading
LATENCY_COLUMNS = [
    ("stop_cycles", "stop"),
    ("busy_stop_cycles", "busy stop"),
    ("busy_margin_cycles", "busy margin"),
    ("restart_cycles", "restart"),
    ("high_pct", "high %"),
    ("low_pct", "low %"),
    ("lost_or_duplicated", "lost or dup."),
]
CLK_LAT_COLUMNS = [
    ("clk_lat_stop_reads", "new stop"),
    ("clk_lat_restart_reads", "new restart"),
    ("clk_lat_kept_reads", "kept"),
    ("clk_lat_not_recorded", "not recorded"),
    ("clk_lat_mismatches", "mismatches"),
]


def lower_is_worse(name):
    return name.endswith("_pct") or name.endswith("_margin_cycles")


def summed(name):
    return name.endswith("lost_or_duplicated") or name.split(".")[-1].startswith("clk_lat_")


def read_periods(paths):
    """clk_core period of each run, which must be one and the same"""
    periods = set()
    for path in paths:
        try:
            with open(path) as handle:
                found = re.findall(r"^FIGURE clk_core_period_ns (\S+)$", handle.read(), re.M)
        except OSError as error:
            print(f"cannot read {path}: {error}")
            return None
        if len(found) != 1:
            print(f"{path} gives {len(found)} clk_core periods, not one")
            return None
        periods.add(float(found[0]))
    if len(periods) != 1:
        print(f"the runs give different clk_core periods: {sorted(periods)}")
        return None
    return periods.pop()


def read_figures(paths):
    worst = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            print(f"cannot read {path}: {error}")
            return None
        found = 0
        for line in lines:
            match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
            if not match:
                continue
            found += 1
            name, value = match.group(1), float(match.group(2))
            if name == "clk_core_period_ns":
                continue
            if name not in worst:
                worst[name] = value
            elif summed(name):
                worst[name] += value
            elif lower_is_worse(name):
                worst[name] = min(worst[name], value)
            else:
                worst[name] = max(worst[name], value)
        if not found:
            print(f"no FIGURE lines in {path}")
            return None
    return worst


def cell(worst, gate, name):
    value = worst.get(f"{gate}.{name}")
    if value is None:
        return "-"
    return f"{value:.1f}" if name.endswith("_pct") else f"{value:g}"


def table(worst, columns):
    rows = [["gate"] + [heading for _, heading in columns]]
    for gate in GATES:
        rows.append([gate] + [cell(worst, gate, name) for name, _ in columns])
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(rows[0][i].ljust(widths[i]) for i in range(len(widths))).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(row[i].ljust(widths[i]) for i in range(len(widths))).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the runs")
    args = parser.parse_args()

    period = read_periods(args.logs)
    worst = read_figures(args.logs)
    if period is None or worst is None:
        return 1
    missing = [gate for gate in GATES if f"{gate}.stop_cycles" not in worst]
    if missing:
        print(f"no figures for {', '.join(missing)}")
        return 1

    print(f"clk_core period {period:.4f} ns ({1000.0 / period:.1f} MHz), cycles counted in it")
    print(f"worst over {len(args.logs)} runs (lost or duplicated: the sum)")
    print(table(worst, LATENCY_COLUMNS))
    print("CLK_LAT reads against the exact figures, summed over the runs")
    print(table(worst, CLK_LAT_COLUMNS))
    print(f"FIGURE clk_core_period_ns {period:.4f}")
    for name in ("stop_cycles", "restart_cycles", "gated_pulse_pct"):
        if name in worst:
            print(f"FIGURE {name} {worst[name]:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
