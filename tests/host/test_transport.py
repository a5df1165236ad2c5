import pytest

from bench import shows_value
from standin import READ, WRITE, any_request, reads_of, writes_of


def test_random_session_and_sequence_from_zero(bench, device):
    first = bench.run("get", "ID", "TRAIN_LEN", "HOLD")
    second = bench.run("get", "ID")
    assert first.status == 0 and second.status == 0

    runs = device.program_requests()
    sessions = [entry.session for entry in runs]
    assert sessions[0] != 0 and sessions[-1] != 0
    assert sessions[0] != sessions[-1]
    assert runs[0].sequence == 0 and runs[-1].sequence == 0
    assert [entry.sequence for entry in runs[:-1]] == list(range(len(runs) - 1))
    assert all(entry.outcome == "executed" for entry in runs)


@pytest.mark.parametrize("fate, outcomes", [
    ("drop_response", ["executed", "replayed"]),
    ("drop_request", ["dropped", "executed"]),
])
def test_lost_datagram_resent_unchanged(bench, device, fate, outcomes):
    device.on(writes_of(bench.address("HOLD")), fate=fate)
    result = bench.run("set", "HOLD", 1)
    assert result.status == 0

    sent = [entry for entry in device.program_requests() if entry.opcode == WRITE]
    assert len(sent) == 2
    assert sent[0].data == sent[1].data
    assert [entry.outcome for entry in sent] == outcomes
    assert device.written("HOLD") == [1]


def test_foreign_and_stale_datagrams_ignored(bench, device):
    hold = bench.address("HOLD")
    device.on(lambda entry: entry.opcode == READ and entry.covers(hold)
              and device.written("HOLD"), fate="inject")
    result = bench.run("set", "HOLD", 1)
    assert result.status == 0
    assert device.values["HOLD"] == 1


def test_delayed_response_past_resend(bench, device):
    hold = bench.address("HOLD")
    device.on(writes_of(hold), fate="delay")
    result = bench.run("set", "HOLD", 1)
    assert result.status == 0

    writes = [entry for entry in device.program_requests() if entry.opcode == WRITE]
    assert [entry.outcome for entry in writes] == ["executed", "replayed"]
    assert len(writes[0].responses) == 1 and len(writes[1].responses) == 1
    assert device.written("HOLD") == [1]


def test_duplicated_response_not_taken_for_the_next(bench, device):
    train_len = bench.address("TRAIN_LEN")
    device.on(reads_of(train_len), fate="duplicate")
    device.on(reads_of(train_len), skip=1,
              before=lambda unit, entry: unit.values.update(TRAIN_LEN=8))
    result = bench.run("get", "TRAIN_LEN", "TRAIN_LEN")
    assert result.status == 0

    lines = [line for line in result.out.splitlines() if "TRAIN_LEN" in line]
    assert len(lines) == 2
    assert shows_value(lines[0], 16) and shows_value(lines[1], 8)
    assert not shows_value(lines[1], 16)


def test_retry_limit_exit_3(bench, device):
    device.on(any_request, fate="drop_response", times=100, fresh_only=False)
    result = bench.run("get", "ID", timeout=0.02, retries=3)
    assert result.status == 3

    sent = device.program_requests()
    assert len(sent) == 4
    assert len({entry.data for entry in sent}) == 1


def test_no_success_without_ok(bench, device):
    device.on(any_request, fate="drop_request", times=100, fresh_only=False)
    result = bench.run("set", "HOLD", 1, timeout=0.02, retries=2)
    assert result.status == 3
    assert device.written("HOLD") == []
    assert result.out.strip() == ""
