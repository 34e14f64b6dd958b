#!/usr/bin/env python3
"""Revision ties of the register file"""

import argparse
import re
import sys

HIGH_CELL = re.compile(r"sg13g2_tiehi$")
LOW_CELL = re.compile(r"sg13g2_tielo$")
DIODE_CELL = re.compile(r"sg13g2_antenna")

TOKEN = re.compile(r"""
    \\\S+                                  # escaped name
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+  # sized constant
  | '[01xXzZ]                              # unsized constant
  | [A-Za-z_][\w$]*                        # name
  | \d+                                    # number
  | \S                                     # punctuation
""", re.X)


class ParseError(Exception):
    pass


class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def loads(self, net, instance):
        return [(other, pin) for other, pin in self.nets.get(net, []) if other != instance]

    def tie_net(self, instance):
        for net, pins in self.nets.items():
            if (instance, "L_HI") in pins or (instance, "L_LO") in pins:
                return net
        return None


class Netlist:
    """Flat structural Verilog of one module, as synthesis and layout write it"""

    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.design = Design()
        self.constants = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ParseError(f"expected {expected or 'more text'} at token {self.position}, found {token}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise ParseError("more than one module: the check reads a flat netlist")
            self.skip_statement()
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise ParseError("no module")
        return self.design

    def statement(self):
        first = self.peek()
        if first in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            self.declaration()
        elif first == "assign":
            self.take()
            nets = self.expression("=")
            self.take("=")
            nets += self.expression(";")
            self.take(";")
            for net in nets:
                self.design.connect(net, "assign", "assign")
        elif first is None:
            raise ParseError("text ends inside the module")
        else:
            self.instance()

    def declaration(self):
        self.take()
        width = 1
        low = 0
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = abs(high - low) + 1
            low = min(high, low)
        while True:
            name = self.name(self.take())
            if width > 1:
                self.widths[name] = (low, width)
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise ParseError(f"unexpected {token} in the declaration of {name}")

    def instance(self):
        cell = self.name(self.take())
        if self.peek() == "#":
            raise ParseError(f"parameters on an instance of {cell}")
        instance = self.name(self.take())
        self.design.cells[instance] = cell
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            for net in self.expression(")"):
                self.design.connect(net, instance, pin)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def expression(self, *ends):
        """Nets of a connection, bit by bit"""
        nets = []
        while self.peek() not in ends:
            token = self.take()
            if token in ("{", "}", ","):
                continue
            if "'" in token:
                nets.append(f"constant {self.constants}")
                self.constants += 1
                continue
            name = self.name(token)
            if self.peek() == "[" and not token.startswith("\\"):
                self.take("[")
                high = int(self.take())
                low = high
                if self.peek() == ":":
                    self.take(":")
                    low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            elif name in self.widths:
                low, width = self.widths[name]
                nets += [f"{name}[{bit}]" for bit in range(low + width - 1, low - 1, -1)]
            else:
                nets.append(name)
        return nets

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise ParseError(f"{token} is no name")
        return token


def parse_def(text):
    """Components and nets of a DEF file"""
    design = Design()
    unescape = lambda name: re.sub(r"\\(.)", r"\1", name)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise ParseError("no COMPONENTS or NETS section")
    for entry in components.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"unread component: {' '.join(words[:4])}")
        design.cells[unescape(words[1])] = words[2]
    for entry in nets.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"unread net: {' '.join(words[:4])}")
        net = unescape(words[1])
        position = 2
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] not in (")", "+"):
                raise ParseError(f"unread connection of net {net}")
            design.connect(net, unescape(words[position + 1]), words[position + 2])
            position = words.index(")", position) + 1
        if position < len(words) and words[position] != "+":
            raise ParseError(f"unread text in net {net}: {words[position]}")
    return design


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(str(error))
    if re.search(r"^DESIGN\s", text, re.M):
        return parse_def(text)
    return Netlist(text).parse()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="flat netlist (.v) or DEF")
    parser.add_argument("--expect", required=True, help="value of the revision field, as 0x01")
    parser.add_argument("--ties", default="u_regs.rev_bit_", help="name of the tie pairs before the bit")
    parser.add_argument("--instance", default="u_regs.u_revision", help="kept instance of the first gates")
    parser.add_argument("--bits", type=int, default=8)
    args = parser.parse_args()

    # Read the layout
    print(f"revision: reading {args.layout}")
    try:
        design = read(args.layout)
    except (ParseError, ValueError) as error:
        print(f"FAIL revision: cannot read {args.layout}: {error}")
        return 2
    gates = [name for name in design.cells if name.startswith(args.instance + ".")]
    print(f"revision: {len(design.cells)} cells, {len(gates)} of them in {args.instance}")

    # Follow each bit from its ties to its first gate
    failures = []
    value = 0
    first_gates = {}
    if not gates:
        failures.append(f"no cell of {args.instance}")
    for bit in range(args.bits):
        pair = {"hi": f"{args.ties}{bit}_hi", "lo": f"{args.ties}{bit}_lo"}
        missing = [name for name in pair.values() if name not in design.cells]
        if missing:
            failures.append(f"bit {bit}: {' and '.join(missing)} missing")
            continue
        wrong = [f"{name} is {design.cells[name]}" for level, name in pair.items()
                 if not (HIGH_CELL if level == "hi" else LOW_CELL).match(design.cells[name])]
        if wrong:
            failures.append(f"bit {bit}: {', '.join(wrong)}")
            continue

        wired = {}
        for level, name in pair.items():
            net = design.tie_net(name)
            loads = design.loads(net, name) if net else []
            diodes = [load for load in loads if DIODE_CELL.match(design.cells.get(load[0], ""))]
            loads = [load for load in loads if load not in diodes]
            if diodes:
                print(f"revision: bit {bit}: {len(diodes)} antenna diode on the net of {name}")
            if loads:
                wired[level] = (name, loads)
        if len(wired) != 1:
            failures.append(f"bit {bit}: {len(wired)} of its ties are wired, not 1")
            continue

        level, (name, loads) = next(iter(wired.items()))
        other = pair["lo" if level == "hi" else "hi"]
        pins = ", ".join(f"{load}/{pin}" for load, pin in loads)
        if len(loads) != 1:
            failures.append(f"bit {bit}: {name} drives {len(loads)} pins ({pins}), not 1")
            continue
        gate, pin = loads[0]
        if not gate.startswith(args.instance + "."):
            failures.append(f"bit {bit}: {name} drives {gate}/{pin}, outside {args.instance}")
            continue
        if gate in first_gates:
            failures.append(f"bit {bit}: {gate} is also the first gate of bit {first_gates[gate]}")
            continue
        first_gates[gate] = bit
        value |= (level == "hi") << bit
        print(f"revision: bit {bit} = {int(level == 'hi')}: {name} drives {gate}/{pin}, {other} unwired")

    # Compare the value with the register's
    expect = int(args.expect, 0)
    if not failures and value != expect:
        failures.append(f"the ties read 0x{value:02x}, not 0x{expect:02x}")
    for failure in failures:
        print(f"FAIL revision: {failure}")
    if failures:
        return 1
    print(f"PASS revision: {args.bits} tie pairs read 0x{value:02x}, each wired tie on one pin of {args.instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
