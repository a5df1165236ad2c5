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

# GEARING RESETS
# Each X2 gearing's divider reset is a clk_ref flop that must reach its lanes'
# I/O cells, CLKDIVF and rx toggle counter within one lane clock. The placer
# does not weigh that crossing, so the flop, the flops it resets and their
# clusters are held beside the pads. They are found by connection, from the
# LSR net of the I/O logic cells in an X2 mode, never by name.
GEARING_MODES = ("IDDRXN", "ODDRXN")
EDGE_DEPTH = 12   # fabric columns or rows beside the pads
EDGE_MARGIN = 3   # rows or columns past the first and last pad

# Carry chains and wide multiplexers are placed as clusters, and so is a LUT
# with the flop that it alone feeds.
DEDICATED = {"FCO": ("FCI",), "OFX": ("FXA", "FXB")}
PAIRED = ("F", "OFX")


# nextpnr's iterators work in a for statement but not inside a comprehension,
# which asks the iterator for an iterator of its own.
def listed(iterable):
    found = []
    for item in iterable:
        found.append(item)
    return found


def entries(mapping):
    found = {}
    for key, value in mapping:
        found[str(key)] = value
    return found


def net_of(cell, port):
    port_info = entries(cell.ports).get(port)
    return None if port_info is None else port_info.net


def users_of(net):
    return listed(net.users)


def pad_of(iologic):
    """Tile of the pad beside an I/O logic cell, from its TRELLIS_IO's BEL."""
    for _, port in entries(iologic.ports).items():
        net = port.net
        if net is None:
            continue
        ends = [net.driver] + users_of(net)
        for end in ends:
            if end.cell is not None and str(end.cell.type) == "TRELLIS_IO":
                bel = str(entries(end.cell.attrs).get("BEL", ""))
                match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO[A-D]", bel)
                if match:
                    return int(match[1]), int(match[2])
    raise RuntimeError(f"floorplan: no placed pad found beside {iologic.name}")


def joined(driver_port, user_port, users):
    if user_port in DEDICATED.get(driver_port, ()):
        return True
    return driver_port in PAIRED and user_port == "DI" and len(users) == 1


def cluster_of(seeds):
    """The seed cells with every cell that the packer keeps in a cluster with them."""
    found = set()
    todo = list(seeds)
    while todo:
        cell = todo.pop()
        if cell.name in found:
            continue
        found.add(cell.name)
        for port_name, port in entries(cell.ports).items():
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            users = users_of(net)
            driver_port = str(net.driver.port)
            if net.driver.cell.name == cell.name:
                todo += [user.cell for user in users if joined(driver_port, str(user.port), users)]
            elif joined(driver_port, port_name, users):
                todo.append(net.driver.cell)
    return found


x_last = y_last = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    x_last, y_last = max(x_last, location.x), max(y_last, location.y)

gearings = {}
for cell_name, cell in ctx.cells:
    if str(cell.type) != "IOLOGIC" or str(entries(cell.params).get("MODE")) not in GEARING_MODES:
        continue
    net = net_of(cell, "LSR")
    if net is None:
        raise RuntimeError(f"floorplan: {cell_name} has no divider reset")
    gearings.setdefault(str(net.name), (net, []))[1].append(pad_of(cell))
if not gearings:
    raise RuntimeError("floorplan: no I/O logic cell in an X2 gearing mode")

for index, (net_name, (net, pads)) in enumerate(sorted(gearings.items())):
    driver = net.driver.cell
    if driver is None or str(driver.type) != "TRELLIS_FF":
        raise RuntimeError(f"floorplan: divider reset {net_name} is not driven by a flop")
    seeds = [driver] + [user.cell for user in users_of(net) if str(user.cell.type) == "TRELLIS_FF"]
    xs = [x for x, _ in pads]
    ys = [y for _, y in pads]
    if set(xs) == {0}:
        x0, x1, y0, y1 = 1, EDGE_DEPTH, min(ys) - EDGE_MARGIN, max(ys) + EDGE_MARGIN
    elif set(xs) == {x_last}:
        x0, x1, y0, y1 = x_last - EDGE_DEPTH, x_last - 1, min(ys) - EDGE_MARGIN, max(ys) + EDGE_MARGIN
    elif set(ys) == {0}:
        x0, x1, y0, y1 = min(xs) - EDGE_MARGIN, max(xs) + EDGE_MARGIN, 1, EDGE_DEPTH
    elif set(ys) == {y_last}:
        x0, x1, y0, y1 = min(xs) - EDGE_MARGIN, max(xs) + EDGE_MARGIN, y_last - EDGE_DEPTH, y_last - 1
    else:
        raise RuntimeError(f"floorplan: the lanes of {net_name} are not on one edge of the device")
    x0, x1 = max(x0, 1), min(x1, x_last - 1)
    y0, y1 = max(y0, 1), min(y1, y_last - 1)
    region = f"gearing{index}"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    held = collections.Counter()
    for cell_name in sorted(cluster_of(seeds)):
        ctx.constrainCellToRegion(cell_name, region)
        held[str(ctx.cells[cell_name].type)] += 1
    figures = ", ".join(f"{count} {kind}" for kind, count in sorted(held.items()))
    print(f"floorplan: {region} X{x0}-{x1} Y{y0}-{y1}: the divider reset {net_name} "
          f"of {len(pads)} lanes, {figures}")
