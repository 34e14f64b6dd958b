#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    # point the sources and the testbench into the copy, and keep the model
    def moved(path):
        if path.startswith("model/"):
            return path
        copy = os.path.join(args.root, path)
        if not os.path.isfile(copy):
            raise SystemExit(f"eco_design: {copy} is not in the patched copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.out} lists {len(design['files'])} sources from {args.root}")


if __name__ == "__main__":
    main()
