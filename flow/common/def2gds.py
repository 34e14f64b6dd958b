"""DEF to GDS merge"""

import os
import sys

import pya

settings = globals()
kit = settings["kit"]
srams = settings["srams"].split()
top = settings["top"]
platform = os.environ["PLATFORM_DIR"]


def view(kind, name):
    """The platform's copy where it has one, as the sign-off takes it"""
    copy = f"{platform}/{kind}/{name}"
    if os.path.isfile(copy):
        return copy
    library = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    return f"{kit}/{library}/{kind}/{name}"


# Read the DEF over the technology, cell and SRAM LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")]
lefdef.lef_files += [view("lef", f"{name}.lef") for name in srams]
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["def"], options)
top_cell = layout.cell(top)

# Empty the abstracts, then fill them from the cell and SRAM layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
layout.read(view("gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(view("gds", f"{name}.gds"))

# Keep the top's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Refuse a placed cell without a layout
placed = {merged.cell(index).name for index in merged.top_cell().each_child_cell()}
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name in placed]
if empty:
    print(f"def2gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    sys.exit(1)
merged.write(settings["out"])
print(f"def2gds: wrote {settings['out']} from {settings['def']}")
