#!/usr/bin/env python3
"""Refuse a sign-off run that read another layout"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not args.report.exists():
        sys.exit(f"signoff_layout: no sign-off report {args.report}; run the sign-off of this level first")
    inputs = json.loads(args.report.read_text()).get("inputs", {})
    for name in args.files:
        if name not in inputs:
            sys.exit(f"signoff_layout: {args.report} did not read {name}")
        digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        if digest != inputs[name]:
            sys.exit(f"signoff_layout: {name} changed since the sign-off run of {args.report}")
    print(f"signoff_layout: {args.report} read this layout ({', '.join(args.files)})")


if __name__ == "__main__":
    main()
