import _thread
import socket
import struct
import threading
import time
from dataclasses import dataclass, field

import interface_map

SO_TIMESTAMPNS = getattr(socket, "SO_TIMESTAMPNS", 35)


# The kernel stamps each datagram on arrival, so the gaps between requests stay
# true when the serving thread is held up under load.
def arrival_time(ancillary):
    for level, kind, payload in ancillary:
        if level == socket.SOL_SOCKET and kind == SO_TIMESTAMPNS:
            seconds, nanoseconds = struct.unpack("qq", payload[:16])
            return seconds + nanoseconds * 1e-9
    raise RuntimeError("stand-in: datagram without a kernel time stamp")


OK, STALE, IN_RESET, BAD_ADDRESS, BAD_REQUEST, BUSY = range(6)
READ, WRITE = 1, 2

COEF_BASE = 0x0010_0000
COEF_END = 0x0014_0000
TRACE_BASE = 0x1000_0000
RECORD_WORDS = 2176
SAMPLE_WORDS = 1152
RECORD_BYTES = 4 * RECORD_WORDS

IDLE, ARMED, AFTER, STOPPED = range(4)
EMPTY, WRITING, READY = range(3)

STATUS_RESET_BITS = {"rx": 3, "core": 4, "tx": 5, "sdram": 6}

# Foreign datagrams are sent from this address, which is still loopback on Linux.
FOREIGN_ADDRESS = "127.0.0.2"

HEADER = struct.Struct(">IHBBI")

FORCED = {"in_reset": IN_RESET, "in_reset_applied": IN_RESET, "busy": BUSY,
          "bad_address": BAD_ADDRESS, "bad_request": BAD_REQUEST}


def sign18(value):
    value &= 0x3FFFF
    return value - 0x40000 if value & 0x20000 else value


def coef_value(set_id, port, source, tone, part):
    mixed = (set_id * 1_000_003 + port * 70_001 + source * 9_001 + tone * 131 + part * 17)
    return sign18((mixed * 2_654_435_761) >> 7)


def coef_address(port, source, bank, tone, part=0):
    return COEF_BASE + (port << 16) + (source << 14) + (bank << 13) + 8 * tone + 4 * part


def record_word(symbol, port, taps, word):
    """Content of one trace word, unique to the symbol, port, taps and position."""
    high = (symbol * 37 + word * 5 + port * 1_001 + taps * 7) & 0xFFFF
    low = (symbol ^ (word << 3) ^ (taps << 14) ^ port) & 0xFFFF
    return (high << 16) | low


@dataclass
class Entry:
    index: int
    data: bytes
    source: tuple
    session: int = None
    sequence: int = None
    opcode: int = None
    count: int = None
    address: int = None
    value: int = None
    outcome: str = ""          # executed, replayed, stale, dropped, short
    status: int = None
    responses: list = field(default_factory=list)
    handling: float = 0.0      # seconds from receipt to the last response sent
    received: float = 0.0      # kernel arrival time, seconds

    @property
    def words(self):
        if self.opcode == READ:
            return self.count or 256
        return 1

    def covers(self, address):
        return self.address <= address < self.address + 4 * self.words


@dataclass
class Hook:
    match: object
    before: object = None
    fate: str = None
    skip: int = 0
    times: int = 1
    fresh_only: bool = True
    seen: int = 0
    fired: int = 0


@dataclass
class Trace:
    state: int = IDLE
    flags: int = 0             # TRACE_STATUS [4:2]
    torn: int = None           # record whose tone words a core reset dropped
    seen: bool = False
    trigger_record: int = 0
    trigger_symbol: int = 0
    valid: int = 0
    last_record: int = 0
    last_symbol: int = 0
    next_record: int = 0
    post_left: int = 0
    pending_trigger: bool = False
    pending_stop: bool = False
    port: int = 0
    taps: int = 0


class StandIn:
    def __init__(self, trace_records=8, train_len_reset=16, symbols_per_request=1):
        self.rows = {row.address: row for row in interface_map.load() if not row.is_memory}
        self.names = {row.name: row.address for row in self.rows.values()}
        self.trace_records = trace_records
        self.train_len_reset = train_len_reset
        self.symbols_per_request = symbols_per_request

        self.values = {}
        self.power_on_registers()

        # COEFFICIENTS
        self.version = 0
        self.valid = False
        self.active = 0
        self.shadow = EMPTY
        self.restart = 0x7
        self.bank_sets = [0, 0]      # set id in each bank, negative while WRITING
        self.next_set = 1
        self.swap_pending = False
        self.update_counts = [0, 0, 0]

        # TRACE
        self.trace = Trace()
        self.symbol = 0
        self.buffer = {}             # record -> (symbol, port, taps)

        # PROTOCOL
        self.session = None
        self.stored_sequence = None
        self.stored_response = None
        self.requests = []
        self.writes = []             # (request index, name, value) of executed writes
        self.events = []
        self.hooks = []
        self.in_reset = set()
        self.held = None
        self.reset_after_response = False
        self.ignored_writes = set()
        self.foreign_session = 0x5EC0_0000
        self.lock = threading.Lock()

        self.sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.sock.bind(("127.0.0.1", 0))
        self.sock.settimeout(0.02)
        self.sock.setsockopt(socket.SOL_SOCKET, SO_TIMESTAMPNS, 1)
        self.address, self.port = self.sock.getsockname()
        self.foreign = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.foreign.bind((FOREIGN_ADDRESS, 0))
        self.other_port = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.other_port.bind(("127.0.0.1", 0))
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    # SERVER

    def settle(self):
        """Waits until the datagram in hand, if any, has been answered."""
        with self.lock:
            pass

    def close(self):
        self.running = False
        self.thread.join(2)
        self.sock.close()
        self.foreign.close()
        self.other_port.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    def serve(self):
        while self.running:
            try:
                data, ancillary, _, source = self.sock.recvmsg(2048, socket.CMSG_SPACE(16))
            except socket.timeout:
                continue
            except OSError:
                return
            start = time.perf_counter()
            with self.lock:
                self.receive(data, source)
                self.requests[-1].received = arrival_time(ancillary)
                self.requests[-1].handling = time.perf_counter() - start

    def send(self, entry, payload, sock=None):
        entry.responses.append(payload)
        (sock or self.sock).sendto(payload, entry.source)

    # FAULTS

    def on(self, match, before=None, fate=None, skip=0, times=1, fresh_only=True):
        """Runs before(self, entry) and applies fate to matching requests."""
        hook = Hook(match, before, fate, skip, times, fresh_only)
        self.hooks.append(hook)
        return hook

    def set_in_reset(self, domain, state=True):
        (self.in_reset.add if state else self.in_reset.discard)(domain)

    def device_reset(self):
        """What a reload or an eth reset does to the protocol: the session is forgotten."""
        self.session = None
        self.stored_sequence = None
        self.stored_response = None
        self.events.append("eth reset")

    def foreign_request(self, opcode, address, value=0):
        """Another program's request, sequence 0 of its own session, executed here."""
        self.foreign_session += 1
        entry = Entry(-1, b"", (FOREIGN_ADDRESS, 0), self.foreign_session, 0, opcode, 1,
                      address, value)
        self.session = self.foreign_session
        self.stored_sequence = 0
        status, _ = self.execute(entry)
        self.stored_response = b""
        self.events.append(f"foreign {opcode} {address:#x} {status}")
        return status

    def late_copy(self, index):
        """A copy of an earlier datagram that the network delivers late."""
        earlier = self.requests[index]
        self.receive(earlier.data, earlier.source)

    def foreign_rearm(self):
        """Another program arms, triggers and runs a capture to its end."""
        self.foreign_request(WRITE, self.names["TRACE_CTRL"], 0x3)
        for _ in range(self.trace_records + 1):
            self.tick()
            if self.trace.state == STOPPED:
                break

    def power_on_registers(self):
        for row in self.rows.values():
            self.values[row.name] = row.reset_value
        self.values["TRAIN_LEN"] = self.train_len_reset
        self.values["TRACE_POST"] = (self.trace_records - 1) // 2
        self.values["LINK_STATUS"] = 0x7FFF
        self.values["CORE_STATUS"] = 0x7
        self.values["STATUS"] = 0x7
        self.values["ETH_STATUS"] = 0x1

    def power_on(self):
        """A reload of the device: registers, trace unit, buffer and session as at power-on."""
        self.power_on_registers()
        self.trace = Trace()
        self.buffer.clear()
        self.device_reset()
        self.events.append("power on")

    def interrupt(self):
        _thread.interrupt_main()

    # COEFFICIENT SETS

    def make_ready(self):
        shadow = 1 - self.active
        self.bank_sets[shadow] = self.next_set
        self.next_set += 1
        self.shadow = READY

    def start_writing(self):
        shadow = 1 - self.active
        self.bank_sets[shadow] = -self.next_set
        self.shadow = WRITING

    def request_swap(self):
        if self.shadow != READY:
            self.make_ready()
        if self.values["HOLD"] & 1:
            self.swap_pending = True
        else:
            self.swap()

    def swap(self):
        self.active = 1 - self.active
        self.version = (self.version + 1) & 0xFFFF
        self.valid = True
        self.shadow = EMPTY
        self.swap_pending = False
        for p in range(3):
            if self.restart >> p & 1:
                self.update_counts[p] = 1
            else:
                self.update_counts[p] += 1
        self.restart = 0
        self.events.append(f"swap {self.version}")
        if self.trace.state == ARMED and self.values["TRACE_TRIG_EN"] >> 2 & 1 \
                and self.trace.valid:
            self.trace.pending_trigger = True

    def coef_clear(self):
        self.version = 0
        self.valid = False
        self.update_counts = [0, 0, 0]
        self.restart = 0x7
        self.events.append("coef clear")

    def coef_status(self):
        return (self.version | self.valid << 16 | self.active << 17 | self.shadow << 18
                | (self.values["HOLD"] & 1) << 20 | self.restart << 25)

    def coef_word(self, address):
        offset = address - COEF_BASE
        port, source = offset >> 16 & 3, offset >> 14 & 3
        bank, tone, part = offset >> 13 & 1, offset >> 3 & 0x3FF, offset >> 2 & 1
        set_id = self.bank_sets[bank]

        # A WRITING bank holds the new set on odd tones and the set before on even ones.
        if set_id < 0:
            value = coef_value(-set_id if tone % 2 else -set_id - 1, port, source, tone, part)
        else:
            value = coef_value(set_id, port, source, tone, part)
        return value & 0xFFFF_FFFF

    # TRACE UNIT

    def trace_status(self):
        unit = self.trace
        return unit.state | unit.flags | unit.seen << 5

    def arm(self):
        unit = self.trace
        if unit.state in (ARMED, AFTER):
            return
        tap = self.values["TRACE_TAP"]
        self.trace = Trace(state=ARMED, port=tap & 3, taps=tap >> 4 & 3)
        self.events.append("arm")

    def stop_trace(self, flag):
        if self.trace.state in (ARMED, AFTER):
            self.trace.state = STOPPED
            self.trace.flags |= flag
            self.events.append(f"trace stop {flag:#x}")

    def trigger_input(self):
        unit = self.trace
        if unit.state == ARMED and self.values["TRACE_TRIG_EN"] & 1 and unit.valid:
            unit.pending_trigger = True

    def tick(self):
        self.symbol = (self.symbol + 1) & 0xFFFF
        self.values["CORE_STATUS"] = (self.values["CORE_STATUS"] & 0xFFFF) | self.symbol << 16
        if self.swap_pending and not self.values["HOLD"] & 1:
            self.swap()

        unit = self.trace
        if unit.state not in (ARMED, AFTER):
            return
        record = unit.next_record
        self.buffer[record] = (self.symbol, unit.port, unit.taps)
        unit.last_record, unit.last_symbol = record, self.symbol
        unit.valid = min(unit.valid + 1, self.trace_records)
        unit.next_record = (record + 1) % self.trace_records
        if unit.state == ARMED and unit.pending_trigger:
            unit.pending_trigger = False
            unit.state, unit.seen = AFTER, True
            unit.trigger_record, unit.trigger_symbol = record, self.symbol
            unit.post_left = self.values["TRACE_POST"]
            if unit.post_left == 0:
                unit.state = STOPPED
        elif unit.state == AFTER:
            unit.post_left -= 1
            if unit.post_left <= 0:
                unit.state = STOPPED
        if unit.pending_stop and unit.state != STOPPED:
            unit.state = STOPPED
        if unit.state == STOPPED:
            self.events.append(f"trace stopped at record {record}")

    def trace_word(self, word):
        record, position = divmod(word, RECORD_WORDS)
        if record not in self.buffer:
            return 0
        if record == self.trace.torn and position >= SAMPLE_WORDS:
            return 0
        symbol, port, taps = self.buffer[record]
        return record_word(symbol, port, taps, position)

    # RESETS

    def soft_reset(self, bits):
        if bits >> 0 & 1:
            for name in ("FRAME_ERRORS_A", "FRAME_ERRORS_B", "FRAME_ERRORS_C"):
                self.values[name] = 0
            self.values["LINK_STATUS"] &= 0xFFFF
        if bits >> 1 & 1:
            self.core_reset()
        if bits >> 2 & 1:
            self.values["TX_STATUS"] = 0x200
            self.values["FRAME_ABORTS"] = self.values["FRAME_RESYNCS"] = 0
        # An SDRAM reset loses the buffer in every state, and [3] says so until the next arm.
        if bits >> 4 & 1:
            self.stop_trace(0x8)
            self.trace.flags |= 0x8
            self.buffer.clear()
        self.events.append(f"soft reset {bits:#x}")

    def core_reset(self):
        self.shadow = EMPTY
        self.swap_pending = False
        self.restart = 0x7

        # The write FIFOs are emptied, which may cut off the tone words of record L.
        unit = self.trace
        if unit.state in (ARMED, AFTER) and unit.valid:
            unit.torn = unit.last_record
        self.stop_trace(0x4)
        for name in ("TRACE_TRIG_EN", "TRACE_TAP"):
            self.values[name] = self.rows[self.names[name]].reset_value
        self.values["TRACE_POST"] = (self.trace_records - 1) // 2
        self.values["CORE_STATUS"] &= 0xFFFF_0007
        self.events.append("core reset")

    # REGISTERS

    def read_register(self, name):
        if self.rows[self.names[name]].access == "W":
            return 0
        if name == "COEF_STATUS":
            return self.coef_status()
        if name == "ETH_STATUS":
            return (self.values["ETH_STATUS"] & 1) | (self.session is not None) << 1
        if name == "STATUS":
            value = self.values["STATUS"]
            for domain, bit in STATUS_RESET_BITS.items():
                value |= (domain in self.in_reset) << bit
            return value
        if name.startswith("UPDATE_COUNT_"):
            return self.update_counts["ABC".index(name[-1])]
        unit = self.trace
        trace_registers = {"TRACE_STATUS": self.trace_status(),
                           "TRACE_TRIG_RECORD": unit.trigger_record,
                           "TRACE_TRIG_SYMBOL": unit.trigger_symbol,
                           "TRACE_VALID": unit.valid | unit.last_record << 16,
                           "TRACE_LAST_SYMBOL": unit.last_symbol}
        if name in trace_registers:
            return trace_registers[name]
        return self.values[name]

    def write_register(self, name, value, index):
        self.writes.append((index, name, value))
        if name in self.ignored_writes:
            return
        if name == "TRAIN_LEN":
            if value & 0x1F in (4, 8, 16):
                self.values[name] = value & 0x1F
        elif name == "HOLD":
            self.values[name] = value & 1
        elif name == "AVG_SHIFT":
            self.values[name] = value & 7
        elif name == "CHANGE_GAIN":
            self.values[name] = value & 0x1FF
        elif name == "TRACE_TRIG_EN":
            self.values[name] = value & 0x3F
        elif name == "TRACE_TAP":
            port = value & 3
            if port == 3:
                port = self.values[name] & 3
            self.values[name] = port | value & 0x30
        elif name == "TRACE_POST":
            self.values[name] = min(value & 0xFFF, self.trace_records - 1)
        elif name == "COEF_CLEAR" and value & 1:
            self.coef_clear()
        elif name == "CORE_CLEAR" and value & 1:
            self.values["CORE_STATUS"] &= 0xFFFF_0007
        elif name == "LINK_CLEAR" and value & 1:
            for port in "ABC":
                self.values["FRAME_ERRORS_" + port] = 0
            self.values["LINK_STATUS"] &= 0xFFFF
        elif name == "TX_CLEAR" and value & 1:
            self.values["TX_STATUS"] &= 0x200
            self.values["FRAME_ABORTS"] = self.values["FRAME_RESYNCS"] = 0
        elif name == "ETH_CLEAR" and value & 1:
            self.values["ETH_DROPPED"] = self.values["ETH_UNDERRUNS"] = 0
        elif name == "TRACE_CTRL":
            if value & 1:
                self.arm()
            if value & 2 and self.trace.state == ARMED and self.values["TRACE_TRIG_EN"] & 2:
                self.trace.pending_trigger = True
            if value & 4 and self.trace.state in (ARMED, AFTER):
                self.trace.pending_stop = True
        elif name == "SOFT_RESET":
            self.soft_reset(value & 0x37)
            if value & 0x08:
                self.reset_after_response = True

    # EXECUTION

    def domain_of(self, address):
        if address in self.rows:
            return self.rows[address].domain
        if COEF_BASE <= address < COEF_END:
            return "core"
        return None

    def execute(self, entry):
        """Status and data words of one request, with its side effects."""
        if entry.opcode not in (READ, WRITE) or entry.address % 4 \
                or (entry.opcode == WRITE and entry.count != 1):
            return BAD_REQUEST, []
        address = entry.address

        if address >= TRACE_BASE:
            buffer_words = self.trace_records * RECORD_WORDS
            first = (address - TRACE_BASE) // 4
            if first >= buffer_words or entry.opcode == WRITE:
                return BAD_ADDRESS, []
            if self.trace.state in (ARMED, AFTER):
                return BUSY, []
            if "sdram" in self.in_reset:
                return IN_RESET, []
            if first + entry.words > buffer_words:
                return BAD_ADDRESS, []
            return OK, [self.trace_word(first + n) for n in range(entry.words)]

        if entry.opcode == WRITE:
            row = self.rows.get(address)
            if row is None or row.access == "R":
                return BAD_ADDRESS, []
            if row.domain in self.in_reset:
                return IN_RESET, []
            self.write_register(row.name, entry.value, entry.index)
            return OK, []

        words = []
        for n in range(entry.words):
            word_address = address + 4 * n
            domain = self.domain_of(word_address)
            if domain is None:
                return BAD_ADDRESS, []
            if COEF_BASE <= word_address < COEF_END:
                offset = word_address - COEF_BASE
                if offset >> 16 & 3 == 3 or offset >> 14 & 3 == 3:
                    return BAD_ADDRESS, []
            if domain in self.in_reset:
                return IN_RESET, []
            if word_address in self.rows:
                words.append(self.read_register(self.rows[word_address].name))
            else:
                words.append(self.coef_word(word_address))
        return OK, words

    def fresh(self, entry):
        if self.session == entry.session and self.stored_response is not None \
                and entry.sequence == self.stored_sequence:
            return False
        if self.session == entry.session and self.stored_sequence is not None:
            return entry.sequence == (self.stored_sequence + 1) & 0xFFFF
        return entry.sequence == 0

    def receive(self, data, source):
        entry = Entry(len(self.requests), data, source)
        self.requests.append(entry)
        if self.held is not None:
            held, self.held = self.held, None
            self.send(*held)

        if len(data) < 12:
            entry.outcome = "short"
            return
        entry.session, entry.sequence, entry.opcode, entry.count, entry.address = \
            HEADER.unpack_from(data)
        if entry.opcode == WRITE:
            if len(data) < 16:
                entry.outcome = "short"
                return
            entry.value = struct.unpack_from(">I", data, 12)[0]

        fate = None
        for hook in self.hooks:
            if hook.fired >= hook.times or (hook.fresh_only and not self.fresh(entry)):
                continue
            if not hook.match(entry):
                continue
            hook.seen += 1
            if hook.seen <= hook.skip:
                continue
            hook.fired += 1
            if hook.before:
                hook.before(self, entry)
            fate = hook.fate or fate

        if fate == "drop_request":
            entry.outcome = "dropped"
            return

        if self.session == entry.session and self.stored_response is not None \
                and entry.sequence == self.stored_sequence:
            entry.outcome = "replayed"
            entry.status = self.stored_response[7]
            response = self.stored_response
        elif self.fresh(entry):
            self.session = entry.session
            self.stored_sequence = entry.sequence
            self.stored_response = None
            self.reset_after_response = False
            entry.outcome = "executed"
            if fate in FORCED:
                if fate == "in_reset_applied":
                    self.execute(entry)
                status, words = FORCED[fate], []
            else:
                status, words = self.execute(entry)
            entry.status = status
            response = data[:7] + bytes([status]) + data[8:12]
            if status == OK and entry.opcode == READ:
                response += b"".join(struct.pack(">I", w & 0xFFFF_FFFF) for w in words)
            self.stored_response = response

            # The request count is the device's clock, so a capture moves on deterministically.
            for _ in range(self.symbols_per_request):
                self.tick()
        else:
            entry.outcome = "stale"
            entry.status = STALE
            response = data[:7] + bytes([STALE]) + data[8:12]

        if fate == "inject":
            self.inject(entry, response)
        if fate == "drop_response":
            pass
        elif fate == "delay":
            self.held = (entry, response)
        else:
            self.send(entry, response)
            if fate == "duplicate":
                self.send(entry, response)
        if entry.outcome == "executed" and self.reset_after_response:
            self.device_reset()

    def inject(self, entry, response):
        """Datagrams the program must not take for its response, sent ahead of it."""
        header = bytearray(response[:12])
        body = bytes(len(response) - 12)
        if entry.opcode == READ and len(body) == 0:
            body = bytes(4 * entry.words)
        wrong = []
        other = bytearray(header)
        struct.pack_into(">I", other, 0, entry.session ^ 0x1)
        wrong.append(bytes(other))
        other = bytearray(header)
        struct.pack_into(">H", other, 4, (entry.sequence - 1) & 0xFFFF)
        wrong.append(bytes(other))
        other = bytearray(header)
        other[6] = WRITE if entry.opcode == READ else READ
        wrong.append(bytes(other))
        other = bytearray(header)
        struct.pack_into(">I", other, 8, entry.address ^ 0x4)
        wrong.append(bytes(other))
        for payload in wrong:
            self.send(entry, payload + body)
        if body:
            self.send(entry, bytes(header) + body[:-4])
        self.send(entry, bytes(header) + body, self.foreign)
        self.send(entry, bytes(header) + body, self.other_port)

    # QUERIES FOR TESTS

    def program_requests(self):
        return [e for e in self.requests if e.source[0] != FOREIGN_ADDRESS]

    def executed(self, opcode=None, name=None):
        address = self.names[name] if name else None
        return [e for e in self.requests if e.outcome == "executed"
                and (opcode is None or e.opcode == opcode)
                and (address is None or e.covers(address))]

    def written(self, name):
        return [value for _, written_name, value in self.writes if written_name == name]


def reads_of(low, high=None):
    """Match READ requests whose first address lies in [low, high)."""
    high = low + 4 if high is None else high
    return lambda entry: entry.opcode == READ and low <= entry.address < high


def writes_of(address):
    return lambda entry: entry.opcode == WRITE and entry.address == address


def any_request(entry):
    return True
