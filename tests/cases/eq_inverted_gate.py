#!/usr/bin/env python3
"""Copy a netlist with its first nand2 cell turned into an and2."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the first NAND and the end of its instance
match = re.search(r"^(\s*)sg13g2_nand2_1(\s+\S+)", text, re.M)
if not match:
    sys.exit(f"eq case: no sg13g2_nand2_1 in {source}")
end = text.index(";", match.end())

# Swap the cell, whose output the AND calls X
body = text[match.end():end].replace(".Y(", ".X(")
text = text[:match.start()] + match.group(1) + "sg13g2_and2_1" + match.group(2) + body + text[end:]
print(f"eq case: instance{match.group(2)} inverted from nand2 to and2")

open(target, "w").write(text)
