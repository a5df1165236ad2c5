import time

import numpy as np

from fdxhost import archive, regmap
from fdxhost.errors import BUSY, DeviceStatusError, DiscardedError, HostError, UsageError
from fdxhost.protocol import MAX_WORDS

TRIGGERS = ("input", "host", "swap", "idle", "stop", "start")
IDLE, ARMED, AFTER_TRIGGER, STOPPED = range(4)
POLL = 0.01
SETTINGS = ("TRACE_TAP", "TRACE_TRIG_EN", "TRACE_POST")
SYMBOLS = 1 << 16


def trigger_mask(text):
    mask = 0
    for name in filter(None, (part.strip() for part in text.split(","))):
        if name not in TRIGGERS:
            raise UsageError(f"--trigger: unknown event {name!r}, use {', '.join(TRIGGERS)}")
        mask |= 1 << TRIGGERS.index(name)
    return mask


# TRACE STATE

def read_state(device):
    first = regmap.by_name(regmap.TRACE_STATE[0]).address
    return tuple(device.read(first, len(regmap.TRACE_STATE)))


def check_state(device, before):
    if read_state(device) != before:
        raise DiscardedError("the trace state changed during the readout (re-armed, reloaded or reset); "
                             "the archive was not written, capture again")


def require_stopped(state, then="this command"):
    if state[0] & 3 in (ARMED, AFTER_TRIGGER):
        raise HostError("a capture is still running; wait for it or stop it with "
                        f"'fdxhost set TRACE_CTRL stop=1', then run {then} again")


def find_records(device):
    post = device.read_register("TRACE_POST")
    device.write_register("TRACE_POST", regmap.POST_LIMIT)
    records = (device.read_register("TRACE_POST") & regmap.POST_LIMIT) + 1
    return records, post


# CAPTURE

def capture(device, arguments, records):
    post = (records - 1) // 2 if arguments.post is None else arguments.post
    tap = arguments.trace_port | arguments.sample_tap << 4 | arguments.tone_tap << 5
    settings = [tap, trigger_mask(arguments.trigger), post]
    for name, value in zip(SETTINGS, settings):
        device.write_register(name, value, check=True)
    device.write_register("TRACE_CTRL", 1)

    armed = time.monotonic()
    trigger_due = arguments.trigger_after if arguments.host_trigger else None
    stop_due = arguments.stop_after
    while True:
        elapsed = time.monotonic() - armed
        if trigger_due is not None and elapsed >= trigger_due:
            device.write_register("TRACE_CTRL", 2)
            trigger_due = None
        if stop_due is not None and elapsed >= stop_due:
            device.write_register("TRACE_CTRL", 4)
            stop_due = None

        state = device.read_register("TRACE_STATUS") & 3
        if state == STOPPED:
            return settings
        if state == IDLE:
            raise DiscardedError("the capture went idle while armed (device reset?); capture again")
        if elapsed > arguments.wait:
            raise DiscardedError(f"the capture did not stop within {arguments.wait} s and was not read; "
                                 "raise --wait, or give --stop-after or --host-trigger")
        time.sleep(POLL)


# READOUT

def read_span(device, address, count, before):
    stats = device.stats
    data = []
    while count > 0:
        chunk = min(count, MAX_WORDS)
        seen = stats["stale"] + stats["in_reset"]
        try:
            data.append(device.read_bytes(address, chunk))
        except DeviceStatusError as error:
            if error.status == BUSY:
                check_state(device, before)
            raise
        if stats["stale"] + stats["in_reset"] != seen:
            check_state(device, before)
        address += 4 * chunk
        count -= chunk
    return b"".join(data)


def readout(device, records, state):
    valid = state[3] & 0xFFF
    last = state[3] >> 16 & 0xFFF
    if valid > records or last >= records:
        raise UsageError(f"TRACE_VALID shows {valid} records ending at {last}, more than "
                         f"TRACE_RECORDS = {records}; give the build's --records")
    first = (last - valid + 1) % records
    indexes = (first + np.arange(valid)) % records
    symbols = (state[4] - (valid - 1 - np.arange(valid))) % SYMBOLS

    spans = [(first, min(valid, records - first))]
    if spans[0][1] < valid:
        spans.append((0, valid - spans[0][1]))
    data = b"".join(read_span(device, regmap.trace_address(start), count * regmap.RECORD_WORDS, state)
                    for start, count in spans if count)
    check_state(device, state)

    words = np.frombuffer(data, dtype=">u4").astype(np.uint32).reshape(valid, regmap.RECORD_WORDS)
    parts = np.stack([words >> 16, words & 0xFFFF], axis=-1).astype(np.uint16).view(np.int16)
    return indexes, symbols, parts[:, :regmap.SAMPLES], parts[:, regmap.SAMPLES:]


# COMMAND

def run(device, arguments, out):
    archive.check_writable(arguments.out)
    mask = trigger_mask(arguments.trigger)
    if arguments.host_trigger and not mask & 2:
        raise UsageError("--host-trigger needs host in --trigger")
    if arguments.post is not None and not 0 <= arguments.post <= regmap.POST_LIMIT:
        raise UsageError(f"--post must be 0 to {regmap.POST_LIMIT}")
    for option, seconds in (("--trigger-after", arguments.trigger_after), ("--stop-after", arguments.stop_after)):
        if seconds is not None and not 0 <= seconds < arguments.wait:
            raise UsageError(f"{option} must be at least 0 and below --wait ({arguments.wait} s)")

    # An arm while armed is ignored, and a TRACE_POST probe would change a running capture
    require_stopped(read_state(device))

    records = arguments.records
    if records is None:
        records, post = find_records(device)
        if arguments.no_arm or (arguments.post or 0) > records - 1:
            device.write_register("TRACE_POST", post, check=True)
    device.records = records
    if arguments.post is not None and arguments.post > records - 1:
        raise UsageError(f"--post must be at most TRACE_RECORDS - 1 = {records - 1}")

    started = time.monotonic()
    if arguments.no_arm:
        settings = [device.read_register(name) for name in SETTINGS]
    else:
        settings = capture(device, arguments, records)

    state = read_state(device)
    require_stopped(state)
    indexes, symbols, samples, tones = readout(device, records, state)

    archive.save(arguments.out, samples=samples, tones=tones,
                 records=indexes.astype(np.int32), symbols=symbols.astype(np.int32),
                 port=np.int32(settings[0] & 3), sample_tap=np.int32(settings[0] >> 4 & 1),
                 tone_tap=np.int32(settings[0] >> 5 & 1), trigger_enable=np.int32(settings[1]),
                 post=np.int32(settings[2]), trace_records=np.int32(records),
                 trace_status=np.uint32(state[0]), trace_valid=np.uint32(state[3]),
                 trigger_record=np.uint32(state[1]), trigger_symbol=np.uint32(state[2]),
                 last_symbol=np.uint32(state[4]), trigger_seen=np.bool_(state[0] >> 5 & 1))

    seconds = time.monotonic() - started
    if len(indexes):
        text = f"{len(indexes)} records, symbols {symbols[0]} to {symbols[-1]}"
    else:
        text = "no valid records"
    print(f"{text}, port {'ABC'[settings[0] & 3]}, to {arguments.out} in {seconds:.1f} s", file=out)
