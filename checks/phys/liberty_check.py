#!/usr/bin/env python3
"""Liberty views of the top against its routed port timing"""

import argparse
import bisect
import csv
import json
import re
import sys
from pathlib import Path

QUANTITIES = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}, max),
    "hold": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}, max),
    "out_max": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}, max),
    "out_min": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}, min),
}
KNOWN_TIMING_TYPES = {"setup_rising", "hold_rising", "rising_edge"}
MEASURED_COLUMNS = [
    "corner", "group", "port", "direction", "clock", "quantity", "edge",
    "value_ns", "clock_slew_ns", "port_slew_ns", "load_pf", "through",
]


class CheckError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r"""
    (?P<skip>[ \t\r\f]+|\\\r?\n|/\*.*?\*/|//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        return next((group for group in self.groups if group.kind == kind), None)

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        chunk = match.group()
        if kind == "string":
            tokens.append(("value", chunk[1:-1], line))
        elif kind == "punct":
            tokens.append((chunk, chunk, line))
        elif kind == "word":
            tokens.append(("value", chunk, line))
        line += chunk.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.at = 0

    def fail(self, message):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else "end"

    def take(self, kind):
        if self.peek() != kind:
            self.fail(f"expected {kind!r}, found {self.peek()!r}")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def arguments(self):
        self.take("(")
        args = []
        current = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                args.append(" ".join(current))
                current = []
            elif self.peek() == "value":
                current.append(self.take("value")[1])
            else:
                self.fail(f"unexpected {self.peek()!r} in an argument list")
        self.take(")")
        if current or args:
            args.append(" ".join(current))
        return args

    def statements(self, group):
        while self.peek() not in ("}", "end"):
            _, name, line = self.take("value")
            if self.peek() == ":":
                self.take(":")
                words = []
                while self.peek() == "value":
                    words.append(self.take("value")[1])
                if not words:
                    self.fail(f"attribute {name} has no value")
                self.take(";")
                group.attributes[name] = " ".join(words)
            elif self.peek() == "(":
                args = self.arguments()
                if self.peek() == "{":
                    self.take("{")
                    child = Group(name, args, line)
                    self.statements(child)
                    self.take("}")
                    group.groups.append(child)
                else:
                    if self.peek() == ";":
                        self.take(";")
                    group.attributes.setdefault(name, args)
            else:
                self.fail(f"statement {name} is neither an attribute nor a group")

    def library(self):
        root = Group("file", [], 1)
        self.statements(root)
        if self.peek() != "end":
            self.fail("unbalanced '}'")
        library = root.first("library")
        if library is None or len(root.groups) != 1:
            self.fail("the file must hold exactly one library group")
        return library


def read_liberty(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return Parser(tokenize(path.read_text(), path), path).library()


def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise CheckError(f"{where}: not a list of numbers: {text[:40]!r}")


class Table:
    def __init__(self, group, templates, where):
        template_name = group.args[0] if group.args else ""
        if template_name == "scalar":
            template = Group("lu_table_template", ["scalar"], group.line)
        elif template_name in templates:
            template = templates[template_name]
        else:
            raise CheckError(f"{where}: unknown table template {template_name!r}")
        self.variables = []
        self.indices = []
        for number in (1, 2, 3):
            variable = template.value(f"variable_{number}")
            if variable is None:
                break
            index = group.value(f"index_{number}") or template.value(f"index_{number}")
            if not index:
                raise CheckError(f"{where}: no index_{number} for {variable}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0], where))
        if len(self.variables) > 2:
            raise CheckError(f"{where}: tables of three variables are not read")
        rows = group.value("values")
        if not rows:
            raise CheckError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows]
        shape = [len(index) for index in self.indices]
        if len(shape) == 0:
            expected = (1, 1)
        elif len(shape) == 1:
            expected = (1, shape[0])
        else:
            expected = tuple(shape)
        found = (len(self.values), len(self.values[0]))
        if found != expected or any(len(row) != found[1] for row in self.values):
            raise CheckError(f"{where}: {found[0]} x {found[1]} values for indices of {expected[0]} x {expected[1]}")

    def at(self, point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise CheckError(f"no measured value for table variable {missing[0]}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column_values = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column_values, point[self.variables[0]])


# Linear between the two nearest index points, and beyond the ends along the
# last segment, as a static timer reads a table
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    lower = upper - 1
    fraction = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


class View:
    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        self.templates = {group.args[0]: group for group in library.all("lu_table_template") if group.args}
        cells = [cell for cell in library.all("cell") if cell.args == [cell_name]]
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cell groups named {cell_name}")
        self.cell = cells[0]
        self.pins = {}
        self.supplies = {group.args[0] for group in self.cell.all("pg_pin") if group.args}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.add_pin(group)
            elif group.kind in ("bus", "bundle"):
                if group.all("timing"):
                    raise CheckError(f"{path}:{group.line}: timing on {group.kind} {group.args[0]} as a whole is not read")
                for member in group.all("pin"):
                    self.add_pin(member)

        # read every table once, so that a broken one fails even on a pin
        # that no comparison reaches
        for pin in self.pins.values():
            for timing in pin.all("timing"):
                for table in timing.groups:
                    Table(table, self.templates, f"{path}:{table.line}")

    def add_pin(self, group):
        for name in group.args:
            if name in self.pins:
                raise CheckError(f"{self.path}:{group.line}: pin {name} appears twice")
            self.pins[name] = group

    def capacitance(self, pin, edge):
        value = pin.value(f"{edge}_capacitance", pin.value("capacitance"))
        if value is None:
            raise CheckError(f"{self.path}:{pin.line}: pin {pin.args[0]} has no capacitance")
        return float(value)

    def arcs(self, name, clock):
        found = []
        for timing in self.pins[name].all("timing"):
            where = f"{self.path}:{timing.line}"
            related = timing.value("related_pin")
            timing_type = timing.value("timing_type", "combinational")
            if related is None:
                raise CheckError(f"{where}: timing group of {name} without related_pin")
            if related.split() != [clock]:
                continue
            if timing_type not in KNOWN_TIMING_TYPES:
                raise CheckError(f"{where}: {timing_type} arc of {name} from {clock} is not compared by this check")
            found.append(timing)
        return found


# Comparison

def read_measured(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != MEASURED_COLUMNS:
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {MEASURED_COLUMNS}")
        rows = list(reader)
    if not any(row["group"] not in ("other", "design") for row in rows):
        raise CheckError(f"{path}: no measured port")
    # the slack rows come last, so without them the session stopped early
    if len([row for row in rows if row["group"] == "design"]) != 2:
        raise CheckError(f"{path}: incomplete, the timing session stopped before its end")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number")


def model_value(view, row, point, derate):
    timing_type, tables, pick = QUANTITIES[row["quantity"]]
    arcs = [arc for arc in view.arcs(row["port"], row["clock"]) if arc.value("timing_type") == timing_type]
    values = []
    for arc in arcs:
        table_group = arc.first(tables[row["edge"]])
        if table_group is None:
            raise CheckError(f"{view.path}:{arc.line}: {timing_type} arc of {row['port']} without {tables[row['edge']]}")
        table = Table(table_group, view.templates, f"{view.path}:{table_group.line}")
        values.append(table.at(point))
    if not values:
        return None
    # Scale delay arcs as a set_timing_derate -cell_delay at the next level
    # would; constraint arcs are checks and stay as they are.
    if timing_type == "rising_edge":
        scale = derate[0] if pick is min else derate[1]
        values = [value * scale for value in values]
    return pick(values)


def compare_corner(corner, view, rows, tolerance, derate, failures, notes):
    design_ports = {row["port"]: row["direction"] for row in rows if row["group"] != "design"}
    view_ports = {name: pin.value("direction") for name, pin in view.pins.items()}
    view_ports.update({name: design_ports.get(name) for name in view.supplies})

    # every port in both sources, with one direction
    for name in sorted(set(design_ports) | set(view_ports)):
        if name not in view_ports:
            failures.append(f"FAIL {corner} port {name}: in the routed top, missing in {view.path}")
        elif name not in design_ports:
            failures.append(f"FAIL {corner} port {name}: in {view.path}, missing in the routed top")
        elif design_ports[name] != view_ports[name]:
            failures.append(f"FAIL {corner} port {name}: {design_ports[name]} in the routed top, "
                            f"{view_ports[name]} in the view")

    results = []
    for row in rows:
        if row["group"] in ("other", "design") or row["port"] not in view.pins:
            continue
        where = f"{corner} {row['port']} {row['quantity']} {row['edge']}"
        point = {
            "related_pin_transition": number(row["clock_slew_ns"], where),
            "input_net_transition": number(row["clock_slew_ns"], where),
        }
        if row["direction"] == "input":
            point["constrained_pin_transition"] = number(row["port_slew_ns"], where)
        else:
            pin = view.pins[row["port"]]
            point["total_output_net_capacitance"] = view.capacitance(pin, row["edge"]) + number(row["load_pf"], where)
        model = model_value(view, row, point, derate)
        routed = None if row["value_ns"] == "none" else number(row["value_ns"], where)
        if model is None and routed is None:
            notes.add(f"{corner} {row['port']}: no path and no arc, the port is unread")
            continue
        if model is None:
            failures.append(f"FAIL {where}: {routed:.4f} ns in the routed top, no arc in the view")
            continue
        if routed is None:
            failures.append(f"FAIL {where}: {model:.4f} ns in the view, no path in the routed top")
            continue
        results.append(dict(row, routed=routed, view=model, difference=model - routed))
        if abs(model - routed) > tolerance(routed):
            failures.append(f"FAIL {where}: view {model:.4f} ns, routed {routed:.4f} ns, "
                            f"difference {(model - routed) * 1000:+.1f} ps")
    return results


def summarize(corner, results, tolerance):
    lines = []
    keys = []
    for result in results:
        key = (result["group"], result["quantity"])
        if key not in keys:
            keys.append(key)
    lines.append(f"{'corner':6}  {'group':11}  {'quantity':8}  {'ports':>5}  {'worst diff':>10}  "
                 f"{'view':>8}  {'routed':>8}  port")
    for group, quantity in keys:
        members = [result for result in results if (result["group"], result["quantity"]) == (group, quantity)]
        worst = max(members, key=lambda result: abs(result["difference"]))
        ports = len({result["port"] for result in members})
        verdict = "" if all(abs(result["difference"]) <= tolerance(result["routed"]) for result in members) else "  over"
        lines.append(f"{corner:6}  {group:11}  {quantity:8}  {ports:5d}  {worst['difference'] * 1000:+8.1f} ps  "
                     f"{worst['view']:8.4f}  {worst['routed']:8.4f}  {worst['port']} {worst['edge']}{verdict}")
    return lines


def signoff_figures(path, corner_names, rows_by_corner):
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    lines = []
    for corner, rows in rows_by_corner.items():
        full = corner_names.get(corner, corner)
        for check in ("setup", "hold"):
            key = f"{check}_slack_func_{full}_ns"
            if key not in figures:
                raise CheckError(f"{path}: no figure {key}")
            routed = [row for row in rows if row["group"] == "design" and row["quantity"] == f"{check}_slack"]
            if len(routed) != 1:
                raise CheckError(f"no {check} slack of the routed top at {corner}")
            value = number(routed[0]["value_ns"], f"{corner} {check} slack")
            lines.append(f"FIGURE {check}_slack_func_{corner} routed {value:.4f} ns, "
                         f"sign-off {figures[key]:.4f} ns, difference {(value - figures[key]) * 1000:+.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "MEASURED"),
                        help="a corner, its Liberty view and the routed port figures of liberty_ports.tcl")
    parser.add_argument("--cell", default="dpe_top")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, default=0.0,
                        help="allow this share of the routed value where it is larger than the fixed tolerance")
    parser.add_argument("--delay-derate", nargs=2, type=float, default=[1.0, 1.0], metavar=("EARLY", "LATE"),
                        help="scale the view's clock-to-output arcs, to see whether a derate explains a difference")
    parser.add_argument("--signoff", type=Path, help="sign-off report.json, for its slack figures")
    parser.add_argument("--details", type=Path, help="every comparison, as a table")
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    # Reading a table between its index points leaves an error that grows with
    # the arc, so a long clock-to-output arc may take a share of its value.
    def tolerance(routed):
        return max(args.tolerance_ps / 1000, args.tolerance_pct / 100 * abs(routed))
    corner_names = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
    lines = []
    failures = []
    notes = set()
    detail_rows = []
    rows_by_corner = {}
    for corner, liberty, measured in args.corner:
        try:
            print(f"-- {corner}: reading {liberty}", flush=True)
            view = View(Path(liberty), args.cell)
            print(f"-- {corner}: {len(view.pins)} pins, reading {measured}", flush=True)
            rows = read_measured(Path(measured))
            rows_by_corner[corner] = rows
            results = compare_corner(corner, view, rows, tolerance, args.delay_derate, failures, notes)
            print(f"-- {corner}: {len(results)} arcs compared", flush=True)
            lines += summarize(corner, results, tolerance)
            detail_rows += results
        except CheckError as error:
            failures.append(f"FAIL {corner}: cannot run, {error}")
    if args.signoff:
        try:
            if not args.signoff.is_file():
                raise CheckError(f"{args.signoff} is missing")
            lines += signoff_figures(args.signoff, corner_names, rows_by_corner)
        except (CheckError, ValueError) as error:
            failures.append(f"FAIL sign-off figures: cannot run, {error}")

    if args.details:
        args.details.parent.mkdir(parents=True, exist_ok=True)
        columns = ["corner", "group", "port", "clock", "quantity", "edge", "view", "routed",
                   "difference", "clock_slew_ns", "port_slew_ns", "load_pf", "through"]
        with args.details.open("w") as handle:
            writer = csv.DictWriter(handle, columns, delimiter="\t", extrasaction="ignore")
            writer.writeheader()
            writer.writerows(detail_rows)

    lines += [f"NOTE {note}" for note in sorted(notes)]
    lines += failures
    verdict = f"FAIL check-liberty: {len(failures)} item(s) failed" if failures else "PASS check-liberty"
    condition = f"tolerance {args.tolerance_ps:g} ps"
    if args.tolerance_pct:
        condition += f" or {args.tolerance_pct:g}% of the routed value, the larger"
    if args.delay_derate != [1.0, 1.0]:
        condition += f", clock-to-output arcs of the view derated {args.delay_derate[0]:g} early, {args.delay_derate[1]:g} late"
    lines.append(f"{verdict} ({condition})")
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")
    print("--- check-liberty")
    for line in lines:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
