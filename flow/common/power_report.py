#!/usr/bin/env python3
# Power by unit, kind and register group

import argparse
import re
import statistics
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
SRAM = re.compile(r"RM_\w+$")
STANDARD = re.compile(r"sg13g2_\w+$")

# cells a clock passes through, with their clock inputs
CLOCK_THROUGH = [
    (re.compile(r"sg13g2_(buf|inv|dlygate)\w*$"), ("A",)),
    (re.compile(r"sg13g2_mux2_\d+$"), ("A0", "A1")),
    (CLOCK_GATE, ("CLK",)),
]

KINDS = ["clock tree", "flip-flops", "clock gates", "latches", "combinational", "SRAM", "fill, antenna"]
SHARED = "(shared)"
QUIET = 0.001
BINS = [(0.01, "<1%"), (0.10, "1-10%"), (0.50, "10-50%"), (None, ">=50%")]


class InputError(Exception):
    pass


def progress(text):
    print(f"power_report: {text}", file=sys.stderr, flush=True)


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# power table

def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    rows = {}
    with open_text(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            raise InputError(f"{path}:1: header is not '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected: {line.strip()!r}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number: {line.strip()!r}")
            # The tool writes total_w rounded to single precision.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise InputError(f"{path}:{number}: total_w is not the sum of the other three")
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


# activity

def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = None
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            trailer = number
            break
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: line not understood: {line[:120]!r}")
        try:
            toggles, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"{path}:{number}: activity is not a number: {line[:120]!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)

    # The block that applies the table comes last, so a file cut short loses it.
    if trailer is None or lines[-1] != "}":
        raise InputError(f"{path}: the closing foreach block is missing, so the file is cut short")
    return activity


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|\S")


def tokenize(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            tokens.append((match.group(0), number))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.tokens = tokenize(path)
        self.position = 0
        self.parse()

    def fail(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise InputError(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected, found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"a name expected, found '{token}'")
        return token

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            else:
                self.instance()
        if self.position != len(self.tokens):
            self.fail("text after endmodule")
        if not self.instances:
            self.fail("no instances")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"a number expected, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declaration(self):
        kind = self.take()
        span = self.range()
        while True:
            name = self.name()
            if span is not None:
                self.ranges[name] = span
            if kind != "wire":
                for bit in self.bits(name, span):
                    self.ports[bit] = kind
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return nets
        if token == ")":
            return []
        if re.match(r"\d+'", token):
            self.take()
            return []
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.ranges.get(name))

    def instance(self):
        cell = self.name()
        name = self.name()
        if name in self.instances:
            self.fail(f"instance {name} declared twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# connectivity

def connect(netlist, partitions):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    macro_pins = []
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port].append((None, port))
        else:
            loads[port].append((None, port))
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if cell in partitions or SRAM.match(cell):
                    macro_pins.append((name, pin, net))
                elif pin in OUTPUT_PINS:
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))

    # The netlist gives no direction for macro pins, so a macro pin is taken as an output where it
    # is the only pin on its net that could drive it, and as an input where a cell or port drives.
    direction = {}
    on_net = defaultdict(list)
    for name, pin, net in macro_pins:
        on_net[net].append((name, pin))
    for net, pins in on_net.items():
        if drivers.get(net):
            for name, pin in pins:
                direction.setdefault((netlist.instances[name][0], pin), set()).add("input")
        elif len(pins) == 1:
            name, pin = pins[0]
            direction.setdefault((netlist.instances[name][0], pin), set()).add("output")
    for (cell, pin), seen in direction.items():
        if len(seen) > 1:
            raise InputError(f"pin {pin} of {cell} both drives a net and is driven")
    for net, pins in on_net.items():
        for name, pin in pins:
            seen = direction.get((netlist.instances[name][0], pin))
            if seen is None:
                raise InputError(f"direction of {name}.{pin} on net {net} cannot be told from the netlist")
            if "output" in seen:
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
    return drivers, loads


def kind_of(cell, partitions):
    if cell in partitions:
        return "partition"
    if SRAM.match(cell):
        return "SRAM"
    if PHYSICAL.match(cell):
        return "fill, antenna"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if LATCH.match(cell):
        return "latches"
    if FLOP.match(cell):
        return "flip-flops"
    if STANDARD.match(cell):
        return "combinational"
    return None


def clock_pins(cell, kind, pins):
    if kind == "flip-flops":
        return ["CLK"]
    if kind == "latches":
        return [pin for pin in ("GATE", "GATE_N") if pin in pins]
    if kind in ("SRAM", "partition"):
        return [pin for pin in pins if re.match(r"(?i)clk|.*clk$", pin)]
    return []


def through_pins(cell):
    for pattern, pins in CLOCK_THROUGH:
        if pattern.match(cell):
            return pins
    return None


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$", 1)[0])


# report tables

def table(caption, header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    align = ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{str(value):{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip()

    text = [f".. table:: {caption}", ""]
    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    text += ["   " + row for row in body]
    return "\n".join(text) + "\n"


def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def rate(value):
    return f"{100 * value:.2f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=INSTANCES_TSV",
                        help="a partition's master and the instances.tsv of its own run")
    parser.add_argument("--expect-mw", type=float, help="the sign-off total, checked to 0.005 mW")
    parser.add_argument("--groups", type=int, default=20, help="register groups listed")
    parser.add_argument("--output", help="reStructuredText file (default: standard output)")
    args = parser.parse_args()

    try:
        text = report(args)
    except InputError as error:
        print(f"power_report: error: {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    progress("done")
    return 0


def report(args):
    # read the partitions
    partitions = {}
    for item in args.partition:
        cell, _, path = item.partition("=")
        if not path:
            raise InputError(f"--partition {item}: CELL=INSTANCES_TSV expected")
        rows = read_instances(path)
        partitions[cell] = sum(internal + switching + leakage for _, internal, switching, leakage in rows.values())
        progress(f"partition {cell}: {len(rows)} rows, {mw(partitions[cell])} mW")

    # read the level
    power = read_instances(args.instances)
    progress(f"{args.instances}: {len(power)} instances")
    activity = read_activity(args.activity)
    progress(f"{args.activity}: {len(activity)} pins and ports")
    netlist = Netlist(args.netlist)
    progress(f"{args.netlist}: module {netlist.module}, {len(netlist.instances)} instances")

    # check the netlist against the power table
    missing = sorted(set(netlist.instances) - set(power))
    extra = sorted(set(power) - set(netlist.instances))
    if missing:
        raise InputError(f"{len(missing)} instances of the netlist have no row in {args.instances} "
                         f"({', '.join(missing[:3])}, ...)")
    if extra:
        raise InputError(f"{len(extra)} rows of {args.instances} are not in the netlist ({', '.join(extra[:3])}, ...)")
    for name, (cell, _) in netlist.instances.items():
        if power[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")

    # kinds
    kind = {}
    for name, (cell, _) in netlist.instances.items():
        kind[name] = kind_of(cell, partitions)
        if kind[name] is None:
            raise InputError(f"{name}: master {cell} is not a library cell or SRAM; "
                             f"give a partition's power with --partition {cell}=INSTANCES_TSV")
    for name, (cell, internal, switching, leakage) in power.items():
        if kind[name] == "partition" and internal + switching + leakage != 0:
            raise InputError(f"{name} has power of its own in the table, so the partition would count twice")

    # named units, with flat-named registers in the level's own module
    own = netlist.module
    unit = {}
    for name in netlist.instances:
        if "." in name:
            unit[name] = name.split(".", 1)[0]
        elif kind[name] in ("SRAM", "partition"):
            unit[name] = name
        elif kind[name] in ("flip-flops", "latches", "clock gates"):
            unit[name] = own
        else:
            unit[name] = None
    drivers, loads = connect(netlist, partitions)

    # trace the clock tree back from every clock pin
    sinks = []
    for name, (cell, pins) in netlist.instances.items():
        for pin in clock_pins(cell, kind[name], pins):
            for net in pins[pin]:
                sinks.append((name, pin, net))
    sink_units = defaultdict(set)
    clock_tree = set()
    roots = {}

    def net_roots(net, seen):
        if net in roots:
            return roots[net]
        if net in seen:
            raise InputError(f"clock net {net} is part of a loop")
        seen.add(net)
        found = set()
        for driver, pin in drivers.get(net, []):
            if driver is None:
                found.add(pin)
                continue
            cell, pins = netlist.instances[driver]
            through = through_pins(cell)
            if through is None or kind[driver] in ("SRAM", "partition"):
                found.add(f"{driver}.{pin}")
                continue
            if kind[driver] != "clock gates":
                clock_tree.add(driver)
            for input_pin in through:
                for input_net in pins.get(input_pin, []):
                    found |= net_roots(input_net, seen)
        roots[net] = frozenset(found)
        return roots[net]

    for name, pin, net in sinks:
        net_roots(net, set())
    upstream = {}

    def cells_above(net):
        if net in upstream:
            return upstream[net]
        found = set()
        for driver, _ in drivers.get(net, []):
            if driver is None or (driver not in clock_tree and kind[driver] != "clock gates"):
                continue
            found.add(driver)
            cell, pins = netlist.instances[driver]
            for input_pin in through_pins(cell):
                for input_net in pins.get(input_pin, []):
                    found |= cells_above(input_net)
        upstream[net] = frozenset(found)
        return upstream[net]

    for name, pin, net in sinks:
        for cell_name in cells_above(net):
            sink_units[cell_name].add(unit[name])
    for name in clock_tree:
        kind[name] = "clock tree"
        if unit[name] is None:
            units = sink_units[name]
            unit[name] = next(iter(units)) if len(units) == 1 else SHARED
    progress(f"clock tree: {len(clock_tree)} cells above {len(sinks)} clock pins")

    # flat-named logic by its loads, then by its drivers
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if any(driver == name for driver, _ in drivers.get(net, [])):
                    outputs[name].append(net)
                else:
                    inputs[name].append(net)
    load_cells = {}
    driver_cells = {}
    for name in netlist.instances:
        load_cells[name] = {load for net in outputs[name] for load, _ in loads.get(net, []) if load is not None}
        driver_cells[name] = {driver for net in inputs[name] for driver, _ in drivers.get(net, [])
                              if driver is not None and not netlist.instances[driver][0].startswith("sg13g2_tie")}

    def settle(neighbours):
        changed = False
        while True:
            settled = 0
            for name in netlist.instances:
                if unit[name] is not None or not neighbours[name]:
                    continue
                units = {unit[other] for other in neighbours[name]}
                if None in units or SHARED in units or len(units) != 1:
                    continue
                unit[name] = units.pop()
                settled += 1
            if not settled:
                return changed
            changed = True

    while settle(load_cells) | settle(driver_cells):
        pass
    for name in netlist.instances:
        if unit[name] is None:
            unit[name] = SHARED

    # power by unit and kind
    by_unit = defaultdict(lambda: defaultdict(float))
    leakage_by_unit = defaultdict(float)
    cells_by_unit = defaultdict(int)
    for name, (cell, internal, switching, leakage) in power.items():
        by_unit[unit[name]][kind[name]] += internal + switching
        leakage_by_unit[unit[name]] += leakage
        if kind[name] == "partition":
            by_unit[unit[name]]["partition"] += partitions[cell]
        if kind[name] != "fill, antenna":
            cells_by_unit[unit[name]] += 1
    kinds = KINDS + (["partition"] if partitions else [])
    total = sum(sum(row.values()) for row in by_unit.values()) + sum(leakage_by_unit.values())
    if args.expect_mw is not None and abs(total * 1e3 - args.expect_mw) > 0.005:
        raise InputError(f"the rows add up to {mw(total)} mW, not the {args.expect_mw} mW expected")

    def unit_order(name):
        return (name == SHARED, -(sum(by_unit[name].values()) + leakage_by_unit[name]))

    rows = []
    for name in sorted(by_unit, key=unit_order):
        unit_total = sum(by_unit[name].values()) + leakage_by_unit[name]
        rows.append([name, cells_by_unit[name]] + [mw(by_unit[name][item]) for item in kinds]
                    + [mw(leakage_by_unit[name]), mw(unit_total), percent(unit_total, total)])
    sums = [sum(row[item] for row in by_unit.values()) for item in kinds]
    rows.append(["total", sum(cells_by_unit.values())] + [mw(value) for value in sums]
                + [mw(sum(leakage_by_unit.values())), mw(total), "100.0"])
    header = ["unit", "cells"] + kinds + ["leakage", "total", "share (%)"]
    out = [f".. Generated by flow/common/power_report.py from {args.instances}, {args.activity} and {args.netlist}.", ""]
    out.append(table(f"Power of {own} by unit and kind (mW)", header, rows))
    internal = sum(item[1] for item in power.values())
    switching = sum(item[2] for item in power.values())
    leakage = sum(item[3] for item in power.values())
    sentence = (f"The leaf cells of {own} add up to {mw(internal + switching + leakage)} mW (internal "
                f"{mw(internal)}, switching {mw(switching)}, leakage {mw(leakage)} mW)")
    if partitions:
        count = sum(1 for name in power if kind[name] == "partition")
        sentence += (f", and with the {count} partition instances at the power of their own run "
                     f"({', '.join(f'{cell} {mw(value)} mW' for cell, value in partitions.items())}) the level adds up to {mw(total)} mW")
    out.append(sentence + ".\n")

    # clock tree by clock port
    sink_nets = {net for _, _, net in sinks}
    by_root = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0, 0.0])
    for name in clock_tree:
        cell, pins = netlist.instances[name]
        found = {root for pin in through_pins(cell) for net in pins.get(pin, []) for root in roots.get(net, ())}
        figures = by_root[", ".join(sorted(root for root in found if "." not in root)) or "-"]
        value = sum(power[name][1:])
        leaf = any(net in sink_nets for net in outputs[name])
        figures[0] += 1
        figures[1] += value
        if leaf:
            figures[2] += 1
            figures[3] += value
        if unit[name] == SHARED:
            figures[5 if not leaf else 4] += value
    rows = [[key, count, mw(value), leaves, mw(leaf_value), mw(shared_leaves), mw(shared_above)]
            for key, (count, value, leaves, leaf_value, shared_leaves, shared_above)
            in sorted(by_root.items(), key=lambda item: -item[1][1])]
    header = ["clock ports reached", "cells", "power", "leaf cells", "leaf power", "shared leaves", "shared above"]
    out.append(table(f"Clock tree of {own} by clock port (mW)", header, rows))

    # registers
    cycle = {}
    change = {}
    for name, (cell, pins) in netlist.instances.items():
        if kind[name] not in ("flip-flops", "latches"):
            continue
        clock_pin = clock_pins(cell, kind[name], pins)[0]
        output_pin = "Q" if "Q" in pins else "Q_N"
        for pin in (clock_pin, output_pin):
            if f"{name}.{pin}" not in activity:
                raise InputError(f"no activity for {name}.{pin}")
        cycle[name] = activity[f"{name}.{clock_pin}"][0] / 2
        change[name] = activity[f"{name}.{output_pin}"][0] / cycle[name] if cycle[name] else 0.0
    progress(f"registers: {len(cycle)}")

    # clock part of a register, from the registers that hardly change
    quiet = defaultdict(list)
    for name in cycle:
        if change[name] < QUIET:
            quiet[(power[name][0], round(cycle[name] / 1e5))].append(power[name][1])
    clock_part = {}
    unreferenced = []
    for name in cycle:
        reference = quiet.get((power[name][0], round(cycle[name] / 1e5)))
        if reference:
            clock_part[name] = min(statistics.median(reference), power[name][1])
        else:
            # Take the whole internal power where no quiet register of the cell and clock exists, to stay an upper bound.
            clock_part[name] = power[name][1]
            unreferenced.append(name)
    if unreferenced:
        progress(f"no quiet register of the same cell and clock for {len(unreferenced)} registers "
                 f"({', '.join(sorted(unreferenced)[:4])}), their whole internal power taken as clock part")

    def register_power(name):
        return sum(power[name][1:])

    def bins(names):
        counts = [0] * (len(BINS) + 1)
        for name in names:
            if change[name] == 0:
                counts[0] += 1
                continue
            for index, (limit, _) in enumerate(BINS, 1):
                if limit is None or change[name] < limit:
                    counts[index] += 1
                    break
        return counts

    by_clock = defaultdict(list)
    for name in cycle:
        by_clock[(unit[name], round(cycle[name] / 1e5) / 10)].append(name)
    flop_total = sum(register_power(name) for name in cycle)
    rows = []
    for (name, clock), members in sorted(by_clock.items(), key=lambda item: -sum(map(register_power, item[1]))):
        value = sum(map(register_power, members))
        rows.append([name, f"{clock:.1f}", len(members)] + bins(members)
                    + [rate(statistics.mean(change[m] for m in members)), mw(value), percent(value, flop_total)])
    header = (["unit", "clock (MHz)", "registers", "never"] + [label for _, label in BINS]
              + ["mean (%)", "power", "share (%)"])
    rows.append(["total", "", len(cycle)] + bins(cycle) + [rate(statistics.mean(change.values())),
                                                          mw(flop_total), "100.0"])
    out.append(table(f"Registers of {own} by unit and clock, counted by the share of clock cycles in which "
                     "their value changes (power in mW)", header, rows))

    # register groups
    groups = defaultdict(list)
    for name in cycle:
        groups[register_group(name)].append(name)

    # The synthesis names a register with a load enable $_DFFE_..., and one that loads every cycle $_DFF_...
    def load(members):
        kinds_seen = {"enable" if "$_DFFE" in m or "$_SDFFE" in m or "$_SDFFCE" in m
                      else "every cycle" if "$_" in m else "latch" if kind[m] == "latches" else "-"
                      for m in members}
        return kinds_seen.pop() if len(kinds_seen) == 1 else "mixed"

    def saving(members):
        bitwise = sum(clock_part[m] * (1 - change[m]) for m in members)
        busiest = max(change[m] for m in members)
        groupwise = sum(clock_part[m] * (1 - busiest) for m in members)
        return bitwise, groupwise

    ordered = sorted(groups.items(), key=lambda item: -sum(map(register_power, item[1])))
    rows = []
    for group, members in ordered[:args.groups]:
        bitwise, groupwise = saving(members)
        rows.append([group, len(members), f"{max(cycle[m] for m in members) / 1e6:.1f}", load(members),
                     rate(statistics.mean(change[m] for m in members)), rate(max(change[m] for m in members)),
                     mw(sum(map(register_power, members))), mw(sum(clock_part[m] for m in members)),
                     mw(bitwise), mw(groupwise)])
    rest = ordered[args.groups:]
    if rest:
        members = [m for _, group in rest for m in group]
        bitwise = sum(saving(group)[0] for _, group in rest)
        groupwise = sum(saving(group)[1] for _, group in rest)
        rows.append([f"{len(rest)} other groups", len(members), "", "", "", "", mw(sum(map(register_power, members))),
                     mw(sum(clock_part[m] for m in members)), mw(bitwise), mw(groupwise)])
    header = ["register group", "bits", "clock (MHz)", "load", "mean (%)", "busiest bit (%)", "power",
              "clock part", "bit gated", "group gated"]
    out.append(table(f"Register groups of {own} with the most register power (mW, the gated figures are upper "
                     "bounds of the saving)", header, rows))

    # gating estimate by unit
    rows = []
    by_unit_registers = defaultdict(list)
    for name in cycle:
        by_unit_registers[unit[name]].append(name)
    sums = [0.0] * 4
    for name, members in sorted(by_unit_registers.items(), key=lambda item: -sum(map(register_power, item[1]))):
        value = sum(map(register_power, members))
        part = sum(clock_part[m] for m in members)
        bitwise = sum(clock_part[m] * (1 - change[m]) for m in members)
        groupwise = 0.0
        for group in {register_group(m) for m in members}:
            groupwise += saving(groups[group])[1]
        for index, figure in enumerate((value, part, bitwise, groupwise)):
            sums[index] += figure
        rows.append([name, len(members), mw(value), mw(part), mw(bitwise), mw(groupwise), percent(groupwise, value)])
    rows.append(["total", len(cycle)] + [mw(figure) for figure in sums] + [percent(sums[3], sums[0])])
    header = ["unit", "registers", "power", "clock part", "bit gated", "group gated", "% of power"]
    out.append(table(f"Upper bound of the register power that clock gating could save in {own} (mW, "
                     "not a sign-off figure)", header, rows))
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
