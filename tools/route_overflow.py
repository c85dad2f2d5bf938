#!/usr/bin/env python3
"""Global-route overflow of the layout stages, read from laypnr's stage logs.

Each global route and each reroute of laypnr's repairs ends with GRT-9010 when
gcell edges exceed the adjusted capacity, and a verbose route prints the
congestion table of GRT-0096 with the count of such edges in its last column.
The check fails on any edge over the adjusted capacity, on a congestion report
that the router wrote (it writes one only where there is congestion), on a
stage whose log is missing, unfinished or shows no global route, and on a
routing line that it cannot read.
"""

import argparse
import os
import re
import sys

ROUTE_DONE = re.compile(r"^\[INFO LPN-0001\] global_route: wall ")
OVER = re.compile(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
IN_MEMORY = re.compile(r"^\[WARNING GRT-1276\] The global routes already in memory overflow their gcell edges by (\d+) tracks")
REROUTE = re.compile(r"^\[INFO GRT-0752\] Incremental routing of (\d+) nets left an overflow of (\d+)\.")
TABLE = re.compile(r"^\[INFO GRT-0096\] Final congestion report:")
TABLE_TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
# Routing messages that the check reads; any other GRT line of these numbers
# is a format it does not know
KNOWN = ("GRT-9010", "GRT-1276", "GRT-0752", "GRT-0096")


def read_stage(name, log_path, mode):
    figures = {"stage": name, "routes": 0, "reroutes": 0, "tables": [], "over": [], "in_memory": [], "errors": []}
    if not os.path.isfile(log_path):
        figures["errors"].append(f"no log {log_path}")
        return figures
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if ROUTE_DONE.match(line):
            figures["routes"] += 1
        elif TABLE.match(line):
            total = None
            for follow in lines[index + 1:index + 14]:
                found = TABLE_TOTAL.match(follow)
                if found:
                    total = int(found.group(5))
                    break
            if total is None:
                figures["errors"].append(f"line {index + 1}: congestion table without a Total row")
            else:
                figures["tables"].append(total)
        elif any(code in line for code in KNOWN):
            found = OVER.match(line)
            if found:
                figures["over"].append((int(found.group(1)), int(found.group(2))))
            elif IN_MEMORY.match(line):
                figures["in_memory"].append(int(IN_MEMORY.match(line).group(1)))
            elif REROUTE.match(line):
                figures["reroutes"] += 1
            else:
                figures["errors"].append(f"line {index + 1}: unread routing line: {line[:120]}")
        index += 1
    if figures["routes"] == 0 and mode != "optional":
        figures["errors"].append("no global route in the log")
    if mode == "table" and not figures["tables"]:
        figures["errors"].append("no congestion table (a verbose global route) in the log")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=LOG[:MODE]: MODE table when the stage must print the congestion table, "
                        "optional when it may route nothing")
    parser.add_argument("--eco-summary", help="the ECO stage's summary; a round there must show a global route")
    parser.add_argument("--report", action="append", default=[],
                        help="congestion report file that must not exist")
    args = parser.parse_args()

    failed = False
    for item in args.stage:
        name, _, rest = item.partition("=")
        log_path, _, flag = rest.partition(":")
        figures = read_stage(name, log_path, flag)
        if flag == "optional" and args.eco_summary:
            rounds = None
            if os.path.isfile(args.eco_summary):
                with open(args.eco_summary, encoding="utf-8") as handle:
                    for line in handle:
                        if line.startswith("eco_round "):
                            rounds = line.split()[1]
            if rounds is None:
                figures["errors"].append(f"no eco_round in {args.eco_summary}")
            elif rounds != "0" and figures["routes"] == 0:
                figures["errors"].append("an ECO round without a global route in the log")
        over_edges = max([edges for edges, _ in figures["over"]], default=0)
        last_table = figures["tables"][-1] if figures["tables"] else None
        bad = bool(figures["errors"] or figures["over"] or figures["in_memory"] or any(figures["tables"]))
        failed |= bad
        print(f"{name}: {'FAIL' if bad else 'ok'} global routes {figures['routes']}, reroutes in repair "
              f"{figures['reroutes']}, routes over capacity {len(figures['over'])} (most edges {over_edges}), "
              f"congestion table total {last_table if last_table is not None else '-'}")
        for error in figures["errors"]:
            print(f"  {error}")
        for edges, tracks in figures["over"]:
            print(f"  {edges} gcell edges over the adjusted capacity by {tracks} tracks")
    for report in args.report:
        if os.path.exists(report):
            entries = 0
            with open(report, encoding="utf-8", errors="replace") as handle:
                entries = sum(1 for line in handle if line.startswith("violation type:"))
            print(f"report {report}: FAIL, {entries} congested gcell edges")
            failed = True
    print(f"route_overflow: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
