import numpy as np
import pytest

from standin import (READ, RECORD_BYTES, RECORD_WORDS, SAMPLE_WORDS, STALE, STOPPED, TRACE_BASE,
                     WRITE, reads_of, record_word)

KEYS = {"samples", "tones", "records", "symbols", "port", "sample_tap", "tone_tap",
        "trigger_enable", "post", "trace_records", "trace_status", "trace_valid",
        "trigger_record", "trigger_symbol", "last_symbol", "trigger_seen"}

BUFFER = reads_of(TRACE_BASE, TRACE_BASE + 0x0200_0000)
STOP_CORE, SDRAM_LOST = 0x4, 0x8


def load(path):
    with np.load(path, allow_pickle=False) as archive:
        return {key: archive[key] for key in archive.files}


def parts(words):
    words = np.asarray(words, dtype=np.int64)
    high = (words >> 16).astype(np.uint16).view(np.int16)
    low = (words & 0xFFFF).astype(np.uint16).view(np.int16)
    return np.stack([high, low], axis=-1)


def kept_records(device):
    """First record and count of the readout. Record L is left out after a core-reset stop."""
    unit = device.trace
    first = (unit.last_record - unit.valid + 1) % device.trace_records
    if unit.flags & STOP_CORE and unit.valid:
        return first, unit.valid - 1
    return first, unit.valid


def check_archive(path, device, port, taps):
    saved = load(path)
    assert set(saved) == KEYS
    unit = device.trace
    first, count = kept_records(device)
    records = [(first + i) % device.trace_records for i in range(count)]
    symbols = [(unit.last_symbol - unit.valid + 1 + i) % 65536 for i in range(count)]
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
                 "trace_valid": unit.valid | unit.last_record << 16,
                 "trigger_record": unit.trigger_record, "trigger_symbol": unit.trigger_symbol,
                 "last_symbol": unit.last_symbol}
    for key, value in registers.items():
        assert saved[key].dtype == np.uint32 and int(saved[key]) == value, key
    assert saved["trigger_seen"].dtype == bool and bool(saved["trigger_seen"]) == unit.seen
    assert int(saved["port"]) == port
    assert (int(saved["sample_tap"]), int(saved["tone_tap"])) == (taps & 1, taps >> 1)
    assert int(saved["trace_records"]) == device.trace_records
    if unit.seen and unit.trigger_record in records:
        assert symbols[records.index(unit.trigger_record)] == unit.trigger_symbol
    return saved


def check_readout_requests(device):
    """Buffer READs must be 256 words, run on across records and split only at the wrap."""
    first, count = kept_records(device)
    spans = [(first, min(count, device.trace_records - first))]
    spans.append((0, count - spans[0][1]))
    expected = []
    for record, count in spans:
        address, words = TRACE_BASE + RECORD_BYTES * record, count * RECORD_WORDS
        while words > 0:
            expected.append((address, min(words, 256)))
            address, words = address + 1024, words - 256
    reads = [(e.address, e.words) for e in device.executed(READ) if e.address >= TRACE_BASE]
    assert reads == expected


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
    check_readout_requests(device)


def test_stop_before_trigger_in_wrapped_buffer(bench, device, tmp_path):
    device.symbols_per_request = 3
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--trigger", "input", "--stop-after", 0.05,
                       "--wait", 2)
    assert result.status == 0
    assert device.written("TRACE_CTRL") == [1, 4]
    arm, stop = device.executed(WRITE, "TRACE_CTRL")
    assert stop.received - arm.received >= 0.045
    assert not device.trace.seen and device.trace.valid == 8
    assert device.trace.last_symbol > 8
    check_archive(out, device, 0, 0)
    check_readout_requests(device)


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
    arm, trigger = device.executed(WRITE, "TRACE_CTRL")
    assert (arm.value, trigger.value) == (1, 2)
    assert trigger.received - arm.received >= 0.045
    check_readout_requests(device)


def test_capture_on_trigger_input(bench, device, tmp_path):
    device.on(reads_of(device.names["TRACE_STATUS"]), skip=4,
              before=lambda unit, entry: unit.trigger_input())
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--trigger", "input", "--post", 1, "--wait", 2)
    assert result.status == 0
    assert checked_writes(device, "TRACE_TRIG_EN") == [0x01]
    assert device.trace.seen
    saved = check_archive(out, device, 0, 0)
    assert int(saved["trigger_enable"]) == 1


def test_records_found_through_trace_post(bench, device, tmp_path):
    result = bench.run("trace", "--out", tmp_path / "found.npz", "--trigger", "host",
                       "--host-trigger", "--post", 1)
    assert result.status == 0
    assert checked_writes(device, "TRACE_POST") == [4095, 1]
    assert int(load(tmp_path / "found.npz")["trace_records"]) == 8

    result = bench.run("trace", "--out", tmp_path / "given.npz", "--trigger", "host",
                       "--host-trigger", "--post", 1, "--records", 8)
    assert result.status == 0
    assert device.written("TRACE_POST") == [4095, 1, 1]


@pytest.mark.parametrize("records", [8, None])
def test_no_arm_reads_held_capture(bench, device, tmp_path, records):
    capture(device)
    device.values["TRACE_POST"] = 5
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=records)
    assert result.status == 0
    assert device.values["TRACE_POST"] == 5
    if records:
        assert device.executed(WRITE) == []
    else:
        assert checked_writes(device, "TRACE_POST") == [4095, 5]
    check_archive(out, device, 0, 0)


def test_no_arm_refuses_running_capture(bench, device, tmp_path):
    device.arm()
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status != 0
    assert not out.exists()
    assert device.written("TRACE_CTRL") == []
    assert [e for e in device.program_requests() if e.address >= TRACE_BASE] == []


def test_capture_not_stopped_exit_5(bench, device, tmp_path):
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--trigger", "input", "--wait", 0.1)
    assert result.status == 5
    assert not out.exists()
    assert device.written("TRACE_CTRL") == [1]


# CAPTURES ENDED BY A RESET

@pytest.mark.parametrize("when", ["stopped", "running"])
def test_sdram_reset_before_readout_exit_5(bench, device, tmp_path, when):
    out = tmp_path / "trace.npz"
    if when == "stopped":
        capture(device)
        device.soft_reset(0x10)
        result = bench.run("trace", "--out", out, "--no-arm", records=8)
    else:
        device.on(reads_of(device.names["TRACE_STATUS"]), skip=3,
                  before=lambda unit, entry: unit.soft_reset(0x10))
        result = bench.run("trace", "--out", out, "--trigger", "input", "--wait", 2, records=8)
    assert device.trace.state == STOPPED and device.trace_status() & SDRAM_LOST
    assert result.status == 5
    assert not out.exists()
    assert [e for e in device.program_requests() if e.address >= TRACE_BASE] == []


@pytest.mark.parametrize("trigger", ["none", "host"])
def test_core_reset_stop_leaves_out_last_record(bench, device, tmp_path, trigger):
    device.on(reads_of(device.names["TRACE_STATUS"]), skip=6,
              before=lambda unit, entry: unit.core_reset())
    out = tmp_path / "trace.npz"
    if trigger == "host":
        options = ("--trigger", "host", "--host-trigger", "--post", 7)
    else:
        device.symbols_per_request = 3
        options = ("--trigger", "input")
    result = bench.run("trace", "--out", out, "--port", "B", *options, "--wait", 2, records=8)
    assert result.status == 0

    unit = device.trace
    assert unit.state == STOPPED and unit.flags == STOP_CORE and unit.seen == (trigger == "host")
    assert unit.valid >= 3 and unit.torn == unit.last_record
    saved = check_archive(out, device, 1, 0)
    assert len(saved["records"]) == unit.valid - 1
    assert unit.last_record not in saved["records"]
    assert saved["symbols"][-1] == (unit.last_symbol - 1) % 65536
    check_readout_requests(device)


# READOUT MET BY OTHER REQUESTS

def rearm(unit, entry):
    unit.foreign_rearm()


def arm_only(unit, entry):
    unit.foreign_request(WRITE, unit.names["TRACE_CTRL"], 1)


def reload(unit, entry):
    unit.power_on()


def sdram_reset(unit, entry):
    unit.foreign_request(WRITE, unit.names["SOFT_RESET"], 0x10)


def core_reset(unit, entry):
    unit.foreign_request(WRITE, unit.names["SOFT_RESET"], 0x02)


@pytest.mark.parametrize("action", [rearm, arm_only, reload, sdram_reset])
def test_readout_discarded_when_state_changes(bench, device, tmp_path, action):
    capture(device)
    device.on(BUFFER, skip=3, before=action)
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 5
    assert not out.exists()


def test_interrupt_during_readout_leaves_no_file(bench, device, tmp_path):
    capture(device)
    device.on(BUFFER, skip=3, before=lambda unit, entry: unit.interrupt())
    result = bench.run("trace", "--out", tmp_path / "trace.npz", "--no-arm", records=8)
    assert result.status == 130
    assert list(tmp_path.iterdir()) == []


def test_readout_discarded_on_change_at_end(bench, device, tmp_path):
    capture(device)
    status = device.names["TRACE_STATUS"]
    device.on(lambda entry: entry.opcode == READ and entry.covers(status)
              and any(e.address >= TRACE_BASE for e in device.executed()), before=rearm)
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 5
    assert not out.exists()


@pytest.mark.parametrize("fault", ["eth_reset", "in_reset", "core_reset"])
def test_readout_kept_when_state_unchanged(bench, device, tmp_path, fault):
    capture(device)
    if fault == "eth_reset":
        device.on(BUFFER, skip=3, before=lambda unit, entry: unit.device_reset())
    elif fault == "core_reset":
        device.on(BUFFER, skip=3, before=core_reset)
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


# OPTIONS AND ODD CAPTURES

def test_host_trigger_needs_host_enable(bench, device, tmp_path):
    result = bench.run("trace", "--out", tmp_path / "trace.npz", "--trigger", "input",
                       "--host-trigger")
    assert result.status == 2
    assert device.executed(WRITE) == []


def test_post_above_records_refused(bench, device, tmp_path):
    device.values["TRACE_POST"] = 3
    result = bench.run("trace", "--out", tmp_path / "trace.npz", "--post", 8)
    assert result.status == 2
    assert device.values["TRACE_POST"] == 3
    assert device.written("TRACE_CTRL") == []


def test_capture_without_valid_record(bench, device, tmp_path):
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 0
    saved = check_archive(out, device, 0, 0)
    assert saved["samples"].shape == (0, 1152, 2)


def test_capture_gone_idle_exit_5(bench, device, tmp_path):
    status = device.names["TRACE_STATUS"]
    device.on(reads_of(status), skip=3, before=reload)
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--trigger", "input", "--wait", 3)
    assert result.status == 5
    assert not out.exists()
    reloaded = [e for e in device.program_requests() if e.status == STALE][0].index
    polls = [e for e in device.executed(READ, "TRACE_STATUS") if e.index > reloaded]
    assert len(polls) <= 3


def test_busy_during_readout_exit_1(bench, device, tmp_path):
    capture(device)
    device.on(BUFFER, skip=3, fate="busy")
    out = tmp_path / "trace.npz"
    result = bench.run("trace", "--out", out, "--no-arm", records=8)
    assert result.status == 1
    assert not out.exists()
