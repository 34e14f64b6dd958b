#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out")
    parser.add_argument("--top-rtl", action="store_true", help="print the top's own sources in the copy")
    args = parser.parse_args()

    design = json.load(open(args.design))
    if args.top_rtl:
        partition = ("rtl/dpe_quad.sv", "rtl/quad_", "rtl/sram_sp_")
        print(" ".join(os.path.join(args.root, path) for path in design["files"] if not path.startswith(partition)))
        return

    # point the sources and the testbench into the copy
    def moved(path):
        copy = os.path.join(args.root, path)
        if not os.path.isfile(copy):
            raise SystemExit(f"design_json: {copy} is not in the patched copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {args.out} lists {len(design['files'])} sources from {args.root}")


if __name__ == "__main__":
    main()
