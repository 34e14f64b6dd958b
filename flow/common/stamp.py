#!/usr/bin/env python3
"""Stage stamp by content hash"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command, variables):
    total = hashlib.sha256()
    total.update(command.encode())
    for name in sorted(variables):
        total.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in sorted(set(paths)):
        total.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--out", nargs="*", default=[])
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = " ".join(words[split + 1:])
    stage = os.path.basename(args.stamp)

    # refuse a stage whose input is missing
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"[{stage}] missing input: {' '.join(missing)}", file=sys.stderr)
        return 1

    # skip when inputs and outputs are as the last run left them
    wanted = digest(args.inputs, command, args.env)
    outputs_there = all(os.path.isfile(path) for path in args.out)
    if outputs_there and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"[{stage}] up to date")
                return 0

    # run and record
    print(f"[{stage}] running", flush=True)
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command, shell=True, executable="/bin/bash")
    if result.returncode != 0:
        print(f"[{stage}] failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.out if not os.path.isfile(path)]
    if missing:
        print(f"[{stage}] did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"[{stage}] done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
