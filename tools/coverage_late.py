#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from coverage_report import parse_point

POINT = re.compile(r"^(C '.*') (\d+)\s*$")


def read_counts(path):
    counts = {}
    with open(path, encoding="utf-8", errors="surrogateescape") as source:
        for number, text in enumerate(source, 1):
            if text.startswith("#") or not text.strip():
                continue
            match = POINT.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: not a coverage point")
            counts[match.group(1)] = int(match.group(2))
    return counts


def source_file(point):
    return parse_point(point[3:-1]).get("f", "")


def main():
    parser = argparse.ArgumentParser(description="coverage of a run minus the counts of its power-up part")
    parser.add_argument("full", type=Path, help="coverage data of the whole run")
    parser.add_argument("early", type=Path, help="coverage data of the same run stopped before the board reset ends")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        full = read_counts(args.full)
        early = read_counts(args.early)
    except (OSError, ValueError) as error:
        print(f"coverage_late: {error}", file=sys.stderr)
        return 1
    if not full or set(full) != set(early):
        print(f"coverage_late: {args.full} and {args.early} hold different points", file=sys.stderr)
        return 1

    # Both parts run with the same seed, so the early counts of the design can
    # never exceed the whole run's. If they do, the runs diverged and the difference
    # is void. Testbench points keep their counts, because the host model reports
    # the requests that the shortened run never sent.
    lines = ["# SystemC::Coverage-3"]
    for point, count in full.items():
        if "/rtl/" not in source_file(point):
            lines.append(f"{point} {count}")
            continue
        late = count - early[point]
        if late < 0:
            print(f"coverage_late: {args.early} counts more than {args.full} at {point[:120]!r}", file=sys.stderr)
            return 1
        lines.append(f"{point} {late}")
    args.out.write_text("\n".join(lines) + "\n", encoding="utf-8", errors="surrogateescape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
