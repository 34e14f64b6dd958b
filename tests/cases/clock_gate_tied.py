#!/usr/bin/env python3
"""Copy a netlist with the test enable of its last clock gate tied low."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the last clock gate and its test enable
gates = list(re.finditer(r"^\s*sg13g2_slgcp_1\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not gates:
    sys.exit(f"clock gate case: no sg13g2_slgcp_1 in {source}")
gate = gates[-1]
body = gate.group(2)
if ".SCE(" not in body:
    sys.exit(f"clock gate case: {gate.group(1)} has no SCE connection")

# Tie it to a new low net from a tie cell
body = re.sub(r"\.SCE\([^)]*\)", ".SCE(case_sce_low)", body)
tie = "  wire case_sce_low;\n  sg13g2_tielo case_sce_tie (.L_LO(case_sce_low));\n"
text = text[:gate.start()] + "\n" + tie + text[gate.start():gate.start(2)] + body + text[gate.end(2):]
print(f"clock gate case: {gate.group(1)} test enable tied low")

open(target, "w").write(text)
