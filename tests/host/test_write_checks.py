import pytest

from fdxhost import regmap

from standin import READ, WRITE, writes_of


def field_name(register, low, width):
    for field in regmap.by_name(register).fields:
        if field.low == low and field.width == width:
            return field.name
    raise AssertionError(f"{register} has no field [{low + width - 1}:{low}]")


def read_after_write(device, name):
    address = device.names[name]
    written = [e.index for e in device.executed(WRITE) if e.address == address]
    return any(e.index > written[0] for e in device.executed(READ, name))


def test_write_read_back(bench, device):
    result = bench.run("set", "TRAIN_LEN", 8)
    assert result.status == 0
    assert device.values["TRAIN_LEN"] == 8
    assert read_after_write(device, "TRAIN_LEN")


def test_write_not_taken_fails(bench, device):
    device.ignored_writes.add("AVG_SHIFT")
    result = bench.run("set", "AVG_SHIFT", 3)
    assert result.status == 1
    assert device.written("AVG_SHIFT") and device.values["AVG_SHIFT"] == 0


@pytest.mark.parametrize("name, before, value, after", [
    ("TRAIN_LEN", 8, 5, 8),
    ("TRACE_POST", 3, 4095, 7),
    ("TRACE_TAP", 0x01, 0x23, 0x21),
])
def test_coerced_write_accepted(bench, device, name, before, value, after):
    device.values[name] = before
    result = bench.run("set", name, value)
    assert result.status == 0
    assert device.values[name] == after


def test_trace_post_limit_known(bench, device):
    result = bench.run("set", "TRACE_POST", 4095, records=8)
    assert result.status == 0
    device.ignored_writes.add("TRACE_POST")
    result = bench.run("set", "TRACE_POST", 2, records=8)
    assert result.status == 1


def test_set_by_field_keeps_other_fields(bench, device):
    device.values["TRACE_TAP"] = 0x30
    port = field_name("TRACE_TAP", 0, 2)
    result = bench.run("set", "TRACE_TAP", f"{port}=2")
    assert result.status == 0
    assert device.values["TRACE_TAP"] == 0x32
    assert device.written("TRACE_TAP") == [0x32]


def test_write_only_register_not_read_back(bench, device):
    device.values["FRAME_ERRORS_B"] = 9
    result = bench.run("set", "LINK_CLEAR", 1)
    assert result.status == 0
    assert device.values["FRAME_ERRORS_B"] == 0


@pytest.mark.parametrize("name, value", [("COEF_CLEAR", 1), ("TRACE_CTRL", 1), ("SOFT_RESET", 2)])
def test_strobe_checked_through_status(bench, device, name, value):
    device.make_ready()
    device.swap()
    result = bench.run("set", name, value)
    assert result.status == 0
    status = {"COEF_CLEAR": "COEF_STATUS", "TRACE_CTRL": "TRACE_STATUS", "SOFT_RESET": "STATUS"}[name]
    written = device.executed(WRITE, name)[0].index
    assert any(e.index > written for e in device.executed(READ, status))


@pytest.mark.parametrize("name, value", [("COEF_CLEAR", 1), ("TRACE_CTRL", 1), ("SOFT_RESET", 2)])
def test_strobe_without_effect_fails(bench, device, name, value):
    device.make_ready()
    device.swap()
    if name == "SOFT_RESET":
        device.on(writes_of(device.names[name]),
                  before=lambda unit, entry: unit.set_in_reset("core"))
    device.ignored_writes.add(name)
    result = bench.run("set", name, value)
    assert result.status == 1
