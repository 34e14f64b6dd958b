"""Top GDS with the partition's layout merged"""

import os
import sys

import pya

settings = globals()
kit = settings["kit"]
srams = settings["srams"].split()
top = settings["top"]
blocks = [item.split(":") for item in settings["blocks"].split()]
platform = os.environ["PLATFORM_DIR"]


def view(kind, name):
    """The platform's copy where it has one, else the kit's"""
    copy = f"{platform}/{kind}/{name}"
    if os.path.isfile(copy):
        return copy
    library = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    return f"{kit}/{library}/{kind}/{name}"


# Read the DEF over the technology, cell, SRAM and partition LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")]
lefdef.lef_files += [view("lef", f"{name}.lef") for name in srams]
lefdef.lef_files += [os.path.abspath(lef) for _, lef, _ in blocks]
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["def"], options)
top_cell = layout.cell(top)

# Empty the abstracts, then fill them from the partition, SRAM and cell layouts
# Emptied cells are marked as ghosts, so that each is filled once: the
# partition's copy of a cell is the same as the kit's, and a second read
# would double its shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
once = pya.LoadLayoutOptions()
once.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name, lef, gds in blocks:
    if not os.path.isfile(gds):
        print(f"merge_gds: the layout of {name} is missing: {gds}")
        sys.exit(1)
    layout.read(gds, once)

    # refuse a layout of another size than the abstract the top was built on
    with open(lef) as handle:
        size = next(line.split() for line in handle if line.split()[:1] == ["SIZE"])
    want = (float(size[1]), float(size[3]))
    box = layout.cell(name).dbbox()
    if abs(box.width() - want[0]) > 0.01 or abs(box.height() - want[1]) > 0.01:
        print(f"merge_gds: {gds} is {box.width()} x {box.height()} um, its abstract {want[0]} x {want[1]} um")
        sys.exit(1)
for name in srams:
    layout.read(view("gds", f"{name}.gds"), once)
layout.read(view("gds", "sg13g2_stdcell.gds"), once)

# Keep the top's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Refuse a placed cell without a layout
placed = {merged.cell(index).name for index in merged.top_cell().each_child_cell()}
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name in placed]
if empty:
    print(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    sys.exit(1)
merged.write(settings["out"])
print(f"merge_gds: wrote {settings['out']} from {settings['def']} with {', '.join(name for name, _, _ in blocks)}")
