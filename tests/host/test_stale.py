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
@pytest.mark.parametrize("name, value, checked_by, sent", [
    ("TRAIN_LEN", 8, "TRAIN_LEN", 1),
    ("COEF_CLEAR", 1, "COEF_STATUS", 1),
    ("TRACE_CTRL", 1, "TRACE_STATUS", 1),
    ("SOFT_RESET", 2, "STATUS", 1),
    ("LINK_CLEAR", 1, None, 2),
])
def test_write_answered_stale_is_checked(bench, device, name, value, checked_by, sent):
    device.make_ready()
    device.swap()
    address = bench.address(name)
    device.on(writes_of(address), fate="drop_response")
    device.on(writes_of(address), fresh_only=False, skip=1,
              before=lambda unit, entry: unit.device_reset())
    result = bench.run("apply", bench.file("settings.txt", f"HOLD 0\n{name} {value}\n"))
    assert result.status == 0
    assert device.written(name) == [value] * sent
    assert (device.values["TRAIN_LEN"], device.version, device.trace.state) \
        == {"TRAIN_LEN": (8, 1, 0), "COEF_CLEAR": (16, 0, 0), "TRACE_CTRL": (16, 1, 1)}.get(
            name, (16, 1, 0))

    stale, = stale_entries(device)
    assert stale.opcode == WRITE
    if checked_by is None:
        return
    checks = [entry for entry in after(device, stale) if entry.opcode == READ
              and entry.covers(bench.address(checked_by)) and entry.outcome == "executed"]
    assert checks and checks[0].session != stale.session


def test_write_lost_before_stale_is_sent_again(bench, device):
    train_len = bench.address("TRAIN_LEN")
    device.on(writes_of(train_len), fate="drop_request")
    device.on(writes_of(train_len), fresh_only=False, skip=1,
              before=lambda unit, entry: unit.device_reset())
    result = bench.run("apply", bench.file("settings.txt", "HOLD 0\nTRAIN_LEN 8\n"))
    assert result.status == 0
    assert device.values["TRAIN_LEN"] == 8
    assert len(stale_entries(device)) == 1


def test_stale_after_own_resent_eth_reset_explained(bench, device):
    soft_reset = bench.address("SOFT_RESET")
    device.on(writes_of(soft_reset), fate="drop_response")
    device.on(writes_of(bench.address("AVG_SHIFT")),
              before=lambda unit, entry: unit.device_reset())
    text = "HOLD 0\nSOFT_RESET 8\nAVG_SHIFT 1\n"
    result = bench.run("apply", bench.file("settings.txt", text))
    assert result.status == 0
    assert len(stale_entries(device)) == 2
    assert device.values["AVG_SHIFT"] == 1


def test_stale_after_late_copy_of_sequence_0_explained(bench, device):
    device.on(reads_of(bench.address("ID")), fate="drop_request")
    device.on(reads_of(bench.address("HOLD")), before=lambda unit, entry: unit.device_reset())
    device.on(reads_of(bench.address("AVG_SHIFT")),
              before=lambda unit, entry: unit.late_copy(0))
    result = bench.run("get", "ID", "TRAIN_LEN", "HOLD", "WINDOW_LEN", "AVG_SHIFT", "CHANGE_GAIN")
    assert result.status == 0
    assert len(stale_entries(device)) == 2
    late = [e for e in device.program_requests() if e.index > 0 and e.data == device.requests[0].data]
    assert [e.outcome for e in late] == ["executed", "executed"]


def test_own_eth_reset_opens_new_session(bench, device):
    result = bench.run("set", "SOFT_RESET", 0x8)
    assert result.status == 0
    assert "eth reset" in device.events
    assert stale_entries(device) == []
    assert device.program_requests()[-1].sequence == 0
