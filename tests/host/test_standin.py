import socket
import struct

import pytest

import standin
from standin import (BAD_ADDRESS, BAD_REQUEST, BUSY, IN_RESET, OK, READ, STALE, WRITE,
                     StandIn, coef_address)


class Raw:
    def __init__(self, device, session=0x1234):
        self.device = device
        self.session = session
        self.sequence = 0
        self.sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.sock.settimeout(1.0)

    def send(self, opcode, address, value=None, count=1, sequence=None, session=None):
        sequence = self.sequence if sequence is None else sequence
        payload = struct.pack(">IHBBI", session or self.session, sequence, opcode, count & 0xFF,
                              address)
        if value is not None:
            payload += struct.pack(">I", value)
        self.sock.sendto(payload, (self.device.address, self.device.port))
        data = self.sock.recv(2048)
        status = data[7]
        words = [struct.unpack_from(">I", data, 12 + 4 * n)[0] for n in range((len(data) - 12) // 4)]
        return status, words

    def access(self, opcode, address, value=None, count=1):
        result = self.send(opcode, address, value, count)
        self.sequence = (self.sequence + 1) & 0xFFFF
        return result

    def read(self, name, count=1):
        return self.access(READ, self.device.names[name], count=count)

    def write(self, name, value):
        return self.access(WRITE, self.device.names[name], value)


@pytest.fixture
def device():
    with StandIn(trace_records=8) as unit:
        yield unit


def test_session_rules(device):
    raw = Raw(device)
    assert raw.send(READ, 0, sequence=1) == (STALE, [])
    assert raw.read("ID") == (OK, [0x64666478])
    assert raw.write("HOLD", 1) == (OK, [])
    assert raw.send(WRITE, device.names["HOLD"], 0, sequence=1) == (OK, [])
    assert device.values["HOLD"] == 1
    assert raw.send(READ, 0, sequence=5) == (STALE, [])
    assert raw.send(READ, 0, sequence=0, session=0x999) == (OK, [0x64666478])
    assert raw.read("ID")[0] == STALE


def test_error_status_is_stored_and_replayed(device):
    raw = Raw(device)
    assert raw.send(READ, 0x00C) == (BAD_ADDRESS, [])
    device.values["ID"] = 0
    assert raw.send(READ, 0x00C) == (BAD_ADDRESS, [])
    assert raw.send(READ, 0x002, sequence=1) == (BAD_REQUEST, [])
    assert raw.send(3, 0x000, sequence=2) == (BAD_REQUEST, [])
    assert raw.send(WRITE, 0x000, 1, sequence=3) == (BAD_ADDRESS, [])


def test_multiword_read_stops_without_data(device):
    raw = Raw(device)
    status, words = raw.access(READ, 0x000, count=4)
    assert status == BAD_ADDRESS and words == []
    status, words = raw.access(READ, 0x000, count=3)
    assert status == OK and len(words) == 3
    status, words = raw.access(READ, coef_address(0, 0, 0, 1000), count=0)
    assert status == OK and len(words) == 256
    assert raw.access(READ, coef_address(3, 0, 0, 0))[0] == BAD_ADDRESS
    device.set_in_reset("core")
    assert raw.access(READ, 0x1FC + 0x004, count=2)[0] == IN_RESET


def test_coercions_and_write_only(device):
    raw = Raw(device)
    raw.write("TRAIN_LEN", 5)
    assert raw.read("TRAIN_LEN") == (OK, [16])
    raw.write("TRAIN_LEN", 8)
    raw.write("TRACE_TAP", 0x11)
    raw.write("TRACE_TAP", 0x23)
    raw.write("TRACE_POST", 4095)
    assert raw.read("TRAIN_LEN")[1] == [8]
    assert raw.read("TRACE_TAP")[1] == [0x21]
    assert raw.read("TRACE_POST")[1] == [7]
    assert raw.read("SOFT_RESET")[1] == [0]


def test_swap_and_hold(device):
    raw = Raw(device)
    device.request_swap()
    status = raw.read("COEF_STATUS")[1][0]
    assert status & 0xFFFF == 1 and status >> 16 & 1 and status >> 17 & 1
    raw.write("HOLD", 1)
    device.request_swap()
    status = raw.read("COEF_STATUS")[1][0]
    assert status & 0xFFFF == 1 and status >> 18 & 3 == standin.READY and status >> 20 & 1
    raw.write("HOLD", 0)
    raw.read("ID")
    assert raw.read("COEF_STATUS")[1][0] & 0xFFFF == 2


def test_trace_capture(device):
    raw = Raw(device)
    raw.write("TRACE_POST", 2)
    raw.write("TRACE_CTRL", 1)
    assert raw.read("TRACE_STATUS")[1] == [1]
    assert raw.access(READ, standin.TRACE_BASE)[0] == BUSY
    for _ in range(10):
        raw.read("ID")
    raw.write("TRACE_CTRL", 2)
    for _ in range(5):
        raw.read("ID")
    state = raw.read("TRACE_STATUS")[1][0]
    assert state == 3 | 1 << 5
    valid = raw.read("TRACE_VALID")[1][0]
    last = raw.read("TRACE_LAST_SYMBOL")[1][0]
    trigger_record = raw.read("TRACE_TRIG_RECORD")[1][0]
    trigger_symbol = raw.read("TRACE_TRIG_SYMBOL")[1][0]
    assert valid & 0xFFF == 8
    last_record = valid >> 16
    assert (last_record - trigger_record) % 8 == 2
    assert (last - trigger_symbol) % 65536 == 2
    status, words = raw.access(READ, standin.TRACE_BASE + standin.RECORD_BYTES * last_record,
                               count=1)
    assert words == [standin.record_word(last, 0, 0, 0)]


def test_trace_stop_before_trigger_and_core_reset(device):
    raw = Raw(device)
    raw.write("TRACE_TRIG_EN", 0)
    raw.write("TRACE_CTRL", 1)
    raw.read("ID")
    raw.write("TRACE_CTRL", 4)
    raw.read("ID")
    assert raw.read("TRACE_STATUS")[1] == [3]
    raw.write("TRACE_CTRL", 1)
    raw.write("SOFT_RESET", 2)
    assert raw.read("TRACE_STATUS")[1] == [3 | 4]
    assert raw.read("TRACE_TRIG_EN")[1] == [3]


def test_sdram_reset_flags_every_state(device):
    raw = Raw(device)
    device.buffer[0] = (1, 0, 0)
    raw.write("SOFT_RESET", 0x10)
    assert raw.read("TRACE_STATUS")[1] == [8]
    raw.write("TRACE_TRIG_EN", 0)
    raw.write("TRACE_CTRL", 1)
    assert raw.read("TRACE_STATUS")[1] == [1]
    raw.write("SOFT_RESET", 0x10)
    assert raw.read("TRACE_STATUS")[1] == [3 | 8]
    raw.write("TRACE_CTRL", 1)
    raw.write("TRACE_CTRL", 4)
    raw.read("ID")
    assert raw.read("TRACE_STATUS")[1] == [3]
    assert device.buffer
    raw.write("SOFT_RESET", 0x02)
    assert raw.read("TRACE_STATUS")[1] == [3]
    raw.write("SOFT_RESET", 0x10)
    assert raw.read("TRACE_STATUS")[1] == [3 | 8]
    assert device.buffer == {}


def test_eth_reset_after_response(device):
    raw = Raw(device)
    assert raw.write("SOFT_RESET", 8) == (OK, [])
    assert raw.read("ID")[0] == STALE


def test_short_payload_dropped(device):
    raw = Raw(device)
    raw.sock.settimeout(0.2)
    raw.sock.sendto(struct.pack(">IHBBI", 1, 0, WRITE, 1, 0x204), (device.address, device.port))
    with pytest.raises(socket.timeout):
        raw.sock.recv(2048)
    assert device.requests[0].outcome == "short" and device.session is None
