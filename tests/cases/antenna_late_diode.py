#!/usr/bin/env python3
"""Gate with a long Metal2 wire whose diode joins it only on Metal3"""

import sys

import klayout.db as db

# layers of the kit, (layer, datatype)
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ANT")

    # gate of 0.2 x 1.0 um, its poly contacted above the active area
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.5, 1.1, 3.0)
    box(top, layout, CONT, 0.92, 2.5, 1.08, 2.66)
    box(top, layout, METAL1, 0.8, 2.4, 1.2, 2.8)
    box(top, layout, VIA1, 0.905, 2.505, 1.095, 2.695)

    # long Metal2 wire: 1000 x 0.2 um, a ratio of 1000 on that layer alone
    box(top, layout, METAL2, 0.8, 2.4, 1001.0, 2.8)

    # diode at the far end, joined to the wire through Metal3 only
    box(top, layout, ACTIV, 1010.0, 0.0, 1011.0, 1.0)
    box(top, layout, CONT, 1010.42, 0.42, 1010.58, 0.58)
    box(top, layout, METAL1, 1010.3, 0.3, 1010.7, 0.7)
    box(top, layout, VIA1, 1010.405, 0.405, 1010.595, 0.595)
    box(top, layout, METAL2, 1010.3, 0.3, 1010.7, 0.7)
    box(top, layout, VIA2, 1010.405, 0.405, 1010.595, 0.595)
    box(top, layout, METAL3, 1000.3, 0.3, 1010.7, 2.8)
    box(top, layout, VIA2, 1000.505, 2.505, 1000.695, 2.695)

    layout.write(sys.argv[1])
    print(f"antenna case: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
