#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
POINT = re.compile(r"^C '(.*)' (\d+)\s*$")


def parse_point(text):
    fields = {}
    for item in text.split("\x01"):
        if not item:
            continue
        key, separator, value = item.partition("\x02")
        if not separator:
            raise ValueError(f"field without a value: {item!r}")
        fields[key] = value
    return fields


def line_numbers(spans):
    lines = set()
    for span in spans.split(","):
        first, _, last = span.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(paths):
    # Verilator keeps one point per module variant and instance path. They are summed
    # into one point per source position, because a line counts for the file and not
    # for one instance.
    points = defaultdict(int)
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as source:
            for number, text in enumerate(source, 1):
                if text.startswith("#") or not text.strip():
                    continue
                match = POINT.match(text)
                if not match:
                    raise ValueError(f"{path}:{number}: not a coverage point")
                fields = parse_point(match.group(1))
                if fields.get("t") not in ("line", "branch"):
                    continue
                spans = fields.get("S") or fields["l"]
                key = (fields["f"], spans, fields["t"], fields.get("n", ""), fields.get("o", ""))
                points[key] += int(match.group(2))
    return points


def rtl_name(path, source_root):
    try:
        relative = Path(path).resolve().relative_to(source_root)
    except ValueError:
        return None
    if relative.parts[0] != "rtl":
        return None
    return relative.as_posix()


def line_table(points, source_root):
    # A line is covered when every point that spans it was hit at least once.
    lines = defaultdict(dict)
    for (path, spans, _, _, _), count in points.items():
        name = rtl_name(path, source_root)
        if name is None:
            continue
        for line in line_numbers(spans):
            lines[name][line] = lines[name].get(line, True) and count > 0
    return lines


def listed_files(files_list):
    names = []
    for line in open(files_list):
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser(description="line coverage of rtl/ from Verilator coverage data")
    parser.add_argument("data", nargs="+", type=Path, help="coverage .dat files, merged or per run")
    parser.add_argument("--threshold", type=float, default=90.0, help="minimum total line coverage in percent")
    parser.add_argument("--source-root", type=Path, default=ROOT, help="folder that holds rtl/")
    parser.add_argument("--files", type=Path, help="file list, so that files without any point are shown")
    parser.add_argument("--uncovered", action="store_true", help="print every uncovered line with its text")
    parser.add_argument("--units", action="store_true", help="add a table per folder of rtl/")
    args = parser.parse_args()

    missing = [str(path) for path in args.data if not path.is_file()]
    if missing:
        print(f"coverage_report: no coverage data at {', '.join(missing)}", file=sys.stderr)
        return 1
    source_root = args.source_root.resolve()
    try:
        lines = line_table(read_points(args.data), source_root)
    except (ValueError, KeyError) as error:
        print(f"coverage_report: unreadable coverage data, {error}", file=sys.stderr)
        return 1

    names = sorted(lines)
    if args.files:
        names = [name for name in listed_files(args.files) if name.startswith("rtl/")]
        names += sorted(set(lines) - set(names))

    # TABLE
    print("| File | Lines | Covered | Coverage |")
    print("|---|---:|---:|---:|")
    total = hit = 0
    for name in names:
        counted = len(lines.get(name, {}))
        covered = sum(lines.get(name, {}).values())
        total += counted
        hit += covered
        figure = f"{100.0 * covered / counted:.1f} %" if counted else "no lines"
        print(f"| {name} | {counted} | {covered} | {figure} |")
    if total == 0:
        print("coverage_report: no RTL line found in the coverage data", file=sys.stderr)
        return 1
    percent = 100.0 * hit / total
    print(f"| total | {total} | {hit} | {percent:.1f} % |")

    if args.units:
        units = {}
        for name in names:
            unit = "/".join(name.split("/")[:2])
            counted, covered = units.get(unit, (0, 0))
            units[unit] = (counted + len(lines.get(name, {})), covered + sum(lines.get(name, {}).values()))
        print("\n| Unit | Lines | Covered | Coverage |")
        print("|---|---:|---:|---:|")
        for unit, (counted, covered) in units.items():
            figure = f"{100.0 * covered / counted:.1f} %" if counted else "no lines"
            print(f"| {unit} | {counted} | {covered} | {figure} |")
        print(f"| total | {total} | {hit} | {percent:.1f} % |")

    if args.uncovered:
        for name in names:
            missed = sorted(line for line, covered in lines.get(name, {}).items() if not covered)
            if not missed:
                continue
            text = (source_root / name).read_text().splitlines()
            print(f"\n{name}")
            for line in missed:
                print(f"  {line:5d}  {text[line - 1].strip() if line <= len(text) else ''}")

    if percent < args.threshold:
        print(f"coverage_report: {percent:.1f} % of the RTL lines covered, below {args.threshold:g} %", file=sys.stderr)
        return 1
    print(f"line coverage {percent:.1f} %, threshold {args.threshold:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
