#!/usr/bin/env python3
"""Routing time and arcs left at given minutes of routing, from nextpnr router1 logs."""
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|$")
START = re.compile(r"^Info: Routing (\d+) arcs\.$")
DONE = re.compile(r"^Info: Router1 time ([\d.]+)s$")


def progress(path):
    """Arcs at the start, (seconds, arcs left) per logged batch, and the final router time or None."""
    total = None
    rows = []
    finished = None
    for line in path.read_text(errors="replace").splitlines():
        if match := START.match(line):
            total = int(match.group(1))
            rows = []
        elif match := ROW.match(line):
            rows.append((float(match.group(3)), int(match.group(2))))
        elif match := DONE.match(line):
            finished = float(match.group(1))
        elif line.startswith("Info:") and "|" in line and total is not None and finished is None \
                and "IterCnt" not in line and "re-)routed" not in line:
            raise ValueError(f"{path}: unparsed router line: {line.strip()}")
    if total is None or not rows:
        raise ValueError(f"{path}: no router1 progress found")
    return total, rows, finished


def left_at(total, rows, seconds):
    left = total
    for elapsed, arcs in rows:
        if elapsed > seconds:
            break
        left = arcs
    return left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--minutes", type=int, nargs="+", default=[10, 20, 30])
    args = parser.parse_args()

    status = 0
    header = ["log", "routing"] + [f"left at {minute} min" for minute in args.minutes]
    print(" | ".join(header))
    for path in args.logs:
        if not path.is_file():
            print(f"router_progress: {path} is missing", file=sys.stderr)
            status = 1
            continue
        try:
            total, rows, finished = progress(path)
        except ValueError as error:
            print(f"router_progress: {error}", file=sys.stderr)
            status = 1
            continue
        if finished is None:
            routing = f"not finished, {rows[-1][1]} arcs left at {rows[-1][0]:.0f} s"
            status = 1
        else:
            routing = f"{finished:.0f} s"
        cells = []
        for minute in args.minutes:
            if finished is not None and finished <= minute * 60:
                cells.append("0")
            elif finished is None and rows[-1][0] < minute * 60:
                cells.append("")
            else:
                cells.append(f"{left_at(total, rows, minute * 60):,}")
        print(" | ".join([str(path), routing] + cells))
    return status


if __name__ == "__main__":
    sys.exit(main())
