#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from router_progress import progress  # noqa: E402
from timing_summary import clock_rows, load  # noqa: E402


def clock_name(net):
    return net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def seed_figures(folder, seed):
    """Clocks as {name: (MHz, target)}, hold violations and router1 seconds of one seed."""
    report = load(folder / f"report-{seed}.json")
    clocks = {clock_name(clock): (achieved, goal) for clock, achieved, goal, _ in clock_rows(report)}

    log = folder / f"nextpnr-{seed}.log"
    if not log.is_file():
        sys.exit(f"margins: {log} is missing")
    text = log.read_text(errors="replace")
    if "Max frequency for clock" not in text:
        sys.exit(f"margins: {log} has no timing section")
    holds = sum("Hold/min time violation" in line for line in text.splitlines())
    try:
        _, _, routing = progress(log)
    except ValueError as error:
        sys.exit(f"margins: {error}")
    if routing is None:
        sys.exit(f"margins: {log} has not finished routing")
    return clocks, holds, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of report-N.json and nextpnr-N.log")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--margin", type=float, help="percent over its target that every clock must keep")
    args = parser.parse_args()

    runs = []
    for entry in args.runs:
        name, _, folder = entry.rpartition("=")
        runs.append((name or folder, Path(folder)))

    figures = {(name, seed): seed_figures(folder, seed) for name, folder in runs for seed in args.seeds}
    clocks = sorted({clock for found, _, _ in figures.values() for clock in found})

    # TABLE
    print("| Run | Seed | " + " | ".join(clocks) + " | Hold | Routing |")
    print("|---" * (len(clocks) + 4) + "|")
    short = []
    for (name, seed), (found, holds, routing) in figures.items():
        cells = []
        for clock in clocks:
            if clock not in found:
                sys.exit(f"margins: {name} seed {seed} has no figure for {clock}")
            achieved, goal = found[clock]
            over = 100.0 * (achieved / goal - 1.0)
            cells.append(f"{achieved:.1f} ({over:+.1f} %)")
            if args.margin is not None and over < args.margin:
                short.append(f"{name} seed {seed}: {clock} {achieved:.1f} MHz, {over:+.1f} % over {goal:g}")
        hold = "none" if holds == 0 else f"{holds} violations"
        print(f"| {name} | {seed} | " + " | ".join(cells) + f" | {hold} | {routing:,.0f} s |")
        if holds:
            short.append(f"{name} seed {seed}: {holds} hold violations")

    # VERDICT
    for line in short:
        print(f"margins: SHORT {line}")
    if args.margin is not None and not short:
        print(f"margins: every clock keeps {args.margin:g} % on every seed, with no hold violation")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
