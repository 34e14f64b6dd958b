#!/usr/bin/env python3
# Partition layout with one Metal2 shape moved by 10 nm

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
metal2 = layout.find_layer(10, 0)
if metal2 is None:
    raise SystemExit(f"quad_shape_moved: {source} has no Metal2 (10/0)")

# move the first Metal2 shape of the first cell that has one
for cell in layout.each_cell():
    shapes = cell.shapes(metal2)
    if shapes.is_empty():
        continue
    shape = next(iter(shapes.each()))
    shape.transform(db.Trans(db.Vector(10, 0)))
    print(f"quad_shape_moved: moved one Metal2 shape of {cell.name} by 10 nm")
    break
layout.write(target)
