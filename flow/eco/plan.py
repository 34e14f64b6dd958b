#!/usr/bin/env python3
# Functional patch plan

import argparse
import hashlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
REGISTER_DATA_PINS = ("D", "RESET_B")
GENERATED = re.compile(r"^_\d+_$")


def token_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [token_name(part) for part in inner.split(",")]
    return [token_name(text)] if text else []


class Netlist:
    """One flat module: instances with their pins, and the nets' drivers and loads."""

    def __init__(self, path, macro_outputs):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        source = open(path).read()
        source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
        source = re.sub(r"//[^\n]*", "", source)
        body = source[source.index(";") + 1:source.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement, macro_outputs)
        for name, (direction, width) in self.ports.items():
            for bit in self.port_bits(name, width):
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads[bit].append(("port", bit, None))
        for name, cell in self.cells.items():
            for pin, nets in cell["pins"].items():
                for net in nets:
                    if self.is_output(cell["master"], pin, macro_outputs):
                        self.driver[net] = ("cell", name, pin)
                    else:
                        self.loads[net].append(("cell", name, pin))

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for char in body:
            if escaped:
                statement.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)

    @staticmethod
    def port_bits(name, width):
        if width is None:
            return [name]
        high, low = width
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]

    @staticmethod
    def is_output(master, pin, macro_outputs):
        if master in macro_outputs:
            return pin.split("[")[0] in macro_outputs[master]
        return pin in OUTPUT_PINS

    def read_statement(self, statement, macro_outputs):
        words = statement.split(None, 1)
        if not words:
            return
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
            for name in match.group(5).split(","):
                self.ports[token_name(name)] = (match.group(1), width)
            return
        if words[0] in ("wire", "reg"):
            return
        if words[0] == "assign":
            raise SystemExit(f"plan: {self.path} has an assign statement, which the plan does not follow: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"plan: cannot read this statement of {self.path}: {statement[:80]}")
        master, name, connections = match.group(1), token_name(match.group(2)), match.group(3)
        pins = {}
        for pin, text in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            nets = split_connection(text)
            if len(nets) > 1:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = [net]
            elif nets:
                pins[pin] = nets
        self.cells[name] = {"master": master, "pins": pins}

    def is_register(self, name):
        return self.cells[name]["master"] in SCAN_TWINS or self.cells[name]["master"] in SCAN_TWINS.values()

    def is_macro(self, name, macro_outputs):
        return self.cells[name]["master"] in macro_outputs


def is_named(name):
    """Cells that the RTL instantiates keep their names; synthesis numbers the rest."""
    return not GENERATED.match(name)


def register_key(name):
    return name.split("$")[0]


class Cones:
    """Structural digest of the logic in front of each net, up to registers, ports and macros."""

    def __init__(self, netlist, macro_outputs):
        self.netlist = netlist
        self.macro_outputs = macro_outputs
        self.memo = {}

    def stop_point(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        cell = self.netlist.cells[name]
        if self.netlist.is_register(name):
            return ("register", register_key(name), pin)
        if cell["master"] in self.macro_outputs or is_named(name):
            return ("macro", name, pin)
        return None

    def digest(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            stop = self.stop_point(current)
            if stop is not None:
                self.memo[current] = hashlib.sha1(repr(stop).encode()).hexdigest()
                stack.pop()
                continue
            kind, name, pin = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = sorted((p, n[0]) for p, n in cell["pins"].items()
                            if not Netlist.is_output(cell["master"], p, self.macro_outputs))
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = repr((cell["master"], pin, [(p, self.memo[n]) for p, n in inputs]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def read_functions(path):
    """Output functions of the kit's combinational cells, as Python expressions on bit vectors."""
    functions = {}
    text = open(path).read()
    for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
        for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
            expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
            functions[(cell, pin)] = expression
    return functions


class Signatures:
    """Values of every net under random values at the stop points, many patterns at once."""

    WIDTH = 4096

    def __init__(self, netlist, cones, functions):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.support = {}

    def stop_value(self, stop):
        if stop[0] == "undriven":
            return 0
        seed = hashlib.sha256(repr(stop).encode()).digest()
        value = 0
        block = seed
        while value.bit_length() < self.WIDTH:
            block = hashlib.sha256(block).digest()
            value = (value << 256) | int.from_bytes(block, "big")
        return value & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            stop = self.cones.stop_point(current)
            if stop is not None:
                self.values[current] = self.stop_value(stop)
                self.support[current] = frozenset([stop])
                stack.pop()
                continue
            kind, name, pin = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            master = cell["master"]
            if master == "sg13g2_tiehi":
                self.values[current], self.support[current] = self.mask, frozenset()
                stack.pop()
                continue
            if master == "sg13g2_tielo":
                self.values[current], self.support[current] = 0, frozenset()
                stack.pop()
                continue
            if (master, pin) not in self.functions:
                raise SystemExit(f"plan: no function for {master}/{pin}")
            inputs = {p: n[0] for p, n in cell["pins"].items()
                      if not Netlist.is_output(master, p, self.cones.macro_outputs)}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            v = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.functions[(master, pin)], {}, {"v": v}) & self.mask
            self.support[current] = frozenset().union(*(self.support[n] for n in inputs.values()))
            stack.pop()
        return self.values[net], self.support[net]


def endpoints(netlist, macro_outputs):
    """Every pin that ends a cone: register data pins, output ports, macro inputs."""
    points = {}
    for name, cell in netlist.cells.items():
        if netlist.is_register(name):
            for pin in REGISTER_DATA_PINS:
                if pin in cell["pins"]:
                    points[("register", register_key(name), pin)] = cell["pins"][pin][0]
        elif cell["master"] in macro_outputs or is_named(name):
            for pin, nets in cell["pins"].items():
                if not Netlist.is_output(cell["master"], pin, macro_outputs):
                    points[("instance", name, pin)] = nets[0]
    for name, (direction, width) in netlist.ports.items():
        if direction == "output":
            for bit in Netlist.port_bits(name, width):
                points[("port", bit, None)] = bit
    return points


def clock_root(netlist, net, macro_outputs):
    """The clock mux or clock gate that drives a register's clock net."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return ("port", net)
        cell = netlist.cells[driver[1]]
        if is_named(driver[1]):
            return (driver[1], driver[2])
        inputs = [n[0] for p, n in cell["pins"].items() if not Netlist.is_output(cell["master"], p, macro_outputs)]
        if len(inputs) != 1:
            raise SystemExit(f"plan: clock net {net} passes {driver[1]}, which is not a buffer")
        net = inputs[0]
    raise SystemExit(f"plan: clock net {net} is a loop")


def read_macro_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            names = set()
            for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                tail = body[match.end():match.end() + 600]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if direction and direction.group(1) == "output":
                    names.add(match.group(2).split("[")[0])
            outputs[cell] = names
    return outputs


def predict_removed(routed, macro_outputs, cut_pins, removed_cells):
    """Cells of the routed top that drive nothing once the changed pins are cut
    and the removed registers are gone, found as the ECO's sweep will find them."""
    loads = {net: set(items) for net, items in routed.loads.items()}
    gone = set(removed_cells)
    for name in removed_cells:
        for pin, nets in routed.cells[name]["pins"].items():
            if not Netlist.is_output(routed.cells[name]["master"], pin, macro_outputs):
                loads.get(nets[0], set()).discard(("cell", name, pin))
    for name, pin in cut_pins:
        net = routed.cells[name]["pins"][pin][0]
        loads.get(net, set()).discard(("cell", name, pin))

    def sweepable(name):
        master = routed.cells[name]["master"]
        if name in gone or routed.is_register(name) or name.endswith(".u_cell") or master in macro_outputs:
            return False
        return not master.startswith(("sg13g2_fill", "sg13g2_tie", "sg13g2_antenna", "sg13g2_dllrq"))

    def is_diode(item):
        return item[0] == "cell" and routed.cells[item[1]]["master"] == "sg13g2_antennanp"

    while True:
        dead = []
        for name, cell in routed.cells.items():
            if not sweepable(name):
                continue
            outputs = [n[0] for p, n in cell["pins"].items() if Netlist.is_output(cell["master"], p, macro_outputs)]
            if outputs and all(all(is_diode(item) for item in loads.get(net, ())) for net in outputs):
                dead.append(name)
        if not dead:
            return gone
        for name in dead:
            gone.add(name)
            cell = routed.cells[name]
            for pin, nets in cell["pins"].items():
                if Netlist.is_output(cell["master"], pin, macro_outputs):
                    for item in loads.get(nets[0], ()):
                        gone.add(item[1])
                    loads[nets[0]] = set()
                else:
                    loads.get(nets[0], set()).discard(("cell", name, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--removed", required=True)
    args = parser.parse_args()

    macro_outputs = read_macro_outputs(args.liberty)
    print(f"plan: macros {', '.join(sorted(macro_outputs))}")
    old = Netlist(args.old_synth, macro_outputs)
    new = Netlist(args.new_synth, macro_outputs)
    routed = Netlist(args.routed, macro_outputs)
    print(f"plan: {len(old.cells)} cells before, {len(new.cells)} after, {len(routed.cells)} in the routed top")
    if set(old.ports) != set(new.ports) or any(old.ports[p] != new.ports[p] for p in old.ports):
        raise SystemExit("plan: the ports differ, which a functional patch cannot change")

    # Compare each endpoint's cone
    # The same random values at the same registers, ports and macro pins give
    # the same values at an endpoint whose logic did not change. Synthesis
    # rebuilds unchanged logic differently, so structure alone tells nothing.
    functions = read_functions(args.cells)
    old_cones = Cones(old, macro_outputs)
    new_cones = Cones(new, macro_outputs)
    old_values = Signatures(old, old_cones, functions)
    new_values = Signatures(new, new_cones, functions)
    old_points = endpoints(old, macro_outputs)
    new_points = endpoints(new, macro_outputs)
    changed = []
    for key, net in sorted(new_points.items(), key=repr):
        if key not in old_points or old_values.value(old_points[key]) != new_values.value(net):
            changed.append(key)
    removed_points = sorted((key for key in old_points if key not in new_points), key=repr)

    old_registers = {register_key(n): n for n in old.cells if old.is_register(n)}
    new_registers = {register_key(n): n for n in new.cells if new.is_register(n)}
    routed_registers = {register_key(n): n for n in routed.cells if routed.is_register(n)}
    added = set(new_registers) - set(old_registers)
    removed = set(old_registers) - set(new_registers)
    reclocked = set()
    for key in set(old_registers) & set(new_registers):
        if key not in routed_registers:
            raise SystemExit(f"plan: register {key} is not in the routed top")

        # a register that moves to another clock is made anew
        old_root = clock_root(old, old.cells[old_registers[key]]["pins"]["CLK"][0], macro_outputs)
        new_root = clock_root(new, new.cells[new_registers[key]]["pins"]["CLK"][0], macro_outputs)
        if old_root != new_root:
            added.add(key)
            removed.add(key)
            reclocked.add(key)
    added = sorted(added)
    removed = sorted(removed)
    print(f"plan: {len(changed)} endpoints changed, {len(removed_points)} gone; "
          f"{len(added)} registers added, {len(removed)} removed")

    # Copy the changed cones out of the new netlist
    copied = {}
    net_names = {}
    boundary = {}
    stack = [new_points[key] for key in changed]
    for key in added:
        cell = new.cells[new_registers[key]]
        stack.extend(cell["pins"][pin][0] for pin in REGISTER_DATA_PINS if pin in cell["pins"])
    while stack:
        net = stack.pop()
        if net in net_names or net in boundary:
            continue
        stop = new_cones.stop_point(net)
        if stop is not None:
            boundary[net] = stop
            continue
        net_names[net] = f"eco_net_{len(net_names)}"
        name = new.driver[net][1]
        if name in copied:
            continue
        copied[name] = f"eco_cell_{len(copied)}"
        cell = new.cells[name]
        stack.extend(n[0] for p, n in cell["pins"].items()
                     if not Netlist.is_output(cell["master"], p, macro_outputs))

    # Find each boundary net in the routed top
    # An input port reaches the logic through the buffer that the layout
    # put behind it, so new loads go on that buffer's output
    def port_net(port):
        loads = [item for item in routed.loads.get(port, ()) if item[0] == "cell"]
        buffers = [name for kind, name, pin in loads if routed.cells[name]["master"].startswith("sg13g2_buf_")]
        named = [name for name in buffers if name.startswith("input")]
        if named:
            return routed.cells[named[0]]["pins"]["X"][0]
        if len(loads) == 1 and buffers:
            return routed.cells[buffers[0]]["pins"]["X"][0]
        return port

    def routed_net(net):
        stop = boundary[net]
        if stop[0] == "port":
            return ("net", port_net(stop[1]))
        if stop[0] == "register":
            if stop[1] in added:
                return ("register", new_registers[stop[1]], stop[2])
            instance = routed.cells[routed_registers[stop[1]]]
            if stop[2] not in instance["pins"]:
                raise SystemExit(f"plan: routed register {stop[1]} has no pin {stop[2]}")
            return ("net", instance["pins"][stop[2]][0])
        if stop[0] == "macro":
            instance = routed.cells.get(stop[1])
            if instance is None or stop[2] not in instance["pins"]:
                raise SystemExit(f"plan: routed top has no pin {stop[1]}/{stop[2]}")
            return ("net", instance["pins"][stop[2]][0])
        raise SystemExit(f"plan: net {net} of the new netlist has no driver")

    def net_word(net):
        if net in net_names:
            return "{new " + net_names[net] + "}"
        kind, *rest = routed_net(net)
        if kind == "net":
            return "{old {" + rest[0] + "}}"
        return "{register {" + rest[0] + "} " + rest[1] + "}"

    lines = ["# Functional patch, written by flow/eco/plan.py", ""]
    lines.append(f"# {len(changed)} changed endpoints, {len(copied)} cells copied, "
                 f"{len(added)} registers added, {len(removed)} removed")
    for key in removed:
        lines.append(f"eco_remove {{{routed_registers[key]}}}")
    for key in added:
        name = new_registers[key]
        cell = new.cells[name]
        master = SCAN_TWINS.get(cell["master"], cell["master"])
        root = clock_root(new, cell["pins"]["CLK"][0], macro_outputs)
        lines.append(f"eco_register {master} {{{name}}} {{{root[0]}}} {root[1]}")
    for name, copy in copied.items():
        cell = new.cells[name]
        pins = []
        for pin, nets in sorted(cell["pins"].items()):
            if Netlist.is_output(cell["master"], pin, macro_outputs):
                if nets[0] in net_names:
                    pins.append(f"{pin} {{new {net_names[nets[0]]}}}")
            else:
                pins.append(f"{pin} {net_word(nets[0])}")
        lines.append(f"eco_cell {cell['master']} {copy} {{{' '.join(pins)}}}")
    for key in added:
        name = new_registers[key]
        cell = new.cells[name]
        for pin in REGISTER_DATA_PINS:
            if pin in cell["pins"]:
                lines.append(f"eco_connect {{{name}}} {pin} {net_word(cell['pins'][pin][0])}")
    for key in changed:
        kind, name, pin = key
        if kind == "register" and name in added:
            continue
        if kind == "register":
            routed_name = routed_registers[name]
            lines.append(f"eco_connect {{{routed_name}}} {pin} {net_word(new_points[key])}")
        elif kind == "instance":
            lines.append(f"eco_connect {{{name}}} {pin} {net_word(new_points[key])}")
        else:
            raise SystemExit(f"plan: output port {name} changes its logic, which the patch does not do")

    # Cells of the routed top that the patch leaves with nothing to drive
    cut = [(routed_registers[k[1]], k[2]) for k in changed if k[0] == "register" and k[1] not in added]
    cut += [(k[1], k[2]) for k in changed if k[0] == "instance"]
    swept = predict_removed(routed, macro_outputs, cut, [routed_registers[k] for k in removed])
    swept -= {routed_registers[k] for k in removed}

    # Nets whose pins the patch changes: the new ones, the routed nets that
    # gain a load, and those that lose a pin to a cut or a removed cell
    touched = set(net_names.values())
    touched |= {routed_net(net)[1] for net in boundary if routed_net(net)[0] == "net"}
    for name in swept | {routed_registers[k] for k in removed}:
        touched |= {nets[0] for nets in routed.cells[name]["pins"].values()}
    for name, pin in cut:
        touched.add(routed.cells[name]["pins"][pin][0])
    for name in sorted(swept):
        lines.append(f"eco_swept {{{name}}}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    with open(args.removed, "w") as handle:
        handle.write("# Cells of the released top that the patch removes, written by flow/eco/plan.py\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in sorted(swept | {routed_registers[k] for k in removed}):
            handle.write(f"    \"{name}\",\n")
        handle.write("]\n")

    # Summary for the run record
    with open(args.summary, "w") as handle:
        handle.write(f"changed_endpoints {len(changed)}\n")
        handle.write(f"cells_copied {len(copied)}\n")
        handle.write(f"registers_added {len(added)}\n")
        handle.write(f"registers_removed {len(removed)}\n")
        changed_registers = sorted({k[1] for k in changed if k[0] == "register" and k[1] not in added})
        handle.write(f"registers_changed {len(changed_registers)}\n")
        handle.write(f"cells_swept {len(swept)}\n")
        handle.write(f"registers_reclocked {len(reclocked)}\n")
        handle.write(f"nets_touched {len(touched)}\n")
        for name in changed_registers:
            handle.write(f"changed {name}\n")
        for name in added:
            handle.write(f"added {name}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
        for key in changed:
            if key[0] != "register":
                handle.write(f"changed_pin {key[1]}/{key[2]}\n")
    print(f"plan: {len(copied)} cells to copy, written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
