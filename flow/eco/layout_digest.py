#!/usr/bin/env python3
# Layout digest of a GDS, blind to its dates and to the order of its records

import argparse
import hashlib
import sys

import klayout.db as db


def digest(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"layout_digest: {path} has no cell {top_name}")
    total = hashlib.sha256()
    count = 0

    # every shape of the flattened top, layer by layer, in a fixed order
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        texts = db.Texts(top.begin_shapes_rec(index))
        polygons = sorted(str(polygon) for polygon in region.each())
        labels = sorted(str(text) for text in texts.each())
        total.update(f"{info.layer}/{info.datatype} {len(polygons)} {len(labels)}\n".encode())
        for item in polygons + labels:
            total.update(item.encode())
            total.update(b"\n")
        count += len(polygons) + len(labels)
    return total.hexdigest(), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", help="file holding the digest that the layout must give")
    args = parser.parse_args()

    value, count = digest(args.gds, args.top)
    print(f"layout_digest: {args.gds} {args.top}: {count} shapes, sha256 {value}")
    if args.expect:
        expected = open(args.expect).read().split()[0]
        if value != expected:
            print(f"FAIL {args.top} layout differs from {args.expect} ({expected})")
            return 1
        print(f"PASS {args.top} layout equals {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
