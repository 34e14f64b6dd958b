#!/usr/bin/env python3
"""Scan chain description"""

import argparse
import hashlib
import os
import re
import sys
import textwrap

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
SEARCH_DEPTH = 32
TRACE_LIMIT = 400

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<end>\Z)
  | (?P<bad>\S+)
)""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
PLACEMENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)


class ScanError(Exception):
    pass


def show(net):
    return net[1:] if net.startswith("\\") else net


# Netlist reading
# Every statement must be understood, because a skipped instance can hide a
# break or a fork of a chain.

class Instance:
    def __init__(self, name, cell, offset):
        self.name = name
        self.cell = cell
        self.offset = offset
        self.raw = {}
        self.pins = {}


class Module:
    def __init__(self, name, reader):
        self.name = name
        self.path = reader.path
        self.reader = reader
        self.header = []
        self.directions = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.alias = {}
        self.loads = {}
        self.drivers = {}
        self.input_nets = {}
        self.output_nets = {}

    def where(self, instance):
        return f"{self.path}:{self.reader.line(instance.offset)}: {show(instance.name)}"

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            net, self.alias[net] = self.alias[net], root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def inputs(self):
        return {bit for port, direction in self.directions.items() if direction == "input"
                for bit in self.port_bits[port]}

    def outputs(self):
        return {bit for port, direction in self.directions.items() if direction == "output"
                for bit in self.port_bits[port]}


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "comment":
                continue
            if kind == "bad":
                self.fail(match.start(kind), f"cannot read '{match.group(kind)[:40]}'")
            self.tokens.append((kind, match.group(kind), match.start(kind)))
            if kind == "end":
                break
        self.position = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, offset, message):
        raise ScanError(f"{self.path}:{self.line(offset)}: {message}")

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = f"'{value}'" if value else kind
            self.fail(token[2], f"expected {wanted}, found '{token[1]}'")
        self.position += 1
        return token

    def number(self):
        return int(self.take("number")[1])

    def identifier(self):
        kind, value, offset = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(offset, f"expected a name, found '{value}'")
        self.position += 1
        return value

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("name", "module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.identifier(), self)
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            module.header.append(self.identifier())
            if self.peek()[1] != ")":
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, value, offset = self.peek()
            if kind == "name" and value == "endmodule":
                self.take()
                break
            if kind == "name" and value in DECLARATIONS:
                self.declaration(module)
            elif kind == "name" and value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(offset, f"unexpected '{value}' in module {module.name}")
        for port in module.header:
            if port not in module.directions:
                raise ScanError(f"{self.path}: port {port} of {module.name} has no direction")
            module.port_bits[port] = module.bits(port)
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        bus = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            self.take("symbol", ":")
            lsb = self.number()
            self.take("symbol", "]")
            bus = (msb, lsb)
        while True:
            name = self.identifier()
            if bus:
                module.buses[name] = bus
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] == ";":
                self.take()
                return
            self.take("symbol", ",")

    def expression(self, module):
        kind, value, offset = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                self.take("symbol", ",")
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.fail(offset, f"constant {value} holds x or z")
            number = int(digits, base)
            width = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take()
        high = self.number()
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
            self.take("symbol", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("symbol", "]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        offset = self.take()[2]
        left = self.expression(module)
        self.take("symbol", "=")
        right = self.expression(module)
        self.take("symbol", ";")
        if len(left) != len(right):
            self.fail(offset, f"assign of {len(right)} bits to {len(left)}")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        offset = self.peek()[2]
        cell = self.identifier()
        name = self.identifier()
        instance = Instance(name, cell, offset)
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(self.peek()[2], f"{show(name)}: connection by position")
            self.take()
            pin = self.identifier()
            self.take("symbol", "(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take("symbol", ")")
            if pin in instance.raw:
                self.fail(offset, f"{show(name)}.{pin} connected twice")
            instance.raw[pin] = bits
            if self.peek()[1] != ")":
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in module.instances:
            self.fail(offset, f"instance {show(name)} defined twice")
        module.instances[name] = instance


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ScanError(f"missing netlist {path}")
        print(f"scan: reading {path}")
        for module in Reader(path).modules():
            modules[module.name] = module

    # resolve pins and index the nets
    for module in modules.values():
        for left, right in module.assigns:
            module.join(left, right)
        inputs = module.inputs()
        for instance in module.instances.values():
            block = modules.get(instance.cell)
            for pin, bits in instance.raw.items():
                if block:
                    if pin not in block.port_bits:
                        raise ScanError(f"{module.where(instance)}: {instance.cell} has no port {pin}")
                    names = block.port_bits[pin]
                    if bits and len(bits) != len(names):
                        raise ScanError(f"{module.where(instance)}: {pin} takes {len(names)} bits, "
                                        f"given {len(bits)}")
                    output = block.directions[pin] == "output"
                # Every SRAM pin counts as a load, so a trace that would need
                # an SRAM output as its driver stops with an error.
                elif len(bits) > 1 and instance.cell.startswith("RM_"):
                    names = [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
                    output = False
                else:
                    names = [pin]
                    if len(bits) > 1:
                        raise ScanError(f"{module.where(instance)}: {pin} given {len(bits)} bits")
                    output = pin in OUTPUT_PINS
                for name, bit in zip(names, bits):
                    net = module.find(bit)
                    instance.pins[name] = net
                    table = module.drivers if output else module.loads
                    table.setdefault(net, []).append((instance, name))
        module.input_nets = {module.find(bit): bit for bit in inputs}
        for bit in module.outputs():
            module.output_nets.setdefault(module.find(bit), []).append(bit)
    return modules


# Tracing

class Tracer:
    def __init__(self, modules, controls):
        self.modules = modules
        self.controls = controls
        self.statics = {}
        self.clocks = {}
        self.chains = {}
        self.gates = {}
        self.muxes = {}

    def driver(self, module, net, what):
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            found = ", ".join(f"{show(inst.name)}.{pin}" for inst, pin in drivers) or "nothing"
            raise ScanError(f"{module.name}: {what} net {show(net)} is driven by {found}")
        return drivers[0]

    def static(self, module, net, what):
        """Input port behind a net through buffers and inverters, with the parity"""
        key = (module.name, net)
        if key in self.statics:
            return self.statics[key]
        start, inverted = net, False
        for _ in range(TRACE_LIMIT):
            if net in module.input_nets:
                result = (show(module.input_nets[net]), inverted)
                self.statics[key] = result
                return result
            if net.startswith("1'b"):
                raise ScanError(f"{module.name}: {what} net {show(start)} is tied to {net}")
            instance, pin = self.driver(module, net, what)
            if not PASS_THROUGH.match(instance.cell):
                raise ScanError(f"{module.name}: {what} net {show(start)} comes from "
                                f"{instance.cell} {show(instance.name)}.{pin}, not from a port")
            inverted ^= instance.cell.startswith("sg13g2_inv")
            net = instance.pins["A"]
        raise ScanError(f"{module.name}: {what} net {show(start)} goes on for {TRACE_LIMIT} cells")

    def clock(self, module, net, mode):
        """Clock port that reaches a net in a mode, through buffers, gates and test muxes"""
        key = (module.name, net, mode)
        if key in self.clocks:
            return self.clocks[key]
        start = net
        for _ in range(TRACE_LIMIT):
            if net in module.input_nets:
                port = show(module.input_nets[net])
                self.clocks[key] = port
                return port
            instance, pin = self.driver(module, net, "clock")
            if PASS_THROUGH.match(instance.cell):
                net = instance.pins["A"]
            elif CLOCK_GATE.match(instance.cell):
                self.gates[(module.name, instance.name)] = instance
                net = instance.pins["CLK"]
            elif CLOCK_MUX.match(instance.cell):
                port, inverted = self.static(module, instance.pins["S"], f"select of {show(instance.name)}")
                if port != "test_mode":
                    raise ScanError(f"{module.name}: clock mux {show(instance.name)} is selected by {port}")
                self.muxes[(module.name, instance.name)] = instance
                select = self.controls[mode]["test_mode"] ^ inverted
                net = instance.pins[f"A{select}"]
            else:
                raise ScanError(f"{module.name}: clock net {show(start)} reaches {instance.cell} "
                                f"{show(instance.name)}.{pin}, which is no buffer, gate or test mux")
        raise ScanError(f"{module.name}: clock net {show(start)} goes on for {TRACE_LIMIT} cells")

    def steps(self, module, net, inverted=False, depth=0):
        """Chain elements reached from a net, through buffers and inverters"""
        found = []
        for bit in module.output_nets.get(net, []):
            if bit.startswith("scan_out["):
                found.append(("port", bit, None, inverted))
        for instance, pin in module.loads.get(net, []):
            if instance.cell in self.modules:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("block", instance, int(match.group(1)), inverted))
            elif pin == "SCD" and SCAN_FLOP.match(instance.cell):
                found.append(("flop", instance, None, inverted))
            elif pin == "D" and LATCH.match(instance.cell):
                found.append(("latch", instance, None, inverted))
            elif pin == "A" and PASS_THROUGH.match(instance.cell) and depth < SEARCH_DEPTH:
                output = "Y" if instance.cell.startswith("sg13g2_inv") else "X"
                if output in instance.pins:
                    flip = inverted != instance.cell.startswith("sg13g2_inv")
                    found += self.steps(module, instance.pins[output], flip, depth + 1)
        return found

    def chain(self, module_name, index):
        """Chain elements from scan_in[index] to scan_out[index], in shift order"""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        source, target = f"scan_in[{index}]", f"scan_out[{index}]"
        net = module.find(source)
        if net not in module.input_nets:
            raise ScanError(f"{module_name}: no input port {source}")
        elements = []
        flops = 0
        inversions = 0
        seen = set()
        while True:
            found = self.steps(module, net)
            if not found:
                last = next((show(e["name"]) for e in reversed(elements) if e["kind"] == "flop"), source)
                raise ScanError(f"{module_name} chain {index} is broken after {flops} flops: "
                                f"net {show(net)} from {last} reaches no scan input")
            if len(found) > 1:
                names = ", ".join(show(inst) if kind == "port" else f"{kind} {show(inst.name)}"
                                  for kind, inst, _, _ in found)
                raise ScanError(f"{module_name} chain {index} forks at net {show(net)} to {names}")
            kind, instance, inner_index, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if instance != target:
                    raise ScanError(f"{module_name} chain {index} comes out at {instance}, not {target}")
                break
            if instance.name in seen:
                raise ScanError(f"{module_name} chain {index} loops at {show(instance.name)}")
            seen.add(instance.name)
            if kind == "flop":
                flops += 1
                elements.append({"kind": "flop", "name": instance.name, "instance": instance,
                                 "position": flops})
                net = instance.pins.get("Q")
            elif kind == "latch":
                elements.append({"kind": "latch", "name": instance.name, "instance": instance,
                                 "after": flops})
                net = instance.pins.get("Q")
            else:
                inner = self.chain(instance.cell, inner_index)
                elements.append({"kind": "block", "name": instance.name, "instance": instance,
                                 "index": inner_index, "inner": inner, "first": flops + 1})
                flops += inner["flops"]
                inversions += inner["inversions"]
                net = instance.pins.get(f"scan_out[{inner_index}]")
            if net is None:
                raise ScanError(f"{module_name} chain {index}: {show(instance.name)} has no scan output net")
        result = {"module": module_name, "index": index, "source": source, "target": target,
                  "flops": flops, "inversions": inversions, "elements": elements}
        self.chains[key] = result
        print(f"scan: {module_name} chain {index} holds {flops} flops")
        return result


# Chain facts

def chain_indexes(module):
    if "scan_in" not in module.port_bits or "scan_out" not in module.port_bits:
        raise ScanError(f"{module.name} has no scan_in or scan_out port")
    inputs = sorted(int(re.search(r"\d+", bit).group()) for bit in module.port_bits["scan_in"])
    outputs = sorted(int(re.search(r"\d+", bit).group()) for bit in module.port_bits["scan_out"])
    if inputs != outputs:
        raise ScanError(f"{module.name}: scan_in and scan_out differ in width")
    return inputs


def describe_level(tracer, module_name, shift_ports):
    """Segments, clocks and latches of every chain of a level"""
    module = tracer.modules[module_name]
    chains = []
    chained = set()
    for index in chain_indexes(module):
        chain = tracer.chain(module_name, index)
        segments = []
        latches = []
        clocks = {}
        previous_flop = None
        for element in chain["elements"]:
            instance = element["instance"]
            if element["kind"] == "flop":
                chained.add(instance.name)
                port, inverted = tracer.static(module, instance.pins.get("SCE", "1'b0"),
                                               f"scan enable of {show(instance.name)}")
                if port != "scan_en" or inverted:
                    raise ScanError(f"{module_name}: SCE of {show(instance.name)} is "
                                    f"{'inverted ' if inverted else ''}{port}, not scan_en")
                clock = tracer.clock(module, instance.pins["CLK"], "func")
                shift = tracer.clock(module, instance.pins["CLK"], "shift")
                if shift not in shift_ports:
                    raise ScanError(f"{module_name}: {show(instance.name)} shifts on {shift}, "
                                    f"not on {' or '.join(shift_ports)}")
                clocks[clock] = clocks.get(clock, 0) + 1
                if segments and segments[-1]["kind"] == "own" and segments[-1]["clock"] == clock \
                        and segments[-1]["last"] == element["position"] - 1:
                    segments[-1]["flops"] += 1
                    segments[-1]["last"] = element["position"]
                else:
                    segments.append({"kind": "own", "clock": clock, "flops": 1,
                                     "first": element["position"], "last": element["position"]})
                previous_flop = (instance.name, clock)
            elif element["kind"] == "latch":
                gate_pin = "GATE_N" if "GATE_N" in instance.pins else "GATE"
                latches.append({"name": instance.name, "cell": instance.cell, "after": element["after"],
                                "previous": previous_flop, "pin": gate_pin,
                                "clock": tracer.clock(module, instance.pins[gate_pin], "func")})
                segments.append({"kind": "latch", "name": instance.name, "clock": latches[-1]["clock"],
                                 "after": element["after"]})
            else:
                inner = element["inner"]
                block = tracer.modules[instance.cell]
                port, inverted = tracer.static(module, instance.pins["scan_en"],
                                               f"scan enable of {show(instance.name)}")
                if port != "scan_en" or inverted:
                    raise ScanError(f"{module_name}: scan_en of {show(instance.name)} is not scan_en")
                inner_clocks = {}
                for inner_element in inner["elements"]:
                    if inner_element["kind"] != "flop":
                        continue
                    pin = tracer.clock(block, inner_element["instance"].pins["CLK"], "func")
                    inner_clocks[pin] = inner_clocks.get(pin, 0) + 1
                block_clocks = {}
                for pin, count in inner_clocks.items():
                    clock = tracer.clock(module, instance.pins[pin], "func")
                    shift = tracer.clock(module, instance.pins[pin], "shift")
                    if shift not in shift_ports:
                        raise ScanError(f"{module_name}: {show(instance.name)}.{pin} shifts on {shift}")
                    block_clocks[clock] = block_clocks.get(clock, 0) + count
                    clocks[clock] = clocks.get(clock, 0) + count
                segments.append({"kind": "block", "name": instance.name, "index": element["index"],
                                 "clock": ", ".join(sorted(block_clocks)), "flops": inner["flops"],
                                 "first": element["first"], "last": element["first"] + inner["flops"] - 1})
                for inner_element in reversed(inner["elements"]):
                    if inner_element["kind"] == "flop":
                        previous_flop = (f"{instance.name}/{inner_element['name']}", segments[-1]["clock"])
                        break
        for latch in latches:
            following = next((s for s in segments if s.get("first") == latch["after"] + 1), None)
            latch["next"] = following
        if "clk_core" in clocks and "clk_tdc" in clocks:
            raise ScanError(f"{module_name} chain {index} holds clk_core and clk_tdc flops")
        chains.append({**chain, "segments": segments, "latches": latches, "clocks": clocks})

    # require every scan flop of the level on a chain
    loose = sorted(show(name) for name, instance in module.instances.items()
                   if SCAN_FLOP.match(instance.cell) and name not in chained)
    if loose:
        raise ScanError(f"{module_name}: {len(loose)} scan flops on no chain, first {loose[0]}")
    return chains


# Constraints and placement

def read_constraints(path):
    if not os.path.isfile(path):
        raise ScanError(f"missing constraints {path}")
    with open(path) as handle:
        text = handle.read()
    values = {name: float(value) for name, value in re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", text, re.M)}
    cases = {port: int(value) for value, port in
             re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    clocks = {}
    for name, period, ports in re.findall(
            r"create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        if period.startswith("$"):
            if period[1:] not in values:
                raise ScanError(f"{path}: period {period} of {name} is not set in the file")
            period = values[period[1:]]
        clocks[name] = (float(period), ports.split())
    return {"path": path, "cases": cases, "clocks": clocks}


def read_placements(path, names):
    if not os.path.isfile(path):
        raise ScanError(f"missing DEF {path}")
    wanted = set(show(name) for name in names)
    found = {}
    scale = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    scale = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = PLACEMENT.match(statement)
            statement = ""
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if scale is None:
        raise ScanError(f"{path}: no UNITS line")
    missing = wanted - set(found)
    if missing:
        raise ScanError(f"{path}: no placement for {', '.join(sorted(missing))}")
    return {name: (x / scale, y / scale, orient) for name, (x, y, orient) in found.items()}


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()[:16]


# Document

def table(headings, rows):
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def clock_list(clocks):
    ordered = sorted(clocks.items(), key=lambda item: -item[1])
    return ", ".join(f"{clock} ({count})" for clock, count in ordered)


def segment_rows(chain):
    rows = []
    for order, segment in enumerate(chain["segments"], 1):
        if segment["kind"] == "block":
            rows.append([chain["index"], order, f"``{show(segment['name'])}`` chain {segment['index']}",
                         segment["clock"], segment["flops"], f"{segment['first']} to {segment['last']}"])
        elif segment["kind"] == "own":
            rows.append([chain["index"], order, "own flops", segment["clock"], segment["flops"],
                         f"{segment['first']} to {segment['last']}"])
        else:
            rows.append([chain["index"], order, f"lockup latch ``{show(segment['name'])}``",
                         segment["clock"], "", f"between {segment['after']} and {segment['after'] + 1}"])
    return rows


def paragraph(text):
    return textwrap.fill(text, 88, break_long_words=False, break_on_hyphens=False) + "\n"


def literal_list(names):
    names = [f"``{name}``" for name in names]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def write_document(path, args, top, quad, sdc, placements, tracer):
    script = os.path.relpath(os.path.abspath(__file__))
    top_shift, quad_shift = sdc["top", "shift"], sdc["quad", "shift"]
    shift_period = top_shift["clocks"]["scan_clk"][0]
    quad_period, quad_ports = quad_shift["clocks"]["scan_clk"]
    flops = sum(chain["flops"] for chain in top)
    own = sum(segment["flops"] for chain in top for segment in chain["segments"] if segment["kind"] == "own")
    muxes = sorted(show(name) for level, name in tracer.muxes if level == "dpe_top")
    gates = sorted(show(name) for level, name in tracer.gates if level == "dpe_top")

    # require scan_en to hold every clock gate on the way open
    for (level, name), gate in tracer.gates.items():
        what = f"scan enable of {show(name)}"
        port, inverted = tracer.static(tracer.modules[level], gate.pins["SCE"], what)
        if port != "scan_en" or inverted:
            raise ScanError(f"{level}: clock gate {show(name)} is held open by {port}, not scan_en")

    # take the control values of both modes from the constraints
    controls = []
    for port in ("scan_en", "test_mode"):
        values = [sdc[level, mode]["cases"].get(port)
                  for level in ("top", "quad") for mode in ("shift", "func")]
        if None in values or values[0] != values[2] or values[1] != values[3] or values[0] == values[1]:
            raise ScanError(f"{port} has no consistent case value in the shift and functional constraints")
        controls.append([f"``{port}``", values[0], values[1], "high" if values[0] else "low"])

    out = [f".. Generated by {script} (make scan-chains). Edit the script, not this file.\n",
           "Scan chains\n===========\n"]
    out.append(paragraph(
        f"This page is generated by ``make scan-chains``, which runs {script} on the routed netlists "
        "of both levels and on their shift and functional constraints. Each netlist is the one "
        "written from the final database next to it. Run the target again after every new layout "
        "and commit the page with it."))
    out.append(table(["level", "netlist", "written from", "SHA-256 of the netlist, first 16 digits"], [
        ["dpe_top", args.top_netlist, args.top_database, digest(args.top_netlist)],
        ["dpe_quad", args.quad_netlist, args.quad_database, digest(args.quad_netlist)],
    ]) + "\n")
    out.append(paragraph(
        f"The placements of the lockup latches come from {args.top_def}. The constraints read are "
        f"{top_shift['path']}, {sdc['top', 'func']['path']}, {quad_shift['path']} and "
        f"{sdc['quad', 'func']['path']}."))
    out.append(paragraph(
        f"``dpe_top`` has {len(top)} scan chains holding {flops} flops, {own} of them in the top's own "
        "logic and the rest in the four partitions. No capture patterns are delivered. The design "
        "has a functional mode and a scan shift mode only, and the chains are flushed in simulation "
        "by ``make check-scan-shift``."))

    out.append("Shift mode\n----------\n")
    out.append(paragraph(
        "You shift the chains by holding ``scan_en`` and ``test_mode`` high and clocking "
        "``scan_clk``. Both controls are low in functional mode. The length of a chain is its number "
        "of flops, which is also the number of shift cycles that moves a bit from the scan input to "
        "the scan output. Position 1 is the flop next to the scan input."))
    out.append(table(["port", "shift", "functional", "asserted"], controls) + "\n")
    out.append(paragraph(
        f"``scan_clk`` has a period of {shift_period:g} ns ({1000 / shift_period:g} MHz). With "
        f"``test_mode`` high the {len(muxes)} root muxes ({literal_list(muxes)}) select it, and with "
        f"``scan_en`` high the {len(gates)} clock gates between them and the flops are held open. "
        "The netlist shows that every scan flop of the top, the partitions' included, takes its shift "
        "clock from the ``scan_clk`` port and its SCE pin from ``scan_en`` through buffers alone, "
        "without an inversion."))

    out.append("Top chains\n----------\n")
    rows = []
    for chain in top:
        names = [show(latch["name"]) for latch in chain["latches"]]
        latches = literal_list(names) if names else "none"
        rows.append([f"``{chain['source']}``", f"``{chain['target']}``", chain["flops"],
                     clock_list(chain["clocks"]), latches, "yes" if chain["inversions"] % 2 else "no"])
    out.append(table(["scan input", "scan output", "flops", "functional clocks (flops)", "lockup latches",
                      "inverted"], rows) + "\n")
    order = []
    for chain in top:
        order.append(" then ".join(show(segment["name"]) for segment in chain["segments"]
                                   if segment["kind"] == "block"))
    if len(set(order)) == 1:
        sequence = f"``{order[0].replace(' then ', '``, ``')}``".rsplit(", ", 1)
        out.append(paragraph(
            "No chain holds both clk_core and clk_tdc flops. Chain i of the top runs through chain i "
            f"of {' and '.join(sequence)} in that order, as the table below lists from the scan input, "
            "and ends in flops of the top."))
    else:
        out.append(paragraph(
            "No chain holds both clk_core and clk_tdc flops. The table below lists the segments of "
            "each chain from the scan input."))
    rows = [row for chain in top for row in segment_rows(chain)]
    out.append(table(["chain", "order", "segment", "functional clock", "flops", "positions"], rows) + "\n")

    out.append("Lockup latches\n~~~~~~~~~~~~~~\n")
    rows = []
    for chain in top:
        for latch in chain["latches"]:
            x, y, orient = placements[show(latch["name"])]
            following = latch["next"]
            rows.append([f"``{show(latch['name'])}``", latch["cell"], chain["index"],
                         f"{latch['after']} ({latch['previous'][1]})",
                         f"{latch['after'] + 1} ({following['clock'] if following else 'scan output'})",
                         f"{latch['pin']} on {latch['clock']}", f"({x:.2f}, {y:.2f}) {orient}"])
    if rows:
        latches = [latch for chain in top for latch in chain["latches"]]
        trailing = all(latch["pin"] == "GATE_N" and latch["clock"] == latch["previous"][1] for latch in latches)
        out.append(paragraph(
            "A lockup latch is placed where a chain passes from flops of one functional clock to "
            "flops of another inside the top. "
            + ("Each is open while the clock of the flop before it is low, so it adds no shift cycle."
               if trailing else "The table gives the clock that opens each one.")))
        out.append(table(["instance", "cell", "chain", "after position", "before position", "clock pin",
                          "placed at (um)"], rows) + "\n")
    else:
        out.append(paragraph("The top has no lockup latches."))
    rows = []
    for chain in top:
        segments = chain["segments"]
        for before, after in zip(segments, segments[1:]):
            if "latch" not in (before["kind"], after["kind"]) and before["clock"] != after["clock"]:
                rows.append([chain["index"], f"{before['last']} and {after['first']}",
                             f"{before['clock']} to {after['clock']}"])
    if rows:
        out.append(paragraph(
            "The chains also change functional clock at the boundaries below, which have no lockup "
            "latch. Their hold in shift mode rests on the top's shift-mode timing alone."))
        out.append(table(["chain", "between positions", "clocks"], rows) + "\n")

    out.append("Partition chains\n----------------\n")
    out.append(paragraph(
        f"Alone, ``dpe_quad`` has {len(quad)} chains of its own flops and no lockup latches. Its shift "
        f"constraints define ``scan_clk`` ({quad_period:g} ns) on {literal_list(quad_ports)}, because "
        "the top drives it there through its root muxes, and hold ``scan_en`` and ``test_mode`` as "
        "the top does."))
    rows = []
    for chain in quad:
        rows.append([f"``{chain['source']}``", f"``{chain['target']}``", chain["flops"],
                     clock_list(chain["clocks"]), "yes" if chain["inversions"] % 2 else "no"])
    out.append(table(["scan input", "scan output", "flops", "functional clock (flops)", "inverted"], rows))

    temporary = f"{path}.part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out))
    os.replace(temporary, path)


def check_database(netlist, database):
    for path in (netlist, database):
        if not os.path.isfile(path):
            raise ScanError(f"missing {path}")
    if os.path.getmtime(netlist) < os.path.getmtime(database):
        raise ScanError(f"{netlist} is older than {database}, so it may not be the routed netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quad", default="build/dpe_quad")
    parser.add_argument("--top", default="build/dpe_top")
    parser.add_argument("--quad-netlist", help="partition netlist, in place of the one in --quad")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.quad_database = os.path.join(args.quad, "final.odb")
    args.top_database = os.path.join(args.top, "final.odb")
    args.top_netlist = os.path.join(args.top, "final.v")
    args.top_def = os.path.join(args.top, "final.def")

    try:
        # check the databases
        check_database(args.top_netlist, args.top_database)
        if args.quad_netlist:
            for path in (args.quad_netlist, args.quad_database):
                if not os.path.isfile(path):
                    raise ScanError(f"missing {path}")
        else:
            args.quad_netlist = os.path.join(args.quad, "final.v")
            check_database(args.quad_netlist, args.quad_database)

        # read the constraints
        sdc = {}
        for level in ("quad", "top"):
            for mode in ("shift", "func"):
                sdc[level, mode] = read_constraints(os.path.join(args.constraints, f"dpe_{level}_{mode}.sdc"))
        for level in ("quad", "top"):
            if "scan_clk" not in sdc[level, "shift"]["clocks"]:
                raise ScanError(f"{sdc[level, 'shift']['path']} defines no scan_clk")
        controls = {"shift": sdc["top", "shift"]["cases"], "func": sdc["top", "func"]["cases"]}
        for mode, cases in controls.items():
            if "test_mode" not in cases:
                raise ScanError(f"no case value for test_mode in {sdc['top', mode]['path']}")

        # trace both levels
        modules = read_netlists([args.top_netlist, args.quad_netlist])
        for name in ("dpe_top", "dpe_quad"):
            if name not in modules:
                raise ScanError(f"no module {name} in the netlists")
        tracer = Tracer(modules, controls)
        quad = describe_level(tracer, "dpe_quad", sdc["quad", "shift"]["clocks"]["scan_clk"][1])
        top = describe_level(tracer, "dpe_top", sdc["top", "shift"]["clocks"]["scan_clk"][1])

        # place the latches and write the page
        names = [latch["name"] for chain in top for latch in chain["latches"]]
        placements = read_placements(args.top_def, names) if names else {}
        write_document(args.out, args, top, quad, sdc, placements, tracer)
    except (ScanError, OSError) as error:
        print(f"scan: FAIL {error}", file=sys.stderr)
        return 1
    print(f"scan: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
