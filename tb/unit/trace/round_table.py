"""Writes rnd(Y, 2) saturated to 16 bits for every 18-bit Y, indexed by the two's complement code."""
import argparse

import numpy as np

from model.fixed import rnd, sat16

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--floor", action="store_true", help="truncate instead of rounding, a wrong table")
args = parser.parse_args()

codes = np.arange(1 << 18, dtype=np.int64)
values = np.where(codes >= 1 << 17, codes - (1 << 18), codes)
rounded = sat16(values >> 2) if args.floor else sat16(rnd(values, 2))
with open(args.out, "w") as table:
    table.write("\n".join(f"{int(v) & 0xffff:04x}" for v in rounded) + "\n")
