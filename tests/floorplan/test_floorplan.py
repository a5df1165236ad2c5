import dis
import sys
import types
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "floorplan.py"


# NEXTPNR STAND-IN
# nextpnr's iterator objects have __next__ but no __iter__, so a for statement
# can walk them and a comprehension, which asks the iterator for an iterator
# of its own from Python 3.12 on, raises TypeError. Python 3.11 does not make
# that second call, so the iterator also refuses to be stepped by the loop of
# a comprehension frame.
COMPREHENSIONS = ("<listcomp>", "<setcomp>", "<dictcomp>", "<genexpr>")


class Iterator:
    def __init__(self, items):
        self.remaining = iter(list(items))

    def __next__(self):
        caller = sys._getframe(1)
        if caller.f_code.co_name in COMPREHENSIONS and caller.f_code.co_code[caller.f_lasti] == dis.opmap["FOR_ITER"]:
            raise TypeError(f"'{type(self).__name__}' object is not iterable")
        return next(self.remaining)


class Range:
    def __init__(self, items=()):
        self.contents = list(items)

    def __iter__(self):
        return Iterator(self.contents)

    def __len__(self):
        return len(self.contents)


class Map:
    def __init__(self, contents=()):
        self.contents = dict(contents)

    def __iter__(self):
        return Iterator(self.contents.items())

    def __len__(self):
        return len(self.contents)

    def __contains__(self, key):
        return key in self.contents

    def __getitem__(self, key):
        return self.contents[key]


class Cell:
    def __init__(self, name, kind, params=(), attrs=(), ports=()):
        self.name = name
        self.type = kind
        self.params = Map(params)
        self.attrs = Map(attrs)
        self.ports = Map((port, Port(port, None)) for port in ports)


class Port:
    def __init__(self, name, net):
        self.name = name
        self.net = net


class PortRef:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class Net:
    def __init__(self, name, cell=None, port=""):
        self.name = name
        self.driver = PortRef(cell, port)
        self.users = Range()
        if cell is not None:
            cell.ports.contents[port] = Port(port, self)

    def connect(self, cell, port):
        self.users.contents.append(PortRef(cell, port))
        cell.ports.contents[port] = Port(port, self)
        return self


class Context:
    """The few calls of nextpnr's Python context that the floorplan script makes."""

    def __init__(self, cells):
        self.cells = Map((item.name, item) for item in cells)
        self.bels = []
        for y in (10, 34, 58):
            self.bels += [("MULT18X18D", x, y) for x in (20, 21, 24, 25, 28, 29, 66, 67, 70, 71)]
        for y in (22, 46, 70):
            self.bels += [("DP16KD", x, y) for x in range(18, 100, 3)]
        self.bels += [("TRELLIS_COMB", 30, 30)] * 8

        # pads on all four edges of the LFE5U-85F
        self.bels += [("TRELLIS_IO", x, y) for x in (0, 126) for y in range(2, 95, 4)]
        self.bels += [("TRELLIS_IO", x, y) for y in (0, 95) for x in range(2, 126, 4)]
        self.regions = {}
        self.constrained = {}

    def getBels(self):
        return Range(self.bels)

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return types.SimpleNamespace(x=bel[1], y=bel[2])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


def run(context):
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context, "__name__": "floorplan"})
    return context


def held_in(context, region):
    return {name for name, target in context.constrained.items() if target == region}


# CORE UNITS
PREFIXES = ["u_core.g_fft[0].", "u_core.g_fft[1].", "u_core.g_fft[2].",
            "u_core.g_canc[0].", "u_core.g_canc[1].", "u_core.g_canc[2]."]


def unit_cells(mults=2, rams=2, luts=3):
    cells = []
    for prefix in PREFIXES:
        cells += [Cell(f"{prefix}mult{index}", "MULT18X18D") for index in range(mults)]
        cells += [Cell(f"{prefix}ram{index}", "DP16KD") for index in range(rams)]
        cells += [Cell(f"{prefix}lut{index}", "TRELLIS_COMB", ports=("A", "B", "F")) for index in range(luts)]
    return cells


# GEARINGS
def gearing(reset, mode, pads):
    """Lanes of one X2 gearing, their divider and the flop that drives the divider reset."""
    clock = Net(f"{reset}_clk_ref")
    flop = Cell(f"{reset}_reg", "TRELLIS_FF", ports=("CE", "M"))
    clock.connect(flop, "CLK")
    sync = Cell(f"{reset}_lut", "TRELLIS_COMB", ports=("C", "D"))
    Net(f"{reset}_next", sync, "F").connect(flop, "DI")
    net = Net(reset, flop, "Q")

    divider = Cell(f"{reset}_clkdiv", "CLKDIVF", ports=("ALIGNWD",))
    net.connect(divider, "RST")
    cells = [sync, flop, divider]

    for index, (x, y, letter) in enumerate(pads):
        pad = Cell(f"{reset}_pad{index}", "TRELLIS_IO", attrs={"BEL": f"X{x}/Y{y}/PIO{letter}"})
        logic = Cell(f"{reset}_iologic{index}", "IOLOGIC", params={"MODE": mode}, ports=("CE",))
        if mode == "IDDRXN":
            Net(f"{reset}_data{index}", pad, "O").connect(logic, "PADDI")
        else:
            Net(f"{reset}_data{index}", logic, "IOLDO").connect(pad, "I")
        net.connect(logic, "LSR")
        cells += [pad, logic]
    return cells, net


def ethernet_io():
    """An X1 gearing on the top edge, whose reset comes from a LUT."""
    pad = Cell("eth_rxd_pad", "TRELLIS_IO", attrs={"BEL": "X60/Y0/PIOA"})
    logic = Cell("eth_rxd_iologic", "IOLOGIC", params={"MODE": "IDDRX1_ODDRX1"})
    Net("eth_rxd", pad, "O").connect(logic, "PADDI")
    reset = Cell("eth_reset_lut", "TRELLIS_COMB")
    Net("eth_reset", reset, "F").connect(logic, "LSR")
    return [pad, logic, reset]


def rx_design():
    """Twelve receive lanes on the left edge with the toggle counter in their reset."""
    cells, reset = gearing("rx_div_reset", "IDDRXN", [(0, y, "A") for y in range(50, 84, 3)])
    sclk = Net("rx_sclk")

    # lane capture
    for index in range(12):
        logic = find(cells, f"rx_div_reset_iologic{index}")
        capture = Cell(f"rx_lane{index}_reg", "TRELLIS_FF")
        Net(f"rx_lane{index}_q0", logic, "Q0").connect(capture, "DI")
        sclk.connect(capture, "CLK")
        cells.append(capture)

    # toggle counter
    carries = [Cell(f"rx_count_carry{index}", "TRELLIS_COMB", ports=("D",)) for index in range(8)]
    for before, after in zip(carries, carries[1:]):
        Net(f"{before.name}_fco", before, "FCO").connect(after, "FCI")
    cells += carries
    for bit in range(6):
        flop = Cell(f"rx_count_reg{bit}", "TRELLIS_FF", ports=("CE",))
        Net(f"rx_count_sum{bit}", carries[bit + 1], "F").connect(flop, "DI")
        Net(f"rx_count{bit}", flop, "Q").connect(carries[bit + 1], "B")
        reset.connect(flop, "LSR")
        sclk.connect(flop, "CLK")
        cells.append(flop)
    wrap = Cell("rx_count_wrap_lut", "TRELLIS_COMB")
    Net("rx_count_carry7_f", carries[7], "F").connect(wrap, "A")
    enable = Cell("rx_count_enable_lut", "TRELLIS_COMB")
    Net("rx_count_enable", enable, "F").connect(carries[3], "A")
    cells += [wrap, enable]

    # neighbours outside the reset
    other_reset = Cell("rx_reset_reg", "TRELLIS_FF")
    valid = Cell("rx_word_valid_reg", "TRELLIS_FF")
    valid_lut = Cell("rx_word_valid_lut", "TRELLIS_COMB")
    Net("rx_reset", other_reset, "Q").connect(valid, "LSR")
    Net("rx_word_valid_next", valid_lut, "F").connect(valid, "DI")
    Net("rx_word_valid", valid, "Q").connect(carries[2], "C")
    sclk.connect(valid, "CLK")
    seen = Cell("rx_reset_seen_lut", "TRELLIS_COMB")
    reset.connect(seen, "A")
    cells += [other_reset, valid, valid_lut, seen]
    return cells + ethernet_io()


def tx_design():
    """Seven output lanes on the right edge with wide multiplexers in their reset."""
    cells, reset = gearing("tx_div_reset", "ODDRXN", [(126, y, "A") for y in range(20, 39, 3)])

    # multiplexer feeding a flop
    phase = Cell("tx_phase_reg", "TRELLIS_FF")
    mux = Cell("tx_phase_mux", "TRELLIS_COMB")
    low = Cell("tx_phase_lo", "TRELLIS_COMB")
    high = Cell("tx_phase_hi", "TRELLIS_COMB")
    select = Cell("tx_select_lut", "TRELLIS_COMB")
    reset.connect(phase, "LSR")
    Net("tx_phase_next", mux, "OFX").connect(phase, "DI")
    Net("tx_phase_lo_ofx", low, "OFX").connect(mux, "FXA")
    Net("tx_phase_hi_ofx", high, "OFX").connect(mux, "FXB")
    Net("tx_select", select, "F").connect(low, "A")

    # multiplexer fed by a paired LUT
    load = Cell("tx_load_reg", "TRELLIS_FF")
    load_lut = Cell("tx_load_lut", "TRELLIS_COMB")
    load_mux = Cell("tx_load_mux", "TRELLIS_COMB")
    word = Cell("tx_word_lut", "TRELLIS_COMB")
    reset.connect(load, "LSR")
    Net("tx_load_next", load_lut, "F").connect(load, "DI")
    Net("tx_load_ofx", load_lut, "OFX").connect(load_mux, "FXB")
    Net("tx_load_word", load_mux, "F").connect(word, "A")
    return cells + [phase, mux, low, high, select, load, load_lut, load_mux, word]


def find(cells, name):
    return next(item for item in cells if item.name == name)


RX_HELD = ({"rx_div_reset_reg", "rx_div_reset_lut"}
           | {f"rx_count_reg{bit}" for bit in range(6)}
           | {f"rx_count_carry{index}" for index in range(8)})


# CORE REGIONS
def test_block_rams_and_multipliers_get_their_region():
    context = run(Context(unit_cells() + rx_design()))
    assert set(context.regions) == {"fft0", "fft1", "fft2", "canc0", "canc1", "canc2", "gearing0"}
    assert context.constrained["u_core.g_fft[1].mult1"] == "fft1"
    assert context.constrained["u_core.g_canc[2].ram0"] == "canc2"


def test_logic_cells_are_left_to_the_placer():
    context = run(Context(unit_cells() + rx_design()))
    assert not any(".lut" in name for name in context.constrained)


def test_unit_larger_than_its_region_stops_the_run():
    cells = unit_cells() + [Cell(f"u_core.g_canc[1].extra{index}", "MULT18X18D") for index in range(9)]
    with pytest.raises(RuntimeError, match="region canc1 holds 4 MULT18X18D, its unit needs 11"):
        run(Context(cells + rx_design()))


def test_region_without_hard_cells_stops_the_run():
    cells = [item for item in unit_cells() if not item.name.startswith("u_core.g_fft[2].")]
    with pytest.raises(RuntimeError, match="no block RAM or multiplier matches region fft2"):
        run(Context(cells + rx_design()))


# STAND-IN
def test_stand_in_iterators_work_only_in_a_for_statement():
    cells = rx_design()
    context = Context(cells)
    logic = find(cells, "rx_div_reset_iologic0")
    pad = find(cells, "rx_div_reset_pad0")
    reset = find(cells, "rx_div_reset_reg").ports["Q"].net
    for iterable in (context.cells, context.getBels(), logic.ports, logic.params, pad.attrs, reset.users):
        walked = []
        for item in iterable:
            walked.append(item)
        assert walked
        with pytest.raises(TypeError):
            [item for item in iterable]
        with pytest.raises(TypeError):
            list(item for item in iterable)


def test_script_with_a_comprehension_fails_on_the_stand_in():
    context = Context(rx_design())
    with pytest.raises(TypeError):
        exec("names = [name for name, _ in ctx.cells]", {"ctx": context})


# GEARING RESETS
def test_rx_gearing_holds_reset_counter_and_carry_chain():
    context = run(Context(unit_cells() + rx_design()))
    assert context.regions["gearing0"] == (1, 47, 12, 86)
    assert held_in(context, "gearing0") == RX_HELD


def test_rx_gearing_report_line(capsys):
    run(Context(unit_cells() + rx_design()))
    lines = capsys.readouterr().out.splitlines()
    assert any(line.startswith("floorplan: gearing0 X1-12 Y47-86: the divider reset rx_div_reset of 12 lanes, ")
               for line in lines)


def test_tx_gearing_on_right_edge_gets_second_region():
    context = run(Context(tx_design() + unit_cells() + rx_design()))
    assert context.regions["gearing0"] == (1, 47, 12, 86)
    assert context.regions["gearing1"] == (114, 17, 125, 41)
    assert held_in(context, "gearing1") == {
        "tx_div_reset_reg", "tx_div_reset_lut", "tx_phase_reg", "tx_phase_mux", "tx_phase_lo",
        "tx_phase_hi", "tx_load_reg", "tx_load_lut", "tx_load_mux"}


@pytest.mark.parametrize("pads, mode, bounds", [
    ([(0, 1, "A"), (0, 4, "C")], "IDDRXN", (1, 1, 12, 7)),
    ([(126, 92, "A"), (126, 94, "A")], "ODDRXN", (114, 89, 125, 94)),
    ([(1, 0, "A"), (4, 0, "B")], "IDDRXN", (1, 1, 7, 12)),
    ([(122, 95, "A"), (125, 95, "B")], "ODDRXN", (119, 83, 125, 94)),
], ids=["left", "right", "top", "bottom"])
def test_region_is_clipped_to_the_fabric(pads, mode, bounds):
    cells, _ = gearing("div_reset", mode, pads)
    context = run(Context(unit_cells() + cells))
    assert context.regions["gearing0"] == bounds
    assert held_in(context, "gearing0") == {"div_reset_reg", "div_reset_lut"}


def test_carry_output_pairs_only_with_its_sole_flop():
    cells = rx_design()
    last = find(cells, "rx_count_carry7")
    shared = Cell("rx_count_carry8", "TRELLIS_COMB")
    single = Cell("rx_count_carry9", "TRELLIS_COMB")
    Net("rx_count_carry7_fco", last, "FCO").connect(shared, "FCI")
    Net("rx_count_carry8_fco", shared, "FCO").connect(single, "FCI")

    # one sum into two flops, another into one
    wrap = Cell("rx_wrap_reg", "TRELLIS_FF")
    wrap_copy = Cell("rx_wrap_copy_reg", "TRELLIS_FF")
    Net("rx_wrap_next", shared, "F").connect(wrap, "DI").connect(wrap_copy, "DI")
    carry = Cell("rx_carry_reg", "TRELLIS_FF")
    Net("rx_carry_next", single, "F").connect(carry, "DI")

    context = run(Context(unit_cells() + cells + [shared, single, wrap, wrap_copy, carry]))
    assert held_in(context, "gearing0") == RX_HELD | {"rx_count_carry8", "rx_count_carry9", "rx_carry_reg"}


def test_flop_does_not_pull_in_a_lut_that_feeds_other_cells():
    cells = rx_design()
    reset = find(cells, "rx_div_reset_reg").ports["Q"].net
    flag = Cell("rx_flag_reg", "TRELLIS_FF")
    flag_copy = Cell("rx_flag_copy_reg", "TRELLIS_FF")
    flag_lut = Cell("rx_flag_lut", "TRELLIS_COMB")
    reset.connect(flag, "LSR")
    Net("rx_flag_next", flag_lut, "F").connect(flag, "DI").connect(flag_copy, "DI")

    context = run(Context(unit_cells() + cells + [flag, flag_copy, flag_lut]))
    assert held_in(context, "gearing0") == RX_HELD | {"rx_flag_reg"}


# GEARING ERRORS
def test_lane_without_pad_stops_the_run():
    cells = rx_design()
    reset = find(cells, "rx_div_reset_reg").ports["Q"].net
    spare = Cell("rx_spare_iologic", "IOLOGIC", params={"MODE": "IDDRXN"})
    Net("rx_spare_data").connect(spare, "PADDI")
    reset.connect(spare, "LSR")
    with pytest.raises(RuntimeError, match="rx_spare_iologic"):
        run(Context(unit_cells() + cells + [spare]))


def test_lanes_on_two_edges_stop_the_run():
    cells, _ = gearing("div_reset", "IDDRXN", [(0, 50, "A"), (126, 50, "A")])
    with pytest.raises(RuntimeError, match="div_reset"):
        run(Context(unit_cells() + cells))


def test_reset_driven_by_a_lut_stops_the_run():
    cells = rx_design()
    find(cells, "rx_div_reset_reg").type = "TRELLIS_COMB"
    with pytest.raises(RuntimeError, match="rx_div_reset"):
        run(Context(unit_cells() + cells))


def test_undriven_reset_stops_the_run():
    cells = rx_design()
    flop = find(cells, "rx_div_reset_reg")
    flop.ports["Q"].net.driver = PortRef(None, "")
    del flop.ports.contents["Q"]
    with pytest.raises(RuntimeError, match="rx_div_reset"):
        run(Context(unit_cells() + cells))


def test_design_without_x2_gearing_stops_the_run():
    with pytest.raises(RuntimeError):
        run(Context(unit_cells() + ethernet_io()))
