#!/usr/bin/env python3
import argparse
import random
import shutil
import subprocess
import sys

from mutants import (ROOT, STATUSES, TABLE, TARGETS, WORK, build_command, clean_environment,
                     copy_repository, find_line, next_id, read_lines, read_table, write_lines,
                     write_table)
from operators import OPERATORS, candidates


def builds(copy, kind, file, lines, number, mutated):
    """Apply one mutation in the scratch copy, run the build step, undo it."""
    command = build_command(kind, file, copy)
    if command is None:
        return True, ""
    changed = list(lines)
    changed[number - 1] = mutated
    write_lines(copy / file, changed)
    try:
        result = subprocess.run(command, shell=True, cwd=copy, capture_output=True, text=True,
                                env=clean_environment(), timeout=300)
    finally:
        write_lines(copy / file, lines)
    if result.returncode == 0:
        return True, ""
    errors = [line for line in (result.stderr + result.stdout).splitlines() if "rror" in line]
    return False, (errors or ["build step failed"])[0].strip()[:200]


def retire_gone(rows):
    for row in rows:
        if row["status"] != "open":
            continue
        path = ROOT / row["file"]
        number = int(row["line"])
        if not path.is_file() or find_line(read_lines(path), number, row["original"]) is None:
            row["status"] = "line-gone"
            row["reason"] = f"line {number} no longer holds the original text"
            print(f"{row['id']}: {row['file']}:{number} is gone, row retired")


def split_target(target):
    """FILE or FILE:FIRST-LAST, the second limiting the draw to those lines."""
    file, _, span = target.partition(":")
    if not span:
        return file, None
    first, _, last = span.partition("-")
    if not (first.isdigit() and last.isdigit()) or int(first) > int(last):
        sys.exit(f"draw: bad line range in {target}")
    return file, (int(first), int(last))


def draw(rows, seed, targets):
    rng = random.Random(seed)
    copy = WORK / "draw"
    copy_repository(copy)
    try:
        for target in targets:
            file, span = split_target(target)
            kind, category, check, line_filter = TARGETS[file]
            lines = read_lines(ROOT / file)
            found = candidates(kind, lines, line_filter)
            if span is not None:
                found = {number: ops for number, ops in found.items() if span[0] <= number <= span[1]}
            taken = {(row["file"], row["original"], row["mutated"]) for row in rows}
            for number in list(found):
                for operator in list(found[number]):
                    found[number][operator] = [mutated for mutated in found[number][operator]
                                               if (file, lines[number - 1], mutated) not in taken]
                    if not found[number][operator]:
                        del found[number][operator]
                if not found[number]:
                    del found[number]

            for attempt in range(10):
                if not found:
                    sys.exit(f"draw: no fault left to draw in {file}")
                number = rng.choice(sorted(found))
                order = [name for name, _ in OPERATORS[kind] if name in found[number]]
                operator = rng.choice(order)
                mutated = rng.choice(found[number][operator])
                good, reason = builds(copy, kind, file, lines, number, mutated)
                row = {
                    "id": next_id(rows), "seed": str(seed), "category": category,
                    "file": file, "line": str(number), "operator": operator,
                    "original": lines[number - 1], "mutated": mutated, "check": check,
                    "status": "open" if good else "no-build", "reason": reason,
                }
                rows.append(row)
                print(f"{row['id']}: {file}:{number} {operator} [{row['status']}]")
                print(f"    - {row['original'].strip()}")
                print(f"    + {row['mutated'].strip()}")
                if good:
                    break
                found[number][operator].remove(mutated)
                if not found[number][operator]:
                    del found[number][operator]
                if not found[number]:
                    del found[number]
            else:
                sys.exit(f"draw: ten faults in a row in {file} did not build")
    finally:
        shutil.rmtree(copy, ignore_errors=True)


def mark(rows, identifier, status, reason):
    for row in rows:
        if row["id"] == identifier:
            if row["status"] != "open":
                sys.exit(f"draw: {identifier} is {row['status']}, only open rows are marked")
            row["status"] = status
            row["reason"] = reason
            return
    sys.exit(f"draw: no row {identifier}")


def main():
    parser = argparse.ArgumentParser(
        description="Add planted faults to the table. Each TARGET gets one draw; "
                    "repeat a target to draw more from it.")
    parser.add_argument("targets", nargs="*", metavar="TARGET")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--mark", nargs=3, metavar=("ID", "STATUS", "REASON"),
                        help="set the status of an open row (equivalent, no-build, line-gone)")
    parser.add_argument("--list-targets", action="store_true")
    args = parser.parse_args()

    if args.list_targets:
        for file, (kind, category, check, _) in TARGETS.items():
            present = "" if (ROOT / file).is_file() else "  (missing)"
            print(f"{file:32} {category:12} {check}{present}")
        return 0

    rows = read_table(args.table)
    if args.mark:
        identifier, status, reason = args.mark
        if status not in STATUSES or status == "open":
            parser.error(f"status must be one of {', '.join(STATUSES[1:])}")
        if not reason.strip():
            parser.error("a reason is required")
        mark(rows, identifier, status, reason)
        write_table(rows, args.table)
        return 0

    if args.seed is None or not args.targets:
        parser.error("give --seed and at least one TARGET")
    files = [split_target(target)[0] for target in args.targets]
    unknown = [file for file in files if file not in TARGETS]
    if unknown:
        parser.error(f"unknown target {', '.join(unknown)}; see --list-targets")
    missing = [file for file in files if not (ROOT / file).is_file()]
    if missing:
        parser.error(f"target not in the checkout: {', '.join(missing)}")

    retire_gone(rows)
    draw(rows, args.seed, args.targets)
    write_table(rows, args.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
