import numpy as np
import pytest

from standin import (READ, SAMPLE_WORDS, STALE, STOPPED, TRACE_BASE, WRITE, reads_of,
                     record_word)

KEYS = {"samples", "tones", "records", "symbols", "port", "sample_tap", "tone_tap",
        "trigger_enable", "post", "trace_records", "trace_status", "trace_valid",
        "trigger_record", "trigger_symbol", "last_symbol", "trigger_seen"}

BUFFER = reads_of(TRACE_BASE, TRACE_BASE + 0x0200_0000)


def load(path):
    with np.load(path, allow_pickle=False) as archive:
        return {key: archive[key] for key in archive.files}


def parts(words):
    words = np.asarray(words, dtype=np.int64)
    high = (words >> 16).astype(np.uint16).view(np.int16)
    low = (words & 0xFFFF).astype(np.uint16).view(np.int16)
    return np.stack([high, low], axis=-1)


def check_archive(path, device, port, taps):
    saved = load(path)
    assert set(saved) == KEYS
    t = device.trace
    count = t.valid
    records = [(t.last_record - count + 1 + i) % device.trace_records for i in range(count)]
    symbols = [(t.last_symbol - count + 1 + i) % 65536 for i in range(count)]
    assert [device.buffer[r][0] for r in records] == symbols

    assert saved["records"].dtype == np.int32 and list(saved["records"]) == records
    assert saved["symbols"].dtype == np.int32 and list(saved["symbols"]) == symbols
    assert saved["samples"].dtype == np.int16 and saved["samples"].shape == (count, 1152, 2)
    assert saved["tones"].dtype == np.int16 and saved["tones"].shape == (count, 1024, 2)
    for i, symbol in enumerate(symbols):
        words = record_word(symbol, port, taps, np.arange(2176))
        assert np.array_equal(saved["samples"][i], parts(words[:SAMPLE_WORDS])), f"record {i}"
        assert np.array_equal(saved["tones"][i], parts(words[SAMPLE_WORDS:])), f"record {i}"

    registers = {"trace_status": device.trace_status(),
                 "trace_valid": t.valid | t.last_record << 16,
                 "trigger_record": t.trigger_record, "trigger_symbol": t.trigger_symbol,
                 "last_symbol": t.last_symbol}
    for key, value in registers.items():
        assert saved[key].dtype == np.uint32 and int(saved[key]) == value, key
    assert saved["trigger_seen"].dtype == bool and bool(saved["trigger_seen"]) == t.seen
    assert int(saved["port"]) == port
    assert (int(saved["sample_tap"]), int(saved["tone_tap"])) == (taps & 1, taps >> 1)
    assert int(saved["trace_records"]) == device.trace_records
    if t.seen and t.trigger_record in records:
        assert symbols[records.index(t.trigger_record)] == t.trigger_symbol
    return saved


def checked_writes(device, name):
    """Values written to a register, each followed by a read of it before the next write."""
    accesses = device.executed()
    address = device.names[name]
    values = []
    for n, entry in enumerate(accesses):
        if entry.opcode == WRITE and entry.address == address:
            rest = accesses[n + 1:]
            writes = [i for i, later in enumerate(rest) if later.opcode == WRITE]
            window = rest[:writes[0]] if writes else rest
            assert any(later.opcode == READ and later.covers(address) for later in window), \
                f"{name} not read back"
            values.append(entry.value)
    return values


def capture(device):
    device.write_register("TRACE_CTRL", 1, -1)
    for _ in range(5):
        device.tick()
    device.write_register("TRACE_CTRL", 2, -1)
    while device.trace.state != STOPPED:
        device.tick()


# CAPTURES

def test_capture_with_host_trigger(bench, device, tmp_path):
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--port", "B", "--sample-tap", 1,
                       "--trigger", "host", "--post", 2, "--host-trigger", "--wait", 2)
    assert result.status == 0

    assert checked_writes(device, "TRACE_TAP") == [0x11]
    assert checked_writes(device, "TRACE_TRIG_EN") == [0x02]
    assert checked_writes(device, "TRACE_POST")[-1] == 2
    assert device.written("TRACE_CTRL") == [1, 2]
    assert device.trace.seen and device.trace.state == STOPPED
    saved = check_archive(out, device, 1, 1)
    assert int(saved["trigger_enable"]) == 2 and int(saved["post"]) == 2


def test_stop_before_trigger_in_wrapped_buffer(bench, device, tmp_path):
    device.symbols_per_request = 3
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--trigger", "input", "--stop-after", 0.05,
                       "--wait", 2)
    assert result.status == 0
    assert device.written("TRACE_CTRL") == [1, 4]
    assert not device.trace.seen and device.trace.valid == 8
    assert device.trace.last_symbol > 8
    check_archive(out, device, 0, 0)


def test_trigger_in_wrapped_buffer(bench, device, tmp_path):
    device.symbols_per_request = 3
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--port", "C", "--tone-tap", 1, "--trigger",
                       "host", "--host-trigger", "--trigger-after", 0.05, "--post", 3,
                       "--wait", 2)
    assert result.status == 0
    assert device.trace.seen and device.trace.valid == 8
    assert device.trace.trigger_symbol > 8
    check_archive(out, device, 2, 2)


def test_records_found_through_trace_post(bench, device, tmp_path):
    result = bench.run("trace", "--out", tmp_path / "found.npz", "--trigger", "host",
                       "--host-trigger", "--post", 1)
    assert result.status == 0
    assert checked_writes(device, "TRACE_POST") == [4095, 1]
    assert int(load(tmp_path / "found.npz")["trace_records"]) == 8

    result = bench.run("trace", "--out", tmp_path / "given.npz", "--trigger", "host",
                       "--host-trigger", "--post", 1, records=8)
    assert result.status == 0
    assert device.written("TRACE_POST") == [4095, 1, 1]


def test_no_arm_reads_held_capture(bench, device, tmp_path):
    capture(device)
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 0
    assert device.executed(WRITE) == []
    check_archive(out, device, 0, 0)


def test_no_arm_refuses_running_capture(bench, device, tmp_path):
    device.arm()
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status != 0
    assert not out.exists()
    assert device.written("TRACE_CTRL") == []


def test_capture_not_stopped_exit_5(bench, device, tmp_path):
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--trigger", "input", "--wait", 0.1)
    assert result.status == 5
    assert not out.exists()
    assert device.written("TRACE_CTRL") == [1]


# READOUT MET BY OTHER REQUESTS

def rearm(unit, entry):
    unit.foreign_rearm()


def arm_only(unit, entry):
    unit.foreign_request(WRITE, unit.names["TRACE_CTRL"], 1)


def reload(unit, entry):
    unit.power_on()


@pytest.mark.parametrize("action", [rearm, arm_only, reload])
def test_readout_discarded_when_state_changes(bench, device, tmp_path, action):
    capture(device)
    device.on(BUFFER, skip=3, before=action)
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 5
    assert not out.exists()


def test_readout_discarded_on_change_at_end(bench, device, tmp_path):
    capture(device)
    status = device.names["TRACE_STATUS"]
    device.on(lambda entry: entry.opcode == READ and entry.covers(status)
              and any(e.address >= TRACE_BASE for e in device.executed()), before=rearm)
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 5
    assert not out.exists()


@pytest.mark.parametrize("fault", ["eth_reset", "in_reset"])
def test_readout_kept_when_state_unchanged(bench, device, tmp_path, fault):
    capture(device)
    if fault == "eth_reset":
        device.on(BUFFER, skip=3, before=lambda unit, entry: unit.device_reset())
    else:
        device.on(BUFFER, skip=3, fate="in_reset")
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 0
    check_archive(out, device, 0, 0)

    requests = device.program_requests()
    fault_at = [e.index for e in requests if e.status in (STALE, 2)][0]
    later = [e for e in requests if e.index > fault_at and e.outcome == "executed"]
    # The access met by the fault may be retried before the check.
    second_buffer = [i for i, e in enumerate(later) if e.address >= TRACE_BASE][1]
    for name in ("TRACE_STATUS", "TRACE_VALID", "TRACE_TRIG_RECORD", "TRACE_TRIG_SYMBOL",
                 "TRACE_LAST_SYMBOL"):
        assert any(e.opcode == READ and e.covers(device.names[name])
                   for e in later[:second_buffer]), f"{name} not read after the {fault}"
