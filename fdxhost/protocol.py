import random
import socket
import struct
import sys
import time

from fdxhost import regmap
from fdxhost.errors import (BAD_ADDRESS, IN_RESET, OK, STALE, AnotherProgramError, DeviceStatusError,
                            NoResponseError, UsageError, WriteCheckError)

READ = 1
WRITE = 2
MAX_WORDS = 256
HEADER = struct.Struct(">IHBBI")
SOFT_RESET_ETH = 1 << 3
SOFT_RESET_SETTLE = 1e-6        # a soft reset pulse lasts 1 us


def warn(text):
    print(f"fdxhost: {text}", file=sys.stderr)


class Device:
    def __init__(self, address, port=4660, timeout=0.1, retries=20, reset_wait=0.01, reset_retries=100,
                 session=None, records=None, warn=warn):
        try:
            self.address = socket.gethostbyname(address)
        except OSError as error:
            raise UsageError(f"cannot resolve device address {address!r}: {error}") from None
        self.port = port
        self.timeout = timeout
        self.retries = retries
        self.reset_wait = reset_wait
        self.reset_retries = reset_retries
        self.records = records
        self.warn = warn
        self.stats = {"requests": 0, "resends": 0, "foreign": 0, "stale": 0, "in_reset": 0}

        self._random = random.SystemRandom()
        self._sessions = set()
        self._late_zero = []          # own sessions whose sequence 0 was sent more than once
        self._unexplained = 0
        self._broken = False
        self._socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.session = self._new_session() if session is None else session
        self._sessions.add(self.session)
        self.sequence = 0

    def close(self):
        self._socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    # SESSIONS

    def _new_session(self):
        while True:
            session = self._random.getrandbits(32)
            if session and session not in self._sessions:
                return session

    def open_session(self):
        self.session = self._new_session()
        self._sessions.add(self.session)
        self.sequence = 0

    def _advance(self):
        # A sequence number that wraps would meet the stored one of the same session, so a
        # new session starts instead.
        if self.sequence == 0xFFFF:
            self.open_session()
        else:
            self.sequence += 1

    def _stale(self, opcode, address, data, sends):
        self.stats["stale"] += 1
        own_reset = opcode == WRITE and address == 0x008 and data & SOFT_RESET_ETH and sends > 1
        if own_reset:
            note = "after its own eth reset"
        elif any(session != self.session for session in self._late_zero):
            self._late_zero.remove(next(session for session in self._late_zero if session != self.session))
            note = "after a late copy of its own earlier request"
        elif self._unexplained == 0:
            self._unexplained = 1
            note = "the device was reset or reloaded, or another program used it"
        else:
            raise AnotherProgramError(
                "the device answered STALE again, so another program is using it; "
                "stop the other program and run this one again")
        self.warn(f"device answered STALE ({note}), opened a new session")
        self.open_session()

    # TRANSPORT

    def _send(self, payload):
        try:
            self._socket.sendto(payload, (self.address, self.port))
        except OSError as error:
            raise NoResponseError(f"cannot send to {self.address}:{self.port} ({error}); "
                                  "check the interface address and the route to the device") from None

    def _receive(self, deadline, request, words):
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None
            self._socket.settimeout(remaining)
            try:
                payload, source = self._socket.recvfrom(65535)
            except socket.timeout:
                return None
            except OSError:
                # ICMP errors from the network surface here and are treated as a loss
                continue
            if source != (self.address, self.port) or len(payload) < 12 \
                    or payload[:7] != request[:7] or payload[8:12] != request[8:12]:
                self.stats["foreign"] += 1
                continue
            status = payload[7]
            if status == OK and request[6] == READ:
                if len(payload) < 12 + 4 * words:
                    self.stats["foreign"] += 1
                    continue
                return status, payload[12:12 + 4 * words]
            return status, b""

    def _exchange(self, opcode, address, count, data):
        request = HEADER.pack(self.session, self.sequence, opcode, count & 0xFF, address)
        if opcode == WRITE:
            request += struct.pack(">I", data)
        self.stats["requests"] += 1

        done = False
        sends = 0
        try:
            while sends <= self.retries:
                self._send(request)
                sends += 1
                if sends > 1:
                    self.stats["resends"] += 1
                reply = self._receive(time.monotonic() + self.timeout, request, count)
                if reply is not None:
                    done = True
                    return reply + (sends,)
        finally:
            if sends > 1 and self.sequence == 0:
                self._late_zero.append(self.session)
            if not done:
                self._broken = True
        raise NoResponseError(f"no response from {self.address}:{self.port} after {sends} tries; "
                              "check the cable, the address and the route, or raise --timeout")

    def access(self, opcode, address, count=1, data=0):
        # A write can end in STALE, and uncertain tells that an earlier try may have been applied
        in_reset = 0
        uncertain = False
        while True:
            if self._broken:
                self._broken = False
                self.open_session()
            status, reply, sends = self._exchange(opcode, address, count, data)

            if status == STALE:
                self._stale(opcode, address, data, sends)
                if opcode == WRITE:
                    return STALE, b"", True
                continue

            self._advance()
            if status == IN_RESET:
                self.stats["in_reset"] += 1
                in_reset += 1
                uncertain = True
                if in_reset >= self.reset_retries:
                    raise DeviceStatusError(status, address, count,
                                            note=f"still in reset after {in_reset} tries; "
                                                 "check STATUS and the clocks, or raise --reset-retries")
                time.sleep(self.reset_wait)
                continue
            if status != OK:
                outside = regmap.first_outside(address, count) if status == BAD_ADDRESS else None
                raise DeviceStatusError(status, address, count, outside)

            if opcode == WRITE and address == 0x008 and data & SOFT_RESET_ETH:
                self.open_session()
            return status, reply, uncertain

    # READS

    def read_bytes(self, address, count=1):
        data = []
        while count > 0:
            chunk = min(count, MAX_WORDS)
            data.append(self.access(READ, address, chunk)[1])
            address += 4 * chunk
            count -= chunk
        return b"".join(data)

    def read(self, address, count=1):
        data = self.read_bytes(address, count)
        return list(struct.unpack(f">{len(data) // 4}I", data))

    def read_word(self, address):
        return self.read(address)[0]

    def read_register(self, name):
        return self.read_word(regmap.by_name(name).address)

    # WRITES

    def write(self, address, value, check=False):
        register = regmap.by_address(address)
        old = None
        if register is not None and self._coerces(register, value):
            old = self.read_word(address)

        status, _, uncertain = self.access(WRITE, address, 1, value)
        if status == STALE:
            if register is not None and register.access == "W" and register.name not in STROBES:
                self._rewrite(address, value)
            elif register is not None and register.name == "SOFT_RESET":
                check = True
            elif self.verify(address, value, old):
                self._rewrite(address, value)
                check = True
            else:
                return
        if check or uncertain:
            problems = self.verify(address, value, old)
            if problems and register is not None and register.name == "COEF_CLEAR":
                # A swap in the clock of the clear keeps its version, and the interface has the
                # host repeat the clear.
                self._rewrite(address, value)
                problems = self.verify(address, value, old)
            if problems:
                name = register.name if register else f"0x{address:08X}"
                raise WriteCheckError(f"write of 0x{value:08X} to {name} not seen: {'; '.join(problems)}; "
                                      "read the register and write it again")

    def write_register(self, name, value, check=False):
        self.write(regmap.by_name(name).address, value, check)

    def _rewrite(self, address, value):
        status = self.access(WRITE, address, 1, value)[0]
        if status == STALE:
            raise AnotherProgramError("the device answered STALE to a repeated write; "
                                      "another program may be using it")

    def _coerces(self, register, value):
        if register.name == "TRAIN_LEN":
            return (value & 0x1F) not in (4, 8, 16)
        return register.name == "TRACE_TAP" and value & 3 == 3

    # WRITE CHECKS

    def expected(self, register, value, old):
        value &= regmap.mask(register)
        if register.name == "TRAIN_LEN" and value not in (4, 8, 16):
            return old & regmap.mask(register)
        if register.name == "TRACE_TAP" and value & 3 == 3:
            return (value & ~3) | (old & 3)
        if register.name == "TRACE_POST" and self.records is not None:
            return min(value, self.records - 1)
        return value

    def verify(self, address, value, old=None):
        """Problems found by reading back a write, an empty list when it took effect."""
        register = regmap.by_address(address)
        if register is None or register.access == "R":
            return ["not a writable register"]
        check = STROBES.get(register.name)
        if check is not None:
            return check(self, value)
        if register.access == "W":
            return []

        word = self.read_word(address)
        want = self.expected(register, value, old)
        if register.name == "TRACE_POST" and self.records is None and word < want:
            # The build's TRACE_RECORDS is not known, so a smaller stored value is taken as its limit
            want = word
        problems = []
        for field in register.fields:
            have, need = regmap.field_value(field, word), regmap.field_value(field, want)
            if have != need:
                problems.append(f"{field.name} reads {have}, expected {need}")
        return problems

    def _check_coef_clear(self, value):
        if not value & 1:
            return []
        version = self.read_register("COEF_STATUS") & 0xFFFF
        return [] if version == 0 else [f"COEF_STATUS version reads {version}, expected 0"]

    def _check_trace_ctrl(self, value):
        if value & 4:
            for _ in range(self.reset_retries):
                state = self.read_register("TRACE_STATUS") & 3
                if state == 3:
                    break
                time.sleep(self.reset_wait)
            wanted, text = (3,), "stopped"
        elif value & 2:
            state = self.read_register("TRACE_STATUS") & 3
            wanted, text = (2, 3), "after trigger or stopped"
        elif value & 1:
            state = self.read_register("TRACE_STATUS") & 3
            wanted, text = (1, 2), "armed or after trigger"
        else:
            return []
        if state in wanted:
            return []
        return [f"TRACE_STATUS reads {regmap.TRACE_STATES[state]}, expected {text}"]

    def _check_soft_reset(self, value):
        time.sleep(max(self.reset_wait, SOFT_RESET_SETTLE))
        status = self.read_register("STATUS")
        problems = []
        for bit, flag, name in ((0, 3, "rx"), (1, 4, "core"), (2, 5, "tx"), (4, 6, "sdram")):
            if value >> bit & 1 and status >> flag & 1:
                problems.append(f"STATUS shows {name} still in reset")
        return problems

STROBES = {
    "COEF_CLEAR": Device._check_coef_clear,
    "TRACE_CTRL": Device._check_trace_ctrl,
    "SOFT_RESET": Device._check_soft_reset,
}
