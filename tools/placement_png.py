#!/usr/bin/env python3
"""Small picture of a routed placement, one colour per unit, from nextpnr's written netlist."""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

UNITS = [
    ("g_link_rx", (230, 120, 20)),
    ("u_port_aligner", (240, 200, 40)),
    ("g_fft", (40, 110, 220)),
    ("g_tones", (120, 200, 230)),
    ("g_corr", (40, 170, 80)),
    ("cleaner", (160, 60, 190)),
    ("g_canc", (210, 40, 60)),
    ("control", (250, 120, 170)),
    ("u_link_tx", (120, 80, 40)),
    ("u_eth_host", (0, 200, 200)),
    ("u_host_regs", (200, 200, 200)),
    ("u_trace", (250, 250, 0)),
]
OTHER = (110, 110, 110)
SCALE = 5


def colour(name):
    for key, rgb in UNITS:
        if key in name:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    args = parser.parse_args()

    design = json.loads(Path(args.netlist).read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), colour(name)))
    if not placed:
        sys.exit("placement_png: no placed cells in the netlist")

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for x, y, rgb in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(args.png, width, height, pixels)
    print(f"placement_png: {len(placed)} cells on {columns} x {rows} tiles")


if __name__ == "__main__":
    main()
