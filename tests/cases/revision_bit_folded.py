#!/usr/bin/env python3
"""Copy a netlist with revision bit 0 folded into its gate"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
instance = re.compile(r"^[ \t]*(\S+)[ \t]+(\\\S+|\S+)\s*\((.*?)\)\s*;[ \t]*\n", re.M | re.S)


def readers(tie, net):
    pattern = re.compile(r"\(\s*" + re.escape(net) + r"\s*\)")
    return [match for match in instance.finditer(text) if match.group(2) != tie and pattern.search(match.group(3))]


# Find the wired tie of bit 0, its net and the gate that reads it
wired = []
for match in instance.finditer(text):
    if not match.group(1).startswith("sg13g2_tie") or not re.fullmatch(r"\\?u_regs\.rev_bit_0_(hi|lo)", match.group(2)):
        continue
    net = re.search(r"\.L_(?:HI|LO)\(\s*(\S+?)\s*\)", match.group(3))
    loads = readers(match.group(2), net.group(1)) if net else []
    if loads:
        wired.append((match, net.group(1), loads))
if len(wired) != 1 or len(wired[0][2]) != 1:
    sys.exit(f"revision case: bit 0 has {len(wired)} wired ties in {source}, or more than one reader")
tie, net, (gate,) = wired[0]
pins = dict(re.findall(r"\.(\w+)\(\s*(\S*?)\s*\)", gate.group(3)))
output = pins.pop("X", None)
others = [value for value in pins.values() if value != net]
if output is None or len(others) != 1:
    sys.exit(f"revision case: {gate.group(2)} is no two-input gate with output X")

# Drop the tie and the gate, as a folded constant 1 would
level = "1'b1" if tie.group(1).startswith("sg13g2_tiehi") else "1'b0"
folded = f"  assign {output} = {others[0]};\n" if level == "1'b1" else f"  assign {output} = 1'b0;\n"
for match in sorted([tie, gate], key=lambda match: match.start(), reverse=True):
    text = text[:match.start()] + text[match.end():]
text = text.replace("endmodule", folded + "endmodule", 1)
print(f"revision case: {tie.group(2)} and {gate.group(2)} folded into {output} = {level} & {others[0]}")

open(target, "w").write(text)
