#!/usr/bin/env python3
"""Tables of the timing exceptions of both levels, beside a sign-off run"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ["dpe_quad", "dpe_top"]
MODES = ["func", "shift"]
READINGS = ["flow", "signoff"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]
GROUPS_AFTER_CLOCKS = ["asynchronous", "path delay", "all"]


class Missing(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Missing(text)


def read_rows(path):
    need(path.is_file(), f"{path} is missing")
    rows = defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        rows[fields[0]].append(fields[1:])
    need("end" in rows, f"{path} has no end row, so its session stopped early")
    return rows


def read_session(records, level, mode, reading):
    stem = records / f"{level}_{mode}_{reading}.record"
    need(stem.is_file() and stem.read_text().strip(), f"{stem} is missing or empty")
    rows = read_rows(Path(f"{stem}.tsv"))
    for section in ("exception", "slack", "timed"):
        need(rows[section], f"{stem}.tsv has no {section} rows")
    clocks = sorted({row[2] for row in rows["slack"]} - set(GROUPS_AFTER_CLOCKS))
    need(clocks, f"{stem}.tsv names no clock")
    slack = {(corner, check, group): value for corner, check, group, value in rows["slack"]}
    for corner in CORNERS:
        for check in CHECKS:
            for group in clocks + GROUPS_AFTER_CLOCKS:
                need((corner, check, group) in slack, f"{stem}.tsv has no {check} slack of {group} at {corner}")
    failed = [line for line in stem.read_text().splitlines() if line.startswith("FAIL")]
    return {"rows": rows, "clocks": clocks, "slack": slack, "failed": failed}


def read_signoff(run, level):
    folder = run / level
    report = folder / "report.json"
    need(report.is_file(), f"{report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    for name in ("excepted_endpoints", "timed_endpoints", "exceptions"):
        need(name in figures, f"{report} has no figure {name}")
    result = {"figures": figures, "covers": {}, "groups": {}, "corner": {}}
    for mode in MODES:
        audits = sorted((folder / "timing" / mode).glob("*/audit.tsv"))
        need(audits, f"{folder}/timing/{mode} has no audit.tsv")
        covers = read_rows(audits[0])["covers"]
        need(covers, f"{audits[0]} has no covers rows")
        result["corner"][mode] = audits[0].parent.name
        result["covers"][mode] = {Path(site).name: int(count) for _, site, count in covers}
        for corner in CORNERS:
            folders = sorted((folder / "timing" / mode).glob(f"{corner}_*"))
            need(folders, f"{folder}/timing/{mode} has no {corner} corner")
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{folders[0].name}_ns"
                need(key in figures, f"{report} has no figure {key}")
                result["groups"][mode, corner, check, "report.json"] = figures[key]
                paths = folders[0] / f"{check}.rpt"
                need(paths.is_file(), f"{paths} is missing")
                for group, slack in re.findall(r"^Path Group: (.+)\n(?:.*\n)*?\s+(-?[0-9.]+)\s+slack", paths.read_text(), re.M):
                    result["groups"].setdefault((mode, corner, check, group), float(slack))
    return result


def read_summary(path):
    need(path.is_file(), f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip()
    return values


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def number(value):
    return f"{value:,}" if isinstance(value, int) else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--flow-summary", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    verdicts = []

    def verdict(ok, text):
        verdicts.append(("PASS " if ok else "FAIL ") + text)
        print(verdicts[-1])

    try:
        print(f"-- reading the sessions in {args.records} and the sign-off run in {args.signoff}")
        sessions = {(level, mode, reading): read_session(args.records, level, mode, reading)
                    for level in LEVELS for mode in MODES for reading in READINGS}
        signoff = {level: read_signoff(args.signoff, level) for level in LEVELS}
        summaries = {level: read_summary(Path(path)) for level, path in args.flow_summary}
        need(set(summaries) == set(LEVELS), "--flow-summary must name both levels")
    except Missing as error:
        print(f"FAIL report-exceptions: cannot run, {error}")
        return 1

    out = []
    for key, session in sessions.items():
        for line in session["failed"]:
            verdict(False, f"{' '.join(key)}: {line[5:]}")

    for level in LEVELS:
        own = signoff[level]
        out.append(f"{level}\n{'-' * len(level)}\n")

        # exceptions of each mode, under both readings
        rows = []
        total = 0
        called = 0
        distinct = set()
        for mode in MODES:
            by_site = {}
            for reading in READINGS:
                rows_of = sessions[level, mode, reading]["rows"]
                for command, site, kind, shown, endpoints, ends, others, title, *_ in rows_of["exception"]:
                    entry = by_site.setdefault(site, {"command": command, "shown": shown, "title": title, "kinds": {}})
                    entry[reading] = int(endpoints)
                for site, endpoint, count, groups in rows_of["kind"]:
                    by_site[site]["kinds"].setdefault(reading, []).append(f"{endpoint} {count}: {groups}")
                for command, site, shown, held, lost, gained, kinds, title, *_ in rows_of["constant"]:
                    entry = by_site.setdefault(site, {"command": command, "shown": shown, "title": title, "kinds": {}})
                    entry[reading] = f"{lost} untimed, {gained} timed"
                    entry["kinds"].setdefault(reading, []).append(f"{held} register inputs held; untimed: {kinds or 'none'}")
                if reading == "signoff":
                    called += len(rows_of["exception"]) + len(rows_of["constant"])
                    distinct |= {(mode, row[1]) for row in rows_of["endpoint"]}
            for site, entry in sorted(by_site.items(), key=lambda item: int(item[0].rpartition(":")[2])):
                counted = own["covers"][mode].get(site, "-")
                if isinstance(entry.get("signoff"), int):
                    total += entry["signoff"]
                    verdict(counted == entry["signoff"], f"{level} {mode} {site}: {entry['signoff']} endpoint(s) here, {counted} in the sign-off's audit")
                kinds = entry["kinds"].get("signoff") or entry["kinds"].get("flow") or []
                rows.append([mode, site.rpartition(":")[2], f"{entry['command']} {entry['shown']}", number(entry.get("signoff", "-")),
                             number(entry.get("flow", "-")), number(counted), "; ".join(kinds)])
        out.append(table(["mode", "line", "exception", "sign-off SDC", "flow SDC", "sign-off audit", "endpoints (sign-off SDC, else flow SDC)"], rows))

        # reconciliation with the sign-off's figures
        figures = own["figures"]
        timed = sum(int(sessions[level, mode, "signoff"]["rows"]["timed"][0][0]) for mode in MODES)
        pins = {pin for _, pin in distinct}
        verdict(total == figures["excepted_endpoints"], f"{level}: the exceptions' endpoint counts add up to {total}, excepted_endpoints is {figures['excepted_endpoints']}")
        verdict(timed == figures["timed_endpoints"], f"{level}: {timed} timed endpoints over both modes, timed_endpoints is {figures['timed_endpoints']}")
        verdict(called == figures["exceptions"], f"{level}: {called} exceptions read, the figure is {figures['exceptions']}")
        out.append(table(["figure", "this reading", "sign-off"], [
            ["exceptions read, both modes", number(called), number(figures["exceptions"])],
            ["endpoints, summed over exceptions and modes", number(total), number(figures["excepted_endpoints"])],
            ["distinct endpoints, each mode apart", number(len(distinct)), "-"],
            ["distinct endpoints in either mode", number(len(pins)), "-"],
            ["timed endpoints, each mode apart", number(timed), number(figures["timed_endpoints"])],
        ]))

        # how each covered path starts
        rows = []
        loose = []
        for mode in MODES:
            for reading in READINGS:
                rows_of = sessions[level, mode, reading]["rows"]
                exceptions = {row[1]: row for row in rows_of["exception"]}
                judged = {site for site, row in exceptions.items() if row[0] in ("set_max_delay", "set_false_path") and row[2] in ("crossing", "reset")}
                classes = defaultdict(lambda: defaultdict(int))
                for site, name, count in rows_of["class"]:
                    classes[site][name] += int(count)
                total = defaultdict(int)
                for site in judged:
                    for name, count in classes[site].items():
                        total[name] += count
                rows.append([mode, reading, len(judged), number(sum(total.values())), number(total["crossing"]), number(total["reset_port"]),
                             number(total["reset_synchronizer"]), number(total["same_clock"] + total["unclocked"])])
                for site in sorted(set(exceptions) - judged, key=lambda site: int(site.rpartition(":")[2])):
                    command, _, kind, shown, endpoints, ends, *_ = exceptions[site]
                    starts = defaultdict(int)
                    for other_site, endpoint, start, launch, capture in rows_of["other"]:
                        if other_site == site:
                            starts[start] += 1
                    loose.append([mode, reading, site.rpartition(":")[2], f"{command} {shown}", number(int(endpoints)), number(int(ends)),
                                  number(classes[site]["same_clock"]), number(classes[site]["unclocked"]), number(classes[site]["crossing"]),
                                  ", ".join(f"{start} {number(count)}" for start, count in sorted(starts.items())) or "-"])
        out.append(table(["mode", "SDC", "bounds", "paths", "crossing", "from reset port", "from reset sync", "neither"], rows))
        if loose:
            out.append(table(["mode", "SDC", "line", "other exception", "endpoints", "paths", "same clock", "unclocked", "crossing", "neither, by start"], loose))

        # flow reading against the flow's own summary
        for clock in sessions[level, "func", "flow"]["clocks"]:
            found = {(row[0], row[1], row[2]): row[3] for row in sessions[level, "func", "flow"]["rows"]["to_clock"]}
            for corner, check in (("slow", "setup"), ("fast", "hold")):
                name = f"{check}_slack_{clock}_ns"
                if name not in summaries[level]:
                    verdict(False, f"{level}: the flow's summary has no {name}")
                    continue
                here = found.get((corner, check, clock))
                verdict(here == summaries[level][name], f"{level} {name}: {here} read here, {summaries[level][name]} in the flow's summary")

        # slack per path group
        rows = []
        for mode in MODES:
            clocks = sessions[level, mode, "flow"]["clocks"]
            for corner in CORNERS:
                for check in CHECKS:
                    for group in clocks + GROUPS_AFTER_CLOCKS:
                        values = [sessions[level, mode, reading]["slack"][corner, check, group] for reading in READINGS]
                        theirs = own["groups"].get((mode, corner, check, "report.json" if group == "all" else group), "none")
                        theirs = f"{theirs:.3f}" if isinstance(theirs, float) else theirs
                        rows.append([mode, corner, check, group, *values, theirs])
        out.append(table(["mode", "corner", "check", "path group", "flow SDC", "sign-off SDC", "sign-off run"], rows))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    failed = sum(line.startswith("FAIL") for line in verdicts)
    print(f"-- tables in {args.out}")
    print(f"{'FAIL' if failed else 'PASS'} report-exceptions" + (f": {failed} item(s) failed" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
