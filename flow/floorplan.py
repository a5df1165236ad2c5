import collections
import re

# REGIONS
# One band per port around its own multiplier row (Y10, Y34, Y58), the FFT
# left of centre and the canceller right of it. Bounds are tile columns and
# rows, inclusive.
REGIONS = [
    ("fft0", r"u_core\.g_fft\[0\]\.", 16, 2, 60, 27),
    ("canc0", r"u_core\.g_canc\[0\]\.", 64, 2, 100, 27),
    ("fft1", r"u_core\.g_fft\[1\]\.", 16, 28, 60, 51),
    ("canc1", r"u_core\.g_canc\[1\]\.", 64, 28, 100, 51),
    ("fft2", r"u_core\.g_fft\[2\]\.", 16, 52, 60, 76),
    ("canc2", r"u_core\.g_canc\[2\]\.", 64, 52, 100, 76),
]

# Only the block RAMs and multipliers of a unit are held in its region, and
# the placer pulls the logic around them. Each of these is a cell of its own,
# never part of a carry chain, LUT RAM or LUT and flop cluster. Holding the
# logic cells by their names as well stalled the static placer's legalizer
# whenever yosys named a cell of one cluster after another unit, which
# changes from one netlist to the next.
HELD_TYPES = ("DP16KD", "MULT18X18D")

# SITES PER REGION
sites = {name: collections.Counter() for name, *_ in REGIONS}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in HELD_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for name, _, x0, y0, x1, y1 in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][bel_type] += 1

# CONSTRAIN
for name, _, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

patterns = [(name, re.compile(pattern)) for name, pattern, *_ in REGIONS]
used = {name: collections.Counter() for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    cell_type = str(cell.type)
    if cell_type not in HELD_TYPES:
        continue
    for name, pattern in patterns:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            used[name][cell_type] += 1
            break

# CAPACITY
# A region that holds no block RAM or multiplier, or too few sites for its
# unit, stops the run here, so a renamed instance or a grown unit is never
# placed by a silent fallback.
for name, _, x0, y0, x1, y1 in REGIONS:
    if not used[name]:
        raise RuntimeError(f"floorplan: no block RAM or multiplier matches region {name}")
    figures = []
    for bel_type in HELD_TYPES:
        if used[name][bel_type] > sites[name][bel_type]:
            raise RuntimeError(f"floorplan: region {name} holds {sites[name][bel_type]} {bel_type}, "
                               f"its unit needs {used[name][bel_type]}")
        figures.append(f"{used[name][bel_type]}/{sites[name][bel_type]} {bel_type}")
    print(f"floorplan: {name} X{x0}-{x1} Y{y0}-{y1}: " + ", ".join(figures))
