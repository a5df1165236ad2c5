import pytest

from fdxhost import regmap

from bench import shows_value
from standin import READ, WRITE

STATUS_REGISTERS = [
    "ID", "STATUS", "LINK_STATUS", "FRAME_ERRORS_A", "FRAME_ERRORS_B", "FRAME_ERRORS_C",
    "TRAIN_LEN", "HOLD", "AVG_SHIFT", "CHANGE_GAIN", "COEF_STATUS", "CORE_STATUS",
    "UPDATE_COUNT_A", "UPDATE_COUNT_B", "UPDATE_COUNT_C",
    "CHANGE_COUNT_A", "CHANGE_COUNT_B", "CHANGE_COUNT_C",
    "TX_STATUS", "FRAME_ABORTS", "FRAME_RESYNCS", "ETH_STATUS", "ETH_DROPPED", "ETH_UNDERRUNS",
    "TRACE_STATUS", "TRACE_VALID", "TRACE_TRIG_RECORD", "TRACE_TRIG_SYMBOL", "TRACE_LAST_SYMBOL",
]


def line_of(text, name):
    lines = [line for line in text.splitlines() if line.split() and line.split()[0] == name]
    assert len(lines) == 1, f"{name} printed {len(lines)} times"
    return lines[0]


# SETTINGS FILES

def test_apply_in_order_with_checks(bench, device):
    port = [f.name for f in regmap.by_name("TRACE_TAP").fields if f.low == 0][0]
    text = ("# bench settings\n"
            "TRAIN_LEN 8\n"
            "\n"
            "AVG_SHIFT 0x3   # averaging on\n"
            f"TRACE_TAP {port}=2\n"
            "HOLD 1\n")
    result = bench.run("apply", bench.file("settings.txt", text))
    assert result.status == 0
    assert (device.values["TRAIN_LEN"], device.values["AVG_SHIFT"], device.values["HOLD"]) \
        == (8, 3, 1)
    assert device.values["TRACE_TAP"] == 2

    writes = [(e.address, e.value) for e in device.executed(WRITE)]
    assert writes == [(0x200, 8), (0x21C, 3), (0x508, 2), (0x204, 1)]
    accesses = [(e.opcode, e.address) for e in device.executed()]
    for n, (address, _) in enumerate(writes):
        position = accesses.index((WRITE, address))
        following = accesses[position + 1:]
        if n + 1 < len(writes):
            following = following[:following.index((WRITE, writes[n + 1][0]))]
        assert (READ, address) in following, f"write to {address:#x} not read back"


@pytest.mark.parametrize("line", [
    "TRAIN_LENGTH 8",
    "TRACE_TAP lane=1",
    "COEF_STATUS 0",
    "HOLD 2",
    "AVG_SHIFT 8",
    "TRAIN_LEN eight",
])
def test_bad_settings_line_exit_2_before_any_write(bench, device, line):
    text = f"TRAIN_LEN 8\nHOLD 1\n{line}\n"
    result = bench.run("apply", bench.file("settings.txt", text))
    assert result.status == 2
    assert device.executed(WRITE) == []


# STATUS, GET AND SET

def test_status_decoded_by_field(bench, device):
    device.make_ready()
    device.swap()
    device.values["FRAME_ERRORS_B"] = 0x123
    result = bench.run("status")
    assert result.status == 0

    for name in STATUS_REGISTERS:
        assert device.executed(READ, name), f"{name} not read"
        line_of(result.out, name)

    line = line_of(result.out, "COEF_STATUS")
    for field in regmap.by_name("COEF_STATUS").fields:
        assert field.name in line
    assert shows_value(line_of(result.out, "FRAME_ERRORS_B"), 0x123)


def test_get_by_name_and_address(bench, device):
    device.values["AVG_SHIFT"] = 5
    result = bench.run("get", "AVG_SHIFT", "0x200")
    assert result.status == 0
    assert shows_value(line_of(result.out, "AVG_SHIFT"), 5)
    assert shows_value(line_of(result.out, "TRAIN_LEN"), 16)
    field = regmap.by_name("AVG_SHIFT").fields[0].name
    assert field in line_of(result.out, "AVG_SHIFT")


def test_set_prints_value_read_back(bench, device):
    result = bench.run("set", "CHANGE_GAIN", 0x90)
    assert result.status == 0
    assert device.values["CHANGE_GAIN"] == 0x90
    assert shows_value(line_of(result.out, "CHANGE_GAIN"), 0x90)


# USAGE ERRORS

@pytest.mark.parametrize("args", [
    [],
    ["frobnicate"],
    ["get"],
    ["get", "NO_SUCH_REGISTER"],
    ["set", "HOLD"],
    ["set", "ID", "1"],
    ["set", "HOLD", "1", "2"],
    ["coef"],
    ["trace", "--out", "x.npz", "--sample-tap", "2"],
    ["--timeout", "soon", "get", "ID"],
])
def test_usage_error_exit_2(bench, device, args):
    result = bench.run(*args)
    assert result.status == 2
    assert device.requests == []
