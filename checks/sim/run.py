#!/usr/bin/env python3
"""One simulation run with a verdict"""

import argparse
import os
import re
import subprocess
import sys
import threading


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="run name, also the stem of its list and log")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--files", nargs="+", default=[], help="sources, written to NAME.f")
    parser.add_argument("--args", nargs="*", default=[], help="more lines for NAME.f")
    parser.add_argument("--pass-word", default="PASS", help="line start that a passing bench prints")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--quiet", action="store_true", help="print only the verdict lines of the bench")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator command")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, f"{args.name}.log")
    list_path = os.path.join(args.out, f"{args.name}.f")

    # check the inputs first, a missing netlist is a failure
    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"{args.name}: missing {path}")
        print(f"FAIL {args.name} (missing input)")
        return 1
    with open(list_path, "w") as handle:
        for line in args.args + [os.path.abspath(path) for path in args.files]:
            handle.write(line + "\n")

    print(f"{args.name}: running, log in {log_path}", flush=True)
    verdict = None
    failed_lines = 0
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"{args.name}: cannot start {command[0] if command else 'the simulator'}: {error}")
            print(f"FAIL {args.name} (no simulator)")
            return 1
        # kill a hung run, so that it ends as a failure
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                text = line.rstrip()
                if re.match(r"(PASS|FAIL)\b", text):
                    verdict = text if verdict is None or text.startswith("FAIL") else verdict
                if text.startswith("FAIL") or " ERROR " in text or text.startswith("ERROR"):
                    failed_lines += 1
                if not args.quiet or re.match(r"(PASS|FAIL|FIGURE)\b", text) or " ERROR " in text:
                    print(f"  {text}", flush=True)
            code = process.wait()
        finally:
            timed_out = not timer.is_alive()
            timer.cancel()
    if timed_out:
        print(f"FAIL {args.name} (time-out after {args.timeout} s)")
        return 1

    if code != 0:
        print(f"FAIL {args.name} (exit code {code})")
        return 1
    if verdict is None or not verdict.startswith(args.pass_word) or failed_lines:
        print(f"FAIL {args.name} ({'no verdict line' if verdict is None else verdict})")
        return 1
    print(f"PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
