#!/usr/bin/env python3
"""Base layers of a placed level, as a listing to compare between builds"""

import argparse
import collections
import hashlib
import sys

ROWS_PER_BAND = 10
COLUMN_UM = 100


class DefError(Exception):
    pass


def statements(handle, path):
    """Yield each DEF statement as (line number, words), up to its semicolon"""
    words = []
    start = 0
    for number, line in enumerate(handle, 1):
        for word in line.split():
            if not words:
                start = number
            if words == ["END"]:
                yield start, ["END", word]
                words = []
            elif word == ";":
                yield start, words
                words = []
            elif word.endswith(";") and not word.startswith("\\"):
                words.append(word[:-1])
                yield start, words
                words = []
            else:
                words.append(word)
    if words:
        raise DefError(f"{path}:{start}: statement without its semicolon")


def read_def(path):
    """Design, units, die, rows and every component's master, place and orientation"""
    design = units = die = None
    rows = []
    components = []
    declared = None
    section = None
    with open(path) as handle:
        for number, words in statements(handle, path):
            keyword = words[0]
            if section == "COMPONENTS":
                if keyword == "END":
                    section = None
                    continue
                if keyword != "-" or len(words) < 3:
                    raise DefError(f"{path}:{number}: unread component: {' '.join(words[:6])}")
                name, master = words[1], words[2]
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise DefError(f"{path}:{number}: unread place of {name}")
                        place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                if place is None:
                    raise DefError(f"{path}:{number}: {name} is not placed")
                components.append((name, master) + place)
            elif keyword == "COMPONENTS":
                declared = int(words[1])
                section = "COMPONENTS"
            elif keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS":
                units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words[1:] if word not in ("(", ")")]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                rows.append(int(words[4]))
            elif keyword in ("NETS", "SPECIALNETS"):
                break
    if design is None or units is None or die is None:
        raise DefError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not rows:
        raise DefError(f"{path}: no ROW")
    if declared is None or declared != len(components):
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return design, units, die, sorted(set(rows)), components


def grid_of(units, die, rows, rows_per_band, column_um):
    pitch = rows[1] - rows[0] if len(rows) > 1 else 1
    return {"rows": rows_per_band, "row_pitch": pitch, "y0": rows[0],
            "column": column_um * units, "x0": die[0]}


def region_of(grid, x, y):
    band = (y - grid["y0"]) // (grid["rows"] * grid["row_pitch"])
    column = (x - grid["x0"]) // grid["column"]
    return band, column


def listing(path, rows_per_band=ROWS_PER_BAND, column_um=COLUMN_UM, grid=None):
    """The listing of a DEF as an ordered dictionary of sections"""
    design, units, die, rows, components = read_def(path)
    if grid is None:
        grid = grid_of(units, die, rows, rows_per_band, column_um)

    # sort each instance's line into its region
    total = hashlib.sha256()
    masters = collections.Counter()
    fixed = []
    regions = collections.defaultdict(list)
    for name, master, status, x, y, orient in sorted(components):
        line = f"{name} {master} {x} {y} {orient}"
        total.update(line.encode() + b"\n")
        masters[master] += 1
        if status == "FIXED":
            fixed.append(line)
        regions[region_of(grid, x, y)].append(line)

    # digest each region
    region_lines = {}
    band_height = grid["rows"] * grid["row_pitch"]
    for (band, column), lines in sorted(regions.items()):
        digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]
        y = grid["y0"] + band * band_height
        x = grid["x0"] + column * grid["column"]
        region_lines[(band, column)] = (f"region {band} {column} x {x} {x + grid['column']} "
                                        f"y {y} {y + band_height} {len(lines)} {digest}")
    return {
        "design": design,
        "units": units,
        "die": " ".join(str(value) for value in die),
        "grid": " ".join(f"{key} {grid[key]}" for key in ("rows", "row_pitch", "y0", "column", "x0")),
        "instances": len(components),
        "digest": total.hexdigest(),
        "masters": {master: count for master, count in sorted(masters.items())},
        "fixed": fixed,
        "regions": region_lines,
    }


def write(path, data, source):
    with open(path, "w") as handle:
        handle.write(f"# Base layers of {data['design']}, generated by flow/common/base_layers.py from {source}\n")
        handle.write("# Every instance, fill included, as name, master, x, y and orientation in DEF units:\n")
        handle.write("# counts by master, fixed instances in full, and a digest of each region of the grid.\n")
        for key in ("design", "units", "die", "grid", "instances", "digest"):
            handle.write(f"{key} {data[key]}\n")
        for master, count in data["masters"].items():
            handle.write(f"master {master} {count}\n")
        for line in data["fixed"]:
            handle.write(f"fixed {line}\n")
        for line in data["regions"].values():
            handle.write(line + "\n")


def read_listing(path):
    data = {"masters": {}, "fixed": [], "regions": {}}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            key, _, rest = line.partition(" ")
            if key in ("design", "die", "grid", "digest"):
                data[key] = rest
            elif key in ("units", "instances"):
                data[key] = int(rest)
            elif key == "master":
                master, count = rest.split()
                data["masters"][master] = int(count)
            elif key == "fixed":
                data["fixed"].append(rest)
            elif key == "region":
                words = rest.split()
                data["regions"][(int(words[0]), int(words[1]))] = line
            else:
                raise ValueError(f"{path}:{number}: unread line: {line}")
    missing = [key for key in ("design", "units", "die", "grid", "instances", "digest") if key not in data]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return data


def compare(expected, found, limit):
    """Lines that say where the found listing differs from the expected one"""
    differences = []
    for key in ("design", "units", "die", "instances"):
        if expected[key] != found[key]:
            differences.append(f"{key}: {expected[key]} listed, {found[key]} found")
    for master in sorted(set(expected["masters"]) | set(found["masters"])):
        listed = expected["masters"].get(master, 0)
        counted = found["masters"].get(master, 0)
        if listed != counted:
            differences.append(f"master {master}: {listed} listed, {counted} found")
    for line in sorted(set(expected["fixed"]) - set(found["fixed"])):
        differences.append(f"fixed instance listed but not found: {line}")
    for line in sorted(set(found["fixed"]) - set(expected["fixed"])):
        differences.append(f"fixed instance found but not listed: {line}")
    regions = 0
    for key in sorted(set(expected["regions"]) | set(found["regions"])):
        listed = expected["regions"].get(key)
        counted = found["regions"].get(key)
        if listed == counted:
            continue
        regions += 1
        words = (listed or counted).split()
        where = f"region {key[0]} {key[1]} (x {int(words[4])} to {int(words[5])}, y {int(words[7])} to {int(words[8])})"
        listed_count = listed.split()[9] if listed else "0"
        found_count = counted.split()[9] if counted else "0"
        differences.append(f"{where}: {listed_count} instances listed, {found_count} found, digests differ")
    if expected["digest"] != found["digest"] and not differences:
        differences.append("whole digest differs, though no region does")
    shown = differences[:limit]
    if len(differences) > limit:
        shown.append(f"... and {len(differences) - limit} more")
    return shown, regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--write", help="write the listing to this file")
    parser.add_argument("--source", help="what the written listing comes from, for its header")
    parser.add_argument("--expect", help="compare with this listing")
    parser.add_argument("--rows", type=int, default=ROWS_PER_BAND, help="rows in a band of regions")
    parser.add_argument("--column", type=int, default=COLUMN_UM, help="width of a region (um)")
    parser.add_argument("--limit", type=int, default=40, help="differences printed at most")
    args = parser.parse_args()
    if not args.write and not args.expect:
        parser.error("give --write, --expect or both")

    # compare on the listing's own grid
    expected = None
    grid = None
    try:
        if args.expect:
            expected = read_listing(args.expect)
            grid = dict(zip(expected["grid"].split()[0::2], (int(word) for word in expected["grid"].split()[1::2])))
        print(f"base layers: reading {args.def_file}", flush=True)
        found = listing(args.def_file, args.rows, args.column, grid)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"FAIL base layers: cannot run: {error}")
        return 1

    if args.write:
        try:
            write(args.write, found, args.source or args.def_file)
        except OSError as error:
            print(f"FAIL base layers: cannot write the listing: {error}")
            return 1
        print(f"base layers: wrote {args.write} ({found['instances']} instances, {len(found['masters'])} masters, "
              f"{len(found['regions'])} regions)")
    if expected is not None:
        differences, regions = compare(expected, found, args.limit)
        if differences:
            for line in differences:
                print(f"  {line}")
            print(f"FAIL base layers: {args.def_file} differs from {args.expect} in {regions} of "
                  f"{len(set(expected['regions']) | set(found['regions']))} regions")
            return 1
        print(f"PASS base layers: {args.def_file} has the {found['instances']} instances of {args.expect} "
              f"in {len(found['regions'])} regions, digest {found['digest'][:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
