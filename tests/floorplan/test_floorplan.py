import types
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "floorplan.py"


# NEXTPNR STAND-IN
class Refs:
    def __init__(self, refs):
        self.refs = refs

    def __iter__(self):
        return iter(self.refs)


class Context:
    """The few calls of nextpnr's Python context that the floorplan script makes."""

    def __init__(self, cells, nets=()):
        self.cells = cells
        self.nets = list(nets)
        self.bels = []
        for x in range(127):
            for y in range(96):
                self.bels += [("TRELLIS_COMB", x, y)] * 8 + [("TRELLIS_FF", x, y)] * 8
        for y in (10, 34, 58):
            self.bels += [("MULT18X18D", x, y) for x in (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27)]
        self.regions = {}
        self.constrained = {}

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return types.SimpleNamespace(x=bel[1], y=bel[2])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


def cell(kind="TRELLIS_COMB"):
    return types.SimpleNamespace(type=kind)


def unit_cells(count=10, kind="TRELLIS_COMB"):
    names = ["u_core.g_fft[0].", "u_core.g_fft[1].", "u_core.g_fft[2].",
             "u_core.g_canc[0].", "u_core.g_canc[1].", "u_core.g_canc[2].", "u_supervisor.u_rx_gearing."]
    return [(f"{prefix}lut{index}", cell(kind)) for prefix in names for index in range(count)]


def link(driver, driver_port, users):
    ref = types.SimpleNamespace
    return ("net", ref(driver=ref(cell=ref(name=driver), port=driver_port),
                       users=Refs([ref(cell=ref(name=name), port=port) for name, port in users])))


def run(context):
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context, "__name__": "floorplan"})
    return context


# TESTS
def test_every_unit_gets_its_region():
    context = run(Context(unit_cells()))
    assert set(context.regions) == {"fft0", "fft1", "fft2", "canc0", "canc1", "canc2", "rx_gearing"}
    assert context.constrained["u_core.g_fft[1].lut3"] == "fft1"
    assert context.constrained["u_core.g_canc[2].lut0"] == "canc2"


def test_cluster_follows_its_named_cells():
    cells = unit_cells() + [("$nextpnr_CCU2C_7$CCU2_COMB0", cell()), ("top_net_TRELLIS_FF_Q", cell("TRELLIS_FF"))]
    nets = [link("u_core.g_fft[2].lut1", "FCO", [("$nextpnr_CCU2C_7$CCU2_COMB0", "FCI")]),
            link("u_core.g_canc[0].lut4", "F", [("top_net_TRELLIS_FF_Q", "DI")])]
    context = run(Context(cells, nets))
    assert context.constrained["$nextpnr_CCU2C_7$CCU2_COMB0"] == "fft2"
    assert context.constrained["top_net_TRELLIS_FF_Q"] == "canc0"


def test_cluster_of_two_units_is_left_free():
    nets = [link("u_core.g_fft[0].lut1", "F", [("u_core.g_fft[1].lut1", "DI")])]
    context = run(Context(unit_cells(), nets))
    assert "u_core.g_fft[0].lut1" not in context.constrained
    assert "u_core.g_fft[1].lut1" not in context.constrained
    assert context.constrained["u_core.g_fft[0].lut2"] == "fft0"


def test_unit_larger_than_its_region_stops_the_run():
    cells = unit_cells() + [(f"u_core.g_canc[1].mult{index}", cell("MULT18X18D")) for index in range(9)]
    with pytest.raises(RuntimeError, match="region canc1 holds 0 MULT18X18D"):
        run(Context(cells))


def test_region_without_cells_stops_the_run():
    cells = [(name, value) for name, value in unit_cells() if not name.startswith("u_core.g_fft[2].")]
    with pytest.raises(RuntimeError, match="no cell matches region fft2"):
        run(Context(cells))
