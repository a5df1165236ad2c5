#!/usr/bin/env python3
"""Resources and placement of each unit in a routed nextpnr-ecp5 netlist."""
import argparse
import collections
import json
import re
import sys

# UNITS
# First match wins. Names are the flattened instance paths of the top level.
UNITS = [
    ("link_rx", 3, r"^g_link_rx\[\d\]\."),
    ("port_aligner", 1, r"^u_port_aligner\."),
    ("fft_rx", 3, r"^u_core\.g_fft\[\d\]\."),
    ("tone_buffer", 3, r"^u_core\.g_tones\[\d\]\."),
    ("correlator", 3, r"^u_core\.g_corr\[\d\]\."),
    ("denoiser", 1, r"^u_core\.cleaner\."),
    ("coef_ctrl", 1, r"^u_core\.control\."),
    ("canceller", 3, r"^u_core\.g_canc\[\d\]\."),
    ("link_tx", 1, r"^u_link_tx\."),
    ("eth_host", 1, r"^u_eth_host\."),
    ("host_regs", 1, r"^u_host_regs\."),
    ("trace", 1, r"^u_trace\."),
    ("core glue", 1, r"^u_core\."),
    ("top level", 1, r""),
]

# Requirements' estimates: LUTs and RAMs for all instances of a unit.
ESTIMATES = {
    "link_rx": (6000, 6), "link_tx": (1800, 3), "fft_rx": (12900, 30),
    "correlator": (7200, 18), "denoiser": (6000, 12), "canceller": (10800, 48),
    "eth_host": (3200, 4), "trace": (3400, 8),
}


def unit_of(name):
    for unit, _, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    args = parser.parse_args()

    with open(args.routed) as source:
        netlist = json.load(source)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"floorplan: expected one flattened module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    counts = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    for name, cell in cells.items():
        unit = unit_of(name)
        counts[unit][cell["type"]] += 1
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            sys.exit(f"floorplan: cell {name} is not placed")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            places[unit].append((int(match.group(1)), int(match.group(2))))

    print("| Unit | Count | Logic cells | FF | DP16KD | MULT18X18D | LUT RAM | Estimate LUTs, RAMs | "
          "X range | Y range | Centre |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for unit, count, _ in UNITS:
        if unit not in counts:
            continue
        used = counts[unit]
        total.update(used)
        xs = [x for x, _ in places[unit]]
        ys = [y for _, y in places[unit]]
        estimate = ESTIMATES.get(unit)
        estimate_text = f"{estimate[0]:,}, {estimate[1]}" if estimate else ""
        centre = f"{sum(xs) // len(xs)}, {sum(ys) // len(ys)}" if xs else ""
        print(f"| {unit} | {count} | {used['TRELLIS_COMB']:,} | {used['TRELLIS_FF']:,} | {used['DP16KD']} | "
              f"{used['MULT18X18D']} | {used['TRELLIS_RAMW']} | {estimate_text} | "
              f"{min(xs)}-{max(xs)} | {min(ys)}-{max(ys)} | {centre} |")
    print(f"| total | | {total['TRELLIS_COMB']:,} | {total['TRELLIS_FF']:,} | {total['DP16KD']} | "
          f"{total['MULT18X18D']} | {total['TRELLIS_RAMW']} | 51,300, 129 | | | |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
