#!/usr/bin/env python3
"""Clock and utilization summary of nextpnr reports, failing on any clock short of its target."""
import argparse
import json
import re
import sys
from pathlib import Path

USED_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL")
SPECIFICATION = Path(__file__).resolve().parents[1] / "doc" / "specification.rst"

# Two clocks enter on pins and keep the pin's name in nextpnr. Every other clock
# net is clk_<domain>. Sources and sinks without a clock are reported as <async>.
PIN_CLOCKS = {"ref_clk": "ref", "eth_rxc": "eth_rx"}
UNCLOCKED_NAMES = {"pin", "pins", "PLL", "PLLs"}
UNCLOCKED = "<async>"

BOUND = re.compile(r"(?:(?P<ns>\d+(?:\.\d+)?) ns|(?P<sync>synchronizer))(?P<both> each way)?(?: \(.+\))?")


class TableError(Exception):
    pass


def load(path):
    if not path.is_file():
        sys.exit(f"timing_summary: {path} is missing")
    report = json.loads(path.read_text())
    if "fmax" not in report or not report["fmax"]:
        sys.exit(f"timing_summary: {path} has no fmax section")
    return report


def clock_rows(report, target=None):
    rows = []
    for clock, figures in sorted(report["fmax"].items()):
        goal = target if target is not None else figures["constraint"]
        rows.append((clock, figures["achieved"], goal, figures["achieved"] >= goal))
    return rows


# CROSSING TABLE

def simple_tables(text):
    """Every RST simple table as (header cells, body rows, problems), each row a list of cell texts."""
    lines = text.splitlines()
    border = re.compile(r"^=+( +=+)*$")
    tables = []
    index = 0
    while index < len(lines):
        # a section underline follows its title, a table border a blank line
        if not border.match(lines[index]) or (index and lines[index - 1].strip()):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        # The last border is followed by a blank line, a header's border by a row.
        inner = [i for i in range(index + 1, len(lines)) if border.match(lines[i])]
        end = next((i for i in inner if i + 1 == len(lines) or not lines[i + 1].strip()), None)
        if end is None:
            raise TableError(f"table at line {index + 1} is not closed")
        middle = [i for i in inner if i < end]
        if len(middle) > 1:
            raise TableError(f"table at line {index + 1} has more than one header border")
        problems = []
        if middle:
            header = cells(lines[index + 1:middle[0]], spans, index + 2, problems)
            body = cells(lines[middle[0] + 1:end], spans, middle[0] + 2, problems)
        else:
            header, body = [], cells(lines[index + 1:end], spans, index + 2, problems)
        tables.append((header[0] if header else [], body, problems))
        index = end + 1
    return tables


def cells(lines, spans, first_line, problems):
    """Rows of a table part. A line with an empty first column continues the row above."""
    rows = []
    for number, line in enumerate(lines, first_line):
        if not line.strip():
            continue
        for (_, end), (start, _) in zip(spans, spans[1:]):
            if line[end:start].strip():
                problems.append(f"line {number}: text between columns: {line.strip()!r}")
        parts = [line[start:end].strip() for start, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
        if parts[0] or not rows:
            rows.append(parts)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], parts)]
    return rows


def crossing_rows(text):
    """Rows of the crossing table as (sources, destinations, ns or None, each way, row text)."""
    found = [(body, problems) for header, body, problems in simple_tables(text)
             if header and header[0] == "From, to" and header[-1] == "Bound"]
    if len(found) != 1:
        raise TableError(f"expected one table with the columns 'From, to' and 'Bound', found {len(found)}")
    body, problems = found[0]
    if problems:
        raise TableError(problems[0])
    rows = []
    for row in body:
        ends = [part.strip() for part in row[0].split(",")]
        if len(ends) != 2 or not all(ends):
            raise TableError(f"row {row[0]!r}: 'From, to' must name two ends")
        sources, destinations = ([name.strip() for name in end.split("/")] for end in ends)
        match = BOUND.fullmatch(row[-1])
        if not match:
            raise TableError(f"row {row[0]!r}: bound {row[-1]!r} is neither 'N ns' nor 'synchronizer'")
        ns = float(match["ns"]) if match["ns"] else None
        rows.append((sources, destinations, ns, bool(match["both"]), row[0]))
    if not rows:
        raise TableError("the crossing table has no rows")
    return rows


def domain_of(clock):
    """Crossing table name of a nextpnr clock such as 'posedge $glbnet$clk_core'."""
    name = clock.split(" ", 1)[-1]
    if name == UNCLOCKED:
        return UNCLOCKED
    name = name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    if name in PIN_CLOCKS:
        return PIN_CLOCKS[name]
    if name.startswith("clk_"):
        return name[4:]
    return None


def table_domain(name):
    return UNCLOCKED if name in UNCLOCKED_NAMES else name


def pair_bound(rows, source, destination, period):
    """Tightest bound of every row that covers the pair, in ns, with the rows used.
    nextpnr reports one worst path a pair, so it must meet the tightest row."""
    bounds = []
    for sources, destinations, ns, both, name in rows:
        sources = {table_domain(item) for item in sources}
        destinations = {table_domain(item) for item in destinations}
        forward = source in sources and destination in destinations
        backward = both and source in destinations and destination in sources
        if not (forward or backward):
            continue
        if ns is None:
            if period is None:
                raise TableError(f"row {name!r}: 'synchronizer' needs a clocked destination")
            ns = period
        bounds.append((ns, name))
    if not bounds:
        return None, []
    return min(ns for ns, _ in bounds), [name for _, name in bounds]


def crossings(report, rows):
    """Worst routed path of each pair of clocks, with the bound of its table rows."""
    periods = {f"posedge {clock}": 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    result = []
    for path in report.get("critical_paths", []):
        if path["from"] == path["to"]:
            continue
        delay = sum(step["delay"] for step in path["path"] if step["type"] in ("clk-to-q", "logic", "routing"))
        source = path["path"][0]["from"]["cell"]
        sink = path["path"][-1]["to"]["cell"]
        start, end = domain_of(path["from"]), domain_of(path["to"])
        for clock, domain in ((path["from"], start), (path["to"], end)):
            if domain is None:
                raise TableError(f"clock {clock!r} maps to no domain of the crossing table")
        bound, names = pair_bound(rows, start, end, periods.get(path["to"]))
        result.append((start, end, delay, bound, names, source, sink))
    return result


def utilization(report):
    cells = report.get("utilization", {})
    return {name: (cells[name]["used"], cells[name]["available"]) for name in USED_CELLS if name in cells}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ooc", help="folder of out-of-context reports, followed by unit:MHz entries")
    parser.add_argument("--report", help="one full-design report")
    parser.add_argument("--log", help="nextpnr log of the same run, for the hold check")
    parser.add_argument("--spec", default=str(SPECIFICATION), help="specification with the crossing table")
    parser.add_argument("entries", nargs="*")
    args = parser.parse_args()

    failed = False
    if args.ooc:
        print(f"{'unit':14s} {'clock':28s} {'Fmax':>8s} {'target':>7s}  LUT+FF cells, EBR, MULT")
        for entry in args.entries:
            unit, targets = entry.split(":", 1)
            if "=" in targets:
                goals = {name: float(freq) for name, freq in (item.split("=") for item in targets.split(","))}
            else:
                goals = None
            report = load(Path(args.ooc) / f"{unit}.report.json")
            cells = utilization(report)
            summary = ", ".join(f"{name} {used}" for name, (used, _) in cells.items() if used)
            for clock, achieved, goal, met in clock_rows(report, None if goals else float(targets)):
                if goals is not None:
                    if clock not in goals:
                        sys.exit(f"timing_summary: {unit} has clock {clock} with no target")
                    goal = goals[clock]
                    met = achieved >= goal
                failed |= not met
                print(f"{unit:14s} {clock[:28]:28s} {achieved:8.1f} {goal:7.1f}  {'met' if met else 'MISSED'}  {summary}")
    if args.report:
        report = load(Path(args.report))
        for clock, achieved, goal, met in clock_rows(report):
            failed |= not met
            print(f"{clock[:40]:40s} {achieved:8.1f} MHz of {goal:7.1f}  {'met' if met else 'MISSED'}")
        for name, (used, available) in utilization(report).items():
            print(f"{name:14s} {used:7d} of {available:7d}")
        spec = Path(args.spec)
        if not spec.is_file():
            sys.exit(f"timing_summary: {spec} is missing")
        try:
            rows = crossing_rows(spec.read_text())
            pairs = crossings(report, rows)
        except TableError as error:
            sys.exit(f"timing_summary: crossing table of {spec}: {error}")
        print("crossing (worst routed path against its rows of the crossing table)")
        for start, end, delay, bound, names, source, sink in pairs:
            if bound is None:
                verdict, limit = "NO ROW", "  none"
            else:
                verdict, limit = ("within" if delay <= bound else "OVER"), f"{bound:6.2f}"
            failed |= verdict != "within"
            print(f"  {start:8s} -> {end:8s} {delay:6.2f} ns of {limit}  {verdict:6s}  {source[:40]} -> {sink[:40]}"
                  f"  [{'; '.join(names)}]")
    if args.log:
        # nextpnr prints the hold (min-delay) count only when it is not zero,
        # so the check needs the log's timing section to be present at all.
        log = Path(args.log).read_text() if Path(args.log).is_file() else ""
        if "Max frequency for clock" not in log:
            sys.exit(f"timing_summary: {args.log} has no timing section")
        holds = [line for line in log.splitlines() if "Hold/min time violation" in line]
        print(f"hold violations: {len(holds)}")
        failed |= bool(holds)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
