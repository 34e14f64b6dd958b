#!/usr/bin/env python3
"""Port arc tables of the top's Liberty view"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')

# Tables that the port timing replaces, by timing type and table, with the
# quantity and edge of the table file
TABLES = {
    ("setup_rising", "rise_constraint"): ("setup", "rise"),
    ("setup_rising", "fall_constraint"): ("setup", "fall"),
    ("hold_rising", "rise_constraint"): ("hold", "rise"),
    ("hold_rising", "fall_constraint"): ("hold", "fall"),
    ("rising_edge", "cell_rise"): (None, "rise"),
    ("rising_edge", "cell_fall"): (None, "fall"),
}
# Template variables of each quantity
VARIABLES = {
    "setup": ("related_pin_transition", "constrained_pin_transition"),
    "hold": ("related_pin_transition", "constrained_pin_transition"),
    "early": ("input_net_transition", "total_output_net_capacitance"),
    "late": ("input_net_transition", "total_output_net_capacitance"),
}


def fail(message):
    sys.exit(f"port_tables: {message}")


def read_points(path):
    points = defaultdict(dict)
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            key = (row["port"], row["related"], row["quantity"], row["edge"])
            # a point timed twice keeps its later value, which is the budget's
            points[key][(float(row["clock_slew"]), float(row["point"]))] = row["value"]
    if not points:
        fail(f"{path} holds no timed arc")
    return points


def grid(points, key, offset):
    first = sorted({x for x, _ in points})
    second = sorted({y for _, y in points})
    if len(points) != len(first) * len(second):
        fail(f"{' '.join(key)}: {len(points)} points do not fill a grid of {len(first)} x {len(second)}")
    rows = [",".join(points[(x, y)] for y in second) for x in first]
    return first, [y + offset for y in second], rows


def number_list(values):
    return ",".join(f"{value:.6g}" for value in values)


def table_text(indent, kind, template, first, second, rows):
    lines = [f"{indent}{kind}({template}) {{",
             f'{indent}  index_1("{number_list(first)}");',
             f'{indent}  index_2("{number_list(second)}");']
    for number, row in enumerate(rows):
        start = " values(" if number == 0 else " "
        end = ");" if number == len(rows) - 1 else ",\\"
        lines.append(f'{start}"{row}"{end}')
    lines.append(f"{indent}}}")
    return [line + "\n" for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("--points", required=True, type=Path, help="table file of flow/top/port_tables.tcl")
    args = parser.parse_args()

    points = read_points(args.points)
    lines = args.liberty.read_text().splitlines(keepends=True)
    templates = {}
    out = []
    stack = []
    used = set()
    kept = defaultdict(int)
    replaced = 0
    at = 0
    while at < len(lines):
        line = lines[at]
        opened = OPEN.match(line)
        if opened:
            kind, name = opened.groups()
            context = stack[-1] if stack else None
            if kind == "timing" and context and context["kind"] == "pin":
                stack.append({"kind": kind, "pin": context, "attributes": {}})
            elif context and context["kind"] == "timing" and (context["attributes"].get("timing_type"), kind) in TABLES:
                # take the whole table and put the timed one in its place
                end = at
                while not CLOSE.match(lines[end]):
                    end += 1
                quantity, edge = TABLES[(context["attributes"]["timing_type"], kind)]
                # the timing model puts an output's early arcs in the groups with an sdf_cond
                if quantity is None:
                    quantity = "early" if "sdf_cond" in context["attributes"] else "late"
                pin = context["pin"]
                key = (pin["name"], context["attributes"].get("related_pin"), quantity, edge)
                if key in points:
                    if tuple(templates.get(name, ())) != VARIABLES[quantity]:
                        fail(f"{args.liberty}:{at + 1}: template {name} is not indexed by {' and '.join(VARIABLES[quantity])}")
                    offset = 0.0
                    if quantity in ("early", "late"):
                        capacitance = pin["attributes"].get(f"{edge}_capacitance", pin["attributes"].get("capacitance"))
                        if capacitance is None:
                            fail(f"{args.liberty}:{at + 1}: pin {pin['name']} has no capacitance")
                        offset = float(capacitance)
                    indent = line[:len(line) - len(line.lstrip())]
                    out += table_text(indent, kind, name, *grid(points[key], key, offset))
                    used.add(key)
                    replaced += 1
                else:
                    kept[key[0]] += 1
                    out += lines[at:end + 1]
                at = end + 1
                continue
            else:
                stack.append({"kind": kind, "name": name, "attributes": {}})
            out.append(line)
        elif CLOSE.match(line):
            if not stack:
                fail(f"{args.liberty}:{at + 1}: unbalanced '}}'")
            group = stack.pop()
            if group["kind"] == "lu_table_template":
                templates[group["name"]] = [group["attributes"][f"variable_{number}"]
                                            for number in (1, 2) if f"variable_{number}" in group["attributes"]]
            out.append(line)
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2)
            out.append(line)
        at += 1
    if stack:
        fail(f"{args.liberty}: {len(stack)} group(s) left open at the end")

    missing = sorted(" ".join(key) for key in set(points) - used)
    if missing:
        fail(f"{args.liberty}: timed arcs without a table in the view: {', '.join(missing[:5])}")
    temporary = args.liberty.with_suffix(".lib.part")
    temporary.write_text("".join(out))
    temporary.replace(args.liberty)
    print(f"-- {args.liberty}: {replaced} tables from the port timing")
    if kept:
        print(f"-- {args.liberty}: {sum(kept.values())} tables kept as written, no timed path from "
              f"{', '.join(sorted(kept))}")


if __name__ == "__main__":
    main()
