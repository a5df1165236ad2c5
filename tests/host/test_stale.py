import pytest

from standin import READ, STALE, WRITE, reads_of, writes_of


def stale_entries(device):
    return [entry for entry in device.program_requests() if entry.status == STALE]


def after(device, entry):
    return [later for later in device.program_requests() if later.index > entry.index]


def test_stale_once_opens_new_session(bench, device):
    device.on(reads_of(bench.address("HOLD")),
              before=lambda unit, entry: unit.device_reset())
    result = bench.run("get", "ID", "HOLD", "TRAIN_LEN")
    assert result.status == 0
    assert result.err.strip()

    stale, = stale_entries(device)
    following = after(device, stale)
    assert following[0].session != stale.session
    assert following[0].sequence == 0
    assert following[0].address == stale.address and following[0].outcome == "executed"
    assert [entry.sequence for entry in following] == list(range(len(following)))


def test_foreign_session_once_is_taken_over(bench, device):
    device.on(reads_of(bench.address("HOLD")),
              before=lambda unit, entry: unit.foreign_request(READ, 0))
    result = bench.run("get", "ID", "HOLD", "TRAIN_LEN")
    assert result.status == 0
    assert len(stale_entries(device)) == 1


def test_second_unexplained_stale_exit_4(bench, device):
    for name in ("HOLD", "AVG_SHIFT"):
        device.on(reads_of(bench.address(name)),
                  before=lambda unit, entry: unit.foreign_request(READ, 0))
    result = bench.run("get", "ID", "HOLD", "TRAIN_LEN", "AVG_SHIFT", "WINDOW_LEN")
    assert result.status == 4

    second = stale_entries(device)[1]
    assert after(device, second) == []


def test_write_after_second_stale_not_repeated(bench, device):
    train_len = bench.address("TRAIN_LEN")
    device.on(writes_of(train_len), fate="drop_response")
    device.on(writes_of(train_len), fresh_only=False, skip=1,
              before=lambda unit, entry: unit.foreign_request(READ, 0))
    device.on(writes_of(bench.address("AVG_SHIFT")),
              before=lambda unit, entry: unit.foreign_request(READ, 0))
    path = bench.file("settings.txt", "HOLD 0\nTRAIN_LEN 8\nAVG_SHIFT 2\n")
    result = bench.run("apply", path)
    assert result.status == 4
    assert len(stale_entries(device)) == 2
    assert device.written("AVG_SHIFT") == []
    assert device.written("TRAIN_LEN") in ([8], [8, 8])


# A STALE never answers sequence 0, so every write below comes after a first line.
@pytest.mark.parametrize("name, value, checked_by", [
    ("TRAIN_LEN", 8, "TRAIN_LEN"),
    ("COEF_CLEAR", 1, "COEF_STATUS"),
    ("TRACE_CTRL", 1, "TRACE_STATUS"),
])
def test_write_answered_stale_is_checked(bench, device, name, value, checked_by):
    device.make_ready()
    device.swap()
    address = bench.address(name)
    device.on(writes_of(address), fate="drop_response")
    device.on(writes_of(address), fresh_only=False, skip=1,
              before=lambda unit, entry: unit.device_reset())
    result = bench.run("apply", bench.file("settings.txt", f"HOLD 0\n{name} {value}\n"))
    assert result.status == 0
    assert device.written(name) in ([value], [value, value])
    assert (device.values["TRAIN_LEN"], device.version, device.trace.state) \
        == {"TRAIN_LEN": (8, 1, 0), "COEF_CLEAR": (16, 0, 0), "TRACE_CTRL": (16, 1, 1)}[name]

    stale, = stale_entries(device)
    assert stale.opcode == WRITE
    checks = [entry for entry in after(device, stale) if entry.opcode == READ
              and entry.covers(bench.address(checked_by)) and entry.outcome == "executed"]
    assert checks and checks[0].session != stale.session


def test_own_eth_reset_is_not_another_program(bench, device):
    result = bench.run("set", "SOFT_RESET", 0x8)
    assert result.status == 0
    assert "eth reset" in device.events
