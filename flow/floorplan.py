import collections
import re

# REGIONS
# One band per port around its own multiplier row (Y10, Y34, Y58), the FFT
# left of centre and the canceller right of it. Bounds are tile columns and
# rows, inclusive. Every other unit is left to the placer, except the rx
# gearing, whose div_reset must reach the IDDRX2F cells of all twelve input
# lanes (X0, Y50 to Y83) within one clk_rx period.
REGIONS = [
    ("fft0", r"u_core\.g_fft\[0\]\.", 16, 2, 60, 27),
    ("canc0", r"u_core\.g_canc\[0\]\.", 64, 2, 100, 27),
    ("fft1", r"u_core\.g_fft\[1\]\.", 16, 28, 60, 51),
    ("canc1", r"u_core\.g_canc\[1\]\.", 64, 28, 100, 51),
    ("fft2", r"u_core\.g_fft\[2\]\.", 16, 52, 60, 76),
    ("canc2", r"u_core\.g_canc\[2\]\.", 64, 52, 100, 76),
    ("rx_gearing", r"u_supervisor\.u_rx_gearing\.", 1, 47, 12, 86),
]

CHECKED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

# SITES PER REGION
sites = {name: collections.Counter() for name, *_ in REGIONS}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in CHECKED_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for name, _, x0, y0, x1, y1 in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][bel_type] += 1

# CONSTRAIN
for name, _, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

patterns = [(name, re.compile(pattern)) for name, pattern, *_ in REGIONS]
region_of = {}
for cell_name, cell in ctx.cells:
    for name, pattern in patterns:
        if pattern.match(cell_name):
            region_of[cell_name] = name
            break

# WHOLE CLUSTERS
# Carry chains, wide multiplexers, LUT RAM and a LUT with the one flop that
# it feeds are placed as clusters, but yosys and the packer name some of their
# cells after top-level nets or the packer's own feed cells. A cluster that is
# only partly constrained stalls the legalizer, so every cell joined by these
# connections follows the region of its named cells.
DEDICATED = {
    "FCO": ("FCI",),
    "OFX": ("FXA", "FXB"),
    "WDO0": ("WD",), "WDO1": ("WD",), "WDO2": ("WD",), "WDO3": ("WD",),
    "WADO0": ("WAD0",), "WADO1": ("WAD1",), "WADO2": ("WAD2",), "WADO3": ("WAD3",),
    "WCKO": ("WCK",), "WREO": ("WRE",),
}
PAIRED = ("F", "OFX")
parent = {}


def root(cell_name):
    parent.setdefault(cell_name, cell_name)
    while parent[cell_name] != cell_name:
        parent[cell_name] = parent[parent[cell_name]]
        cell_name = parent[cell_name]
    return cell_name


def each(port_refs):
    refs = iter(port_refs)
    while True:
        try:
            yield next(refs)
        except StopIteration:
            return


for _, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    port = str(driver.port)
    users = list(each(net.users))
    for user in users:
        joined_port = str(user.port) in DEDICATED.get(port, ())
        paired_flop = port in PAIRED and str(user.port) == "DI" and len(users) == 1
        if joined_port or paired_flop:
            parent[root(user.cell.name)] = root(driver.cell.name)

# yosys shares some logic between the FFTs and names it after one of them, so
# a cluster can hold named cells of two regions. Such a cluster is left free.
cluster_region = {}
shared = set()
for cell_name, name in region_of.items():
    if cluster_region.setdefault(root(cell_name), name) != name:
        shared.add(root(cell_name))
for cluster in shared:
    del cluster_region[cluster]

used = {name: collections.Counter() for name, *_ in REGIONS}
joined = 0
freed = 0
for cell_name, cell in ctx.cells:
    name = cluster_region.get(root(cell_name))
    if name is None:
        freed += cell_name in region_of
        continue
    joined += cell_name not in region_of
    ctx.constrainCellToRegion(cell_name, name)
    used[name][str(cell.type)] += 1
print(f"floorplan: {len(region_of) - freed} cells constrained by name, {joined} by their cluster, "
      f"{freed} left free in {len(shared)} shared clusters")

# CAPACITY
# A region that matches no cell or cannot hold its unit stops the run here,
# so a renamed instance or a grown unit is never placed by a silent fallback.
for name, _, x0, y0, x1, y1 in REGIONS:
    if not used[name]:
        raise RuntimeError(f"floorplan: no cell matches region {name}")
    figures = []
    for bel_type in CHECKED_TYPES:
        if used[name][bel_type] > sites[name][bel_type]:
            raise RuntimeError(f"floorplan: region {name} holds {sites[name][bel_type]} {bel_type}, "
                               f"its unit needs {used[name][bel_type]}")
        figures.append(f"{used[name][bel_type]}/{sites[name][bel_type]} {bel_type}")
    print(f"floorplan: {name} X{x0}-{x1} Y{y0}-{y1}: " + ", ".join(figures))
