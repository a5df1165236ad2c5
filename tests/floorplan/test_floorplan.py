import types
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "floorplan.py"


# NEXTPNR STAND-IN
class Context:
    """The few calls of nextpnr's Python context that the floorplan script makes."""

    def __init__(self, cells):
        self.cells = cells
        self.bels = []
        for y in (10, 34, 58):
            self.bels += [("MULT18X18D", x, y) for x in (20, 21, 24, 25, 28, 29, 66, 67, 70, 71)]
        for y in (22, 46, 70):
            self.bels += [("DP16KD", x, y) for x in range(18, 100, 3)]
        self.bels += [("TRELLIS_COMB", 30, 30)] * 8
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


def cell(kind):
    return types.SimpleNamespace(type=kind)


PREFIXES = ["u_core.g_fft[0].", "u_core.g_fft[1].", "u_core.g_fft[2].",
            "u_core.g_canc[0].", "u_core.g_canc[1].", "u_core.g_canc[2]."]


def unit_cells(mults=2, rams=2, luts=3):
    cells = []
    for prefix in PREFIXES:
        cells += [(f"{prefix}mult{index}", cell("MULT18X18D")) for index in range(mults)]
        cells += [(f"{prefix}ram{index}", cell("DP16KD")) for index in range(rams)]
        cells += [(f"{prefix}lut{index}", cell("TRELLIS_COMB")) for index in range(luts)]
    return cells


def run(context):
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context, "__name__": "floorplan"})
    return context


# TESTS
def test_block_rams_and_multipliers_get_their_region():
    context = run(Context(unit_cells()))
    assert set(context.regions) == {"fft0", "fft1", "fft2", "canc0", "canc1", "canc2"}
    assert context.constrained["u_core.g_fft[1].mult1"] == "fft1"
    assert context.constrained["u_core.g_canc[2].ram0"] == "canc2"


def test_logic_cells_are_left_to_the_placer():
    context = run(Context(unit_cells()))
    assert not any(".lut" in name for name in context.constrained)


def test_unit_larger_than_its_region_stops_the_run():
    cells = unit_cells() + [(f"u_core.g_canc[1].extra{index}", cell("MULT18X18D")) for index in range(9)]
    with pytest.raises(RuntimeError, match="region canc1 holds 4 MULT18X18D, its unit needs 11"):
        run(Context(cells))


def test_region_without_hard_cells_stops_the_run():
    cells = [(name, value) for name, value in unit_cells() if not name.startswith("u_core.g_fft[2].")]
    with pytest.raises(RuntimeError, match="no block RAM or multiplier matches region fft2"):
        run(Context(cells))
