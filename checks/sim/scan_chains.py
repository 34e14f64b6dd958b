#!/usr/bin/env python3
"""Scan chain tracer for gate-level netlists"""

import argparse
import re
import sys

PASS_THROUGH = {"sg13g2_buf": ("X", False), "sg13g2_dlygate": ("X", False), "sg13g2_inv": ("Y", True)}
LOCKUP_PREFIX = "sg13g2_dll"
SEARCH_DEPTH = 12

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.alias = {}

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def index(self):
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            header, _, rest = body.partition(";")
            module = Module(header.split("(")[0].strip())
            for statement in rest.split(";"):
                first = statement.split(None, 1)[0] if statement.strip() else ""
                if first == "assign":
                    match = ASSIGN.match(statement)
                    if match:
                        module.join(net_name(match.group(1)), net_name(match.group(2)))
                    continue
                if not first or first in KEYWORDS:
                    continue
                match = STATEMENT.match(statement)
                if not match:
                    continue
                pins = {}
                for pin, net in PIN.findall(match.group(3)):
                    if net.startswith("{"):
                        # a bus in concatenation, most significant bit first
                        parts = [part for part in net.strip("{}").split(",")]
                        for bit, part in enumerate(reversed(parts)):
                            pins[f"{pin}[{bit}]"] = net_name(part)
                    elif net:
                        pins[pin] = net_name(net)
                module.instances[net_name(match.group(2))] = (match.group(1), pins)
            modules[module.name] = module
    for module in modules.values():
        module.index()
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def next_steps(self, module, net, out_port, inverted=False, depth=0):
        """Chain elements reached from a net, through buffers and inverters"""
        found = []
        net = module.find(net)
        if net == module.find(out_port):
            found.append(("port", None, None, inverted))
        for inst, pin in module.loads.get(net, []):
            cell, pins = module.instances[inst]
            family = re.match(r"[a-z0-9]+_[a-z]+", cell)
            family = family.group(0) if family else cell
            if cell in self.modules:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("block", inst, int(match.group(1)), inverted))
            elif pin == "SCD":
                found.append(("flop", inst, None, inverted))
            elif cell.startswith(LOCKUP_PREFIX) and pin == "D":
                found.append(("latch", inst, None, inverted))
            elif pin == "A" and family in PASS_THROUGH and depth < SEARCH_DEPTH:
                output, inverts = PASS_THROUGH[family]
                if output in pins:
                    found += self.next_steps(module, pins[output], out_port, inverted != inverts, depth + 1)
        return found

    def chain(self, module_name, index):
        """Flops, latches and blocks of chain index, in shift order"""
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        out_port = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        flops = 0
        latches = 0
        inversions = 0
        order = []
        seen = set()
        while True:
            steps = self.next_steps(module, net, out_port)
            if not steps:
                raise RuntimeError(f"{module_name} chain {index}: net {net} leads nowhere after {flops} flops")
            if len(steps) > 1:
                names = ", ".join(f"{kind} {inst}" for kind, inst, _, _ in steps)
                raise RuntimeError(f"{module_name} chain {index}: net {net} forks to {names}")
            kind, inst, sub_index, inverted = steps[0]
            inversions += inverted
            if kind == "port":
                break
            if inst in seen:
                raise RuntimeError(f"{module_name} chain {index}: loop at {inst}")
            seen.add(inst)
            cell, pins = module.instances[inst]
            if kind == "flop":
                flops += 1
                order.append(inst)
                net = pins["Q"]
            elif kind == "latch":
                latches += 1
                net = pins["Q"]
            else:
                inner = self.chain(cell, sub_index)
                flops += inner["flops"]
                latches += inner["latches"]
                inversions += inner["inversions"]
                order.append(f"{inst}:{inner['flops']}")
                net = pins[f"scan_out[{sub_index}]"]
        result = {"flops": flops, "latches": latches, "inversions": inversions, "order": order}
        self.cache[key] = result
        return result


def count_chains(module):
    indexes = set()
    for net in list(module.loads) + list(module.alias):
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            indexes.add(int(match.group(1)))
    return sorted(indexes)


def edit_netlist(paths, top, chain_index, position, pin, value, output):
    """Reconnect one pin of the flop at a position of a chain, in a copy"""
    modules = parse(paths)
    tracer = Tracer(modules)
    order = tracer.chain(top, chain_index)["order"]
    flops = [name for name in order if ":" not in name]
    target = flops[position]
    with open(paths[0]) as handle:
        text = handle.read()
    start = text.index(f" {target} ")
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({value})", statement)
    if changed == statement:
        raise RuntimeError(f"pin {pin} not found on {target}")
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"scan: {target} ({top} chain {chain_index}, flop {position}) has {pin} on {value} in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="write +chainN=LENGTH lines here")
    parser.add_argument("--edit", help="chain:position:pin:value, applied to the first netlist")
    parser.add_argument("--output", help="netlist written by --edit")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    if args.edit:
        chain_index, position, pin, value = args.edit.split(":")
        edit_netlist(args.netlists, args.top, int(chain_index), int(position), pin, value, args.output)
        return 0

    modules = parse(args.netlists)
    if args.top not in modules:
        print(f"scan: no module {args.top} in {' '.join(args.netlists)}")
        return 1
    tracer = Tracer(modules)
    lines = []
    indexes = count_chains(modules[args.top])
    if not indexes:
        print(f"scan: {args.top} has no scan_in port")
        return 1
    try:
        for index in indexes:
            result = tracer.chain(args.top, index)
            blocks = [name for name in result["order"] if ":" in name]
            detail = f", through {' '.join(blocks)}" if blocks else ""
            print(f"scan: {args.top} chain {index} holds {result['flops']} flops and "
                  f"{result['latches']} lockup latches, {result['inversions']} inversions{detail}")
            lines.append(f"+chain{index}={result['flops']}")
            lines.append(f"+invert{index}={result['inversions'] % 2}")
    except RuntimeError as error:
        print(f"scan: {error}")
        return 1
    lines.append(f"+chains={len(indexes)}")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
