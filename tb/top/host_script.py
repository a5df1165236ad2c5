import random

US = 1_000_000
TRACE_BASE = 0x1000_0000
COEF_BASE = 0x0010_0000
RECORD_WORDS = 2176
SAMPLE_WORDS = 1152
READ_WORDS = 256
SYMBOL_US = 46.08

STATUS_CODES = {"OK": 0, "STALE": 1, "IN_RESET": 2, "BAD_ADDRESS": 3, "BAD_REQUEST": 4, "BUSY": 5}
READ, WRITE = 1, 2
SOFT_BITS = {"rx": 0, "core": 1, "tx": 2, "eth": 3, "sdram": 4, "eth_rx": 5}

# REGISTER MAP
# name: address, access, domain, value while the device runs quietly, mask of that check
# The quiet value is the reset value for every register without live status bits,
# and the held change sums are 0 only until the first set is stored.
REGISTERS = {
    "ID":                (0x000, "R",  "eth",  0x64666478, 0xFFFFFFFF),
    "STATUS":            (0x004, "R",  "eth",  0x00000007, 0xFFFFFFFF),
    "SOFT_RESET":        (0x008, "W",  "eth",  0, 0xFFFFFFFF),
    "LINK_STATUS":       (0x100, "R",  "rx",   0x00007FFF, 0xFFFFFFFF),
    "FRAME_ERRORS_A":    (0x104, "R",  "rx",   0, 0xFFFFFFFF),
    "FRAME_ERRORS_B":    (0x108, "R",  "rx",   0, 0xFFFFFFFF),
    "FRAME_ERRORS_C":    (0x10C, "R",  "rx",   0, 0xFFFFFFFF),
    "LINK_CLEAR":        (0x110, "W",  "rx",   0, 0xFFFFFFFF),
    "TRAIN_LEN":         (0x200, "RW", "core", None, 0xFFFFFFFF),
    "HOLD":              (0x204, "RW", "core", 0, 0xFFFFFFFF),
    "WINDOW_LEN":        (0x208, "R",  "core", 128, 0xFFFFFFFF),
    "COEF_STATUS":       (0x20C, "R",  "core", 0, 0xF0000000),
    "COEF_CLEAR":        (0x210, "W",  "core", 0, 0xFFFFFFFF),
    "CORE_STATUS":       (0x214, "R",  "core", 0x00000007, 0x0000FFFF),
    "CORE_CLEAR":        (0x218, "W",  "core", 0, 0xFFFFFFFF),
    "AVG_SHIFT":         (0x21C, "RW", "core", 0, 0xFFFFFFFF),
    "UPDATE_COUNT_A":    (0x220, "R",  "core", 0, 0xFFFFFFFF),
    "UPDATE_COUNT_B":    (0x224, "R",  "core", 0, 0xFFFFFFFF),
    "UPDATE_COUNT_C":    (0x228, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_GAIN":       (0x22C, "RW", "core", 0x120, 0xFFFFFFFF),
    "CHANGE_COUNT_A":    (0x230, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_COUNT_B":    (0x234, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_COUNT_C":    (0x238, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_DIST_A":     (0x23C, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_DIST_B":     (0x240, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_DIST_C":     (0x244, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_NOISE_A":    (0x248, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_NOISE_B":    (0x24C, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_NOISE_C":    (0x250, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_REF_A":      (0x254, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_REF_B":      (0x258, "R",  "core", 0, 0xFFFFFFFF),
    "CHANGE_REF_C":      (0x25C, "R",  "core", 0, 0xFFFFFFFF),
    "TX_STATUS":         (0x300, "R",  "tx",   0, 0xFFFFFFFF),
    "FRAME_ABORTS":      (0x304, "R",  "tx",   0, 0xFFFFFFFF),
    "FRAME_RESYNCS":     (0x308, "R",  "tx",   0, 0xFFFFFFFF),
    "TX_CLEAR":          (0x30C, "W",  "tx",   0, 0xFFFFFFFF),
    "ETH_STATUS":        (0x400, "R",  "eth",  0x00000003, 0xFFFFFFFF),
    "ETH_DROPPED":       (0x404, "R",  "eth",  0, 0xFFFFFFFF),
    "ETH_UNDERRUNS":     (0x408, "R",  "eth",  0, 0xFFFFFFFF),
    "ETH_CLEAR":         (0x40C, "W",  "eth",  0, 0xFFFFFFFF),
    "TRACE_CTRL":        (0x500, "W",  "core", 0, 0xFFFFFFFF),
    "TRACE_TRIG_EN":     (0x504, "RW", "core", 0x03, 0xFFFFFFFF),
    "TRACE_TAP":         (0x508, "RW", "core", 0, 0xFFFFFFFF),
    "TRACE_POST":        (0x50C, "RW", "core", None, 0xFFFFFFFF),
    "TRACE_STATUS":      (0x510, "R",  "core", 0, 0xFFFFFFFF),
    "TRACE_TRIG_RECORD": (0x514, "R",  "core", 0, 0xFFFFFFFF),
    "TRACE_TRIG_SYMBOL": (0x518, "R",  "core", 0, 0xFFFFFFFF),
    "TRACE_VALID":       (0x51C, "R",  "core", 0, 0xFFFFFFFF),
    "TRACE_LAST_SYMBOL": (0x520, "R",  "core", 0, 0xFFFFFFFF),
}
ADDRESS = {name: entry[0] for name, entry in REGISTERS.items()}

# CHANGE_GAIN to CHANGE_REF_C in address order, read as one block
CHANGE_BLOCK = ["CHANGE_GAIN"] + [f"CHANGE_{kind}_{port}" for kind in ("COUNT", "DIST", "NOISE", "REF")
                                  for port in "ABC"]

# Addresses outside the map, one in each gap and past each region
UNUSED = [0x00C, 0x0FC, 0x114, 0x1FC, 0x260, 0x2FC, 0x310, 0x3FC, 0x410, 0x4FC, 0x524, 0x5FC, 0x600,
          0x000F_FFFC, 0x0013_0000, 0x0010_C000, 0x0011_C000, 0x0014_0000, 0x0FFF_FFFC, 0x1200_0000,
          0xFFFF_FFFC]

# Write-only registers and the value that is safe to write at any time
CLEARS = {"LINK_CLEAR": 1, "CORE_CLEAR": 1, "TX_CLEAR": 1, "ETH_CLEAR": 1}

# RW registers: (value written, value read back); the last pair restores the quiet value
RW_PATTERNS = {
    "TRAIN_LEN": [(8, 8), (16, 16), (5, 16), (0xFFFFFFE8, 8)],
    "HOLD": [(1, 1), (0xFFFFFFFE, 0)],
    "AVG_SHIFT": [(5, 5), (0xFFFFFFFA, 2)],
    "CHANGE_GAIN": [(0x1FF, 0x1FF), (0xFFFFFE00, 0), (0x155, 0x155)],
    "TRACE_TRIG_EN": [(0x3F, 0x3F), (0xFFFFFFC0, 0)],
    "TRACE_TAP": [(0x32, 0x32), (0x23, 0x22), (0xFFFFFFCC, 0)],
    "TRACE_POST": [(30, 30), (40, 39), (0xFFF, 39), (0xFFFFF005, 5)],    # 39 is TRACE_RECORDS - 1
}


def coef_address(p, q, bank, k=0, part=0):
    return COEF_BASE + (p << 16) + (q << 14) + (bank << 13) + 8 * k + 4 * part


def trace_address(word):
    return TRACE_BASE + 4 * word


# SCRIPT

class Script:
    """A host script and what its responses must show."""

    def __init__(self, seed, symbol_end, train_len, static=True, variant=None):
        self.lines = []
        self.variant = variant or {}        # host_variants entry of this run
        self.static = static                # no channel step in the case
        self.expect = {}
        self.checks = []
        self.windows = []
        self.rng = random.Random(seed)
        self.symbol_end = symbol_end
        self.train_len = train_len
        self.count = 0
        self.session = None
        self.seq = 0
        self.capture = None
        self.hold_start = None

    def label(self, tag):
        self.count += 1
        return f"{tag}.{self.count}"

    def emit(self, line):
        self.lines.append(line)

    # timing
    def at_symbol(self, symbol, after_us=0.0):
        at = (self.symbol_end(symbol) + after_us * US) / US
        self.emit(f"at {at:.3f}")
        return at

    def wait(self, us):
        self.emit(f"wait {us:g}")

    # sessions
    def new_session(self):
        self.session = self.rng.getrandbits(32) | 1
        self.seq = 0
        self.emit(f"session {self.session:08x}")
        return self.session

    def other_session(self):
        value = self.rng.getrandbits(32) | 1
        while value == self.session:
            value = self.rng.getrandbits(32) | 1
        return value

    def _expect(self, label, status="OK", **fields):
        entry = {"status": [status] if isinstance(status, str) else list(status)}
        entry.update(fields)
        self.expect[label] = entry

    # requests
    def read(self, address, count=1, tag="read", status="OK", **fields):
        label = self.label(tag)
        self.emit(f"read 0x{address:08x} {count} {label}")
        self._expect(label, status, op=READ, address=address, count=count, session=self.session,
                     seq=self.seq, **fields)
        if self.seq is not None:
            self.seq += 1
        return label

    def write(self, address, data, tag="write", status="OK", **fields):
        label = self.label(tag)
        self.emit(f"write 0x{address:08x} 0x{data & 0xFFFFFFFF:08x} {label}")
        self._expect(label, status, op=WRITE, address=address, count=1, session=self.session,
                     seq=self.seq, **fields)
        if self.seq is not None:
            self.seq += 1
        return label

    def raw(self, session, seq, op, count, address, data=0, tag="raw", status="OK", **fields):
        label = self.label(tag)
        self.emit(f"raw {session:08x} {seq} {op} {count} 0x{address:08x} 0x{data & 0xFFFFFFFF:08x} {label}")
        self._expect(label, status, op=op, address=address, count=count, session=session, seq=seq,
                     raw=True, **fields)
        return label

    def poll(self, address, mask, value, timeout_us, tag="poll", **fields):
        label = self.label(tag)
        self.emit(f"poll 0x{address:08x} 0x{mask:08x} 0x{value:08x} {timeout_us:g} {label}")
        self._expect(label, "OK", op=READ, address=address, count=1, poll=True, session=self.session,
                     seq=self.seq, value=[mask, value], **fields)
        self.seq = None                    # polls take an unknown number of sequence numbers
        return label

    def register(self, name, tag=None, **fields):
        return self.read(ADDRESS[name], 1, tag or name, **fields)

    def set_register(self, name, data, tag=None, **fields):
        return self.write(ADDRESS[name], data, tag or name, **fields)

    def check(self, kind, **fields):
        entry = {"type": kind}
        entry.update(fields)
        self.checks.append(entry)
        return entry

    def window(self, kind, start, stop=None, **fields):
        entry = {"kind": kind, "start_label": start, "stop_label": stop}
        entry.update(fields)
        self.windows.append(entry)

    def text(self):
        return "\n".join(self.lines) + "\n"


# BLOCKS
# Each block is a function of the script and its YAML parameters.

def block_start(script, params):
    """ARP, link and the first session. The device may still be waking up, so
    these requests may time out and be sent again."""
    label = script.label("arp")
    script.emit(f"arp {label}")
    script.check("arp", label=label, mac=params.get("mac", "02000000fd01"))
    script.new_session()
    script.poll(ADDRESS["ETH_STATUS"], 1, 1, params.get("link_timeout_us", 400), tag="link_up",
                timeouts=20)
    script.new_session()
    script.register("ID", value=[0xFFFFFFFF, 0x64666478], timeouts=5)


def block_registers(script, params):
    """Every register at its quiet value, in single reads and in one block read."""
    for name, (address, access, domain, quiet, mask) in REGISTERS.items():
        if name == "TRAIN_LEN":
            quiet = params.get("train_len", script.train_len)
        if name.startswith("UPDATE_COUNT_"):
            quiet = params.get("counts", [0, 0, 0])["ABC".index(name[-1])]
        if name == "TRACE_POST":
            quiet = post_reset(params)
        if name == "COEF_STATUS":
            script.register(name, value=coef_status_value(params))
            continue
        fields = {"value": [mask, quiet]}
        if name == "CORE_STATUS":
            fields["symbol_count"] = True
        if name == "STATUS" and params.get("clock_losses") is not None:
            fields["value"] = [0xFFFFFFFF, quiet | params["clock_losses"] << 8]
        script.register(name, **fields)
    words = [REGISTERS[name][3] for name in ("TRACE_CTRL", "TRACE_TRIG_EN", "TRACE_TAP")]
    words += [post_reset(params)] + [0] * 5
    script.read(ADDRESS["TRACE_CTRL"], len(words), "trace_block", words=words)


def post_reset(params):
    """TRACE_POST at reset: 1,927 of 3,855 records, half the buffer less the
    trigger record, which the design scales with TRACE_RECORDS."""
    return (params.get("trace_records", 40) - 1) // 2


def restart_bits(flags):
    """Restart flags of ports A, B and C as COEF_STATUS [27:25]."""
    return sum(int(flag) << p for p, flag in enumerate(flags)) << 25


def coef_status_value(params):
    """COEF_STATUS mask and value: version, valid and bank of the expected set,
    HOLD clear, upper bits zero, and the restart flags when the step gives them."""
    version = params.get("version")
    if version is None:
        mask, value = 0xF0100000, 0
    else:
        bank = params.get("bank")
        if bank is None:
            bank = version % 2
        mask, value = 0xF013FFFF, (bank << 17) | (int(version > 0) << 16) | version
    if params.get("restart") is not None:
        mask |= restart_bits([1, 1, 1])
        value |= restart_bits(params["restart"])
    return [mask, value]


def block_rw(script, params):
    """Every RW register written and read back, writes to read-only and unused
    addresses, and block reads that run into an unused address."""
    hold_start = None
    for name, patterns in RW_PATTERNS.items():
        quiet = {"TRAIN_LEN": script.train_len, "TRACE_POST": post_reset(params)}.get(name, REGISTERS[name][3])
        for data, readback in patterns:
            label = script.set_register(name, data)
            if name == "HOLD" and readback == 1:
                hold_start = label
            script.register(name, value=[0xFFFFFFFF, readback])
        last = script.set_register(name, quiet)
        script.register(name, value=[0xFFFFFFFF, quiet])
        if name == "HOLD":
            script.window("hold", hold_start, last)
    for name, data in CLEARS.items():
        script.set_register(name, data)
        script.register(name, value=[0xFFFFFFFF, 0])
    for name, (address, access, domain, quiet, mask) in REGISTERS.items():
        if access == "R":
            script.write(address, 0, f"ro_{name}", status="BAD_ADDRESS")
    script.write(coef_address(0, 0, 0), 0, "ro_coef", status="BAD_ADDRESS")
    script.write(TRACE_BASE, 0, "ro_trace", status="BAD_ADDRESS")
    buffer_end = params.get("trace_records", 40) * RECORD_WORDS
    script.read(trace_address(buffer_end - 2), 2, "trace_last")
    script.read(trace_address(buffer_end - 2), 3, "trace_past_end", status="BAD_ADDRESS")
    for address in UNUSED:
        script.read(address, 1, "unused", status="BAD_ADDRESS")
    script.write(UNUSED[0], 0, "unused_write", status="BAD_ADDRESS")
    script.read(ADDRESS["TRAIN_LEN"], 7, "core_block",
                words=[script.train_len, 0, 128, None, 0, None, 0])
    script.read(ADDRESS["AVG_SHIFT"], 4, "avg_block", words=[0] + params.get("counts", [0, 0, 0]))
    script.read(ADDRESS["CHANGE_GAIN"], len(CHANGE_BLOCK), "change_block",
                words=[REGISTERS["CHANGE_GAIN"][3]] + [0] * (len(CHANGE_BLOCK) - 1))
    script.read(ADDRESS["TRAIN_LEN"], 25, "core_block_end", status="BAD_ADDRESS")
    script.read(ADDRESS["LINK_STATUS"], 16, "rx_block_end", status="BAD_ADDRESS")
    script.new_session()


def block_requests(script, params):
    """Malformed requests, sessions, replay, loss, duplication and corruption."""
    post = ADDRESS["TRACE_POST"]

    # malformed requests in a session of their own
    own = script.other_session()
    script.raw(own, 0, READ, 1, ADDRESS["ID"], tag="bad_open", words=[0x64666478])
    script.raw(own, 1, 3, 1, ADDRESS["ID"], tag="bad_op3", status="BAD_REQUEST")
    script.raw(own, 2, 0, 1, ADDRESS["ID"], tag="bad_op0", status="BAD_REQUEST")
    script.raw(own, 3, WRITE, 2, post, 77, tag="bad_count2", status="BAD_REQUEST")
    script.raw(own, 4, WRITE, 0, post, 77, tag="bad_count0", status="BAD_REQUEST")
    script.raw(own, 5, READ, 1, 0x202, tag="bad_align", status="BAD_REQUEST")
    script.raw(own, 6, WRITE, 1, post + 2, 77, tag="bad_align_write", status="BAD_REQUEST")
    script.raw(own, 6, WRITE, 1, post + 2, 77, tag="bad_replay", status="BAD_REQUEST")
    script.raw(own, 7, READ, 1, post, tag="bad_unchanged", words=[post_reset(params)])

    # stale numbers and foreign sessions
    script.raw(own, 9, READ, 1, ADDRESS["ID"], tag="stale_skip", status="STALE")
    script.raw(own, 6, READ, 1, ADDRESS["ID"], tag="stale_old", status="STALE")
    script.raw(script.other_session(), 4, READ, 1, ADDRESS["ID"], tag="stale_foreign", status="STALE")

    # stale duplicate: write n, write n + 1, then n again and n + 1 with new data.
    # TRACE_POST values stay below the 40 records of the testbench, which the design clamps to.
    dup = script.other_session()
    script.raw(dup, 0, WRITE, 1, post, 30, tag="dup_write0")
    script.raw(dup, 1, WRITE, 1, post, 31, tag="dup_write1")
    script.raw(dup, 0, WRITE, 1, post, 30, tag="dup_late", status="STALE")
    script.raw(dup, 1, WRITE, 1, post, 32, tag="dup_replay")
    script.raw(dup, 2, READ, 1, post, tag="dup_value", words=[31])
    script.check("replay", label=find(script, "dup_replay"), stored=find(script, "dup_write1"))

    # restarted program: both sessions begin at sequence number 0
    first = script.other_session()
    second = script.other_session()
    script.raw(first, 0, WRITE, 1, post, 10, tag="restart_first")
    script.raw(second, 0, WRITE, 1, post, 20, tag="restart_second")
    script.raw(second, 1, READ, 1, post, tag="restart_value", words=[20])
    script.new_session()
    script.set_register("TRACE_POST", 11, tag="restart_normal_first")
    script.new_session()
    script.set_register("TRACE_POST", 21, tag="restart_normal_second")
    script.register("TRACE_POST", words=[21])

    # lost, duplicated and corrupted frames
    script.emit("lose")
    script.register("ID", tag="lost", words=[0x64666478], timeouts=1, need_timeout=True)
    script.emit("duplicate")
    script.set_register("TRACE_POST", 12, tag="duplicated", duplicates=True)
    script.register("TRACE_POST", words=[12])
    before = script.register("ETH_DROPPED", tag="dropped_before")
    script.emit("corrupt")
    script.register("ID", tag="corrupted", words=[0x64666478], timeouts=1, need_timeout=True)
    script.register("ETH_DROPPED", tag="dropped_after", delta=[before, 1, 0xFFFF])
    script.set_register("TRACE_POST", post_reset(params))


def find(script, tag):
    for label in script.expect:
        if label.rsplit(".", 1)[0] == tag:
            return label
    raise KeyError(tag)


def block_busy(script, params):
    """Trace readout while armed answers BUSY and leaves the capture running."""
    script.set_register("TRACE_TRIG_EN", 0)
    script.set_register("TRACE_CTRL", 1, tag="arm")
    script.register("TRACE_STATUS", value=[0xFFFFFFFF, 1])
    script.read(TRACE_BASE, 1, "busy", status="BUSY")
    script.read(TRACE_BASE + 4 * 1000, 256, "busy_block", status="BUSY")
    script.register("TRACE_STATUS", value=[0xFFFFFFFF, 1])
    script.set_register("TRACE_CTRL", 4, tag="stop")
    # The stop waits for the current record and its tones, which leave the
    # canceller up to 92 us after the samples, so it can take about 140 us.
    script.poll(ADDRESS["TRACE_STATUS"], 0x3, 0x3, 200, tag="stopped")
    script.new_session()
    script.read(TRACE_BASE, 256, "after_stop")
    script.set_register("TRACE_TRIG_EN", REGISTERS["TRACE_TRIG_EN"][3])


def block_eth_reset(script, params):
    """SOFT_RESET of eth answers first, then clears the session and the store."""
    session, seq = script.session, script.seq
    script.set_register("SOFT_RESET", 1 << SOFT_BITS["eth"], tag="reset_eth")
    script.wait(params.get("recover_us", 40))
    script.raw(session, seq + 1, READ, 1, ADDRESS["ID"], tag="after_eth_stale", status="STALE", timeouts=3)
    script.new_session()
    script.register("ID", tag="after_eth_open", words=[0x64666478], timeouts=3)
    script.register("ETH_DROPPED", tag="after_eth_dropped", value=[0xFFFFFFFF, 0])
    script.register("ETH_STATUS", value=[0x2, 0x2])


def block_coefficients(script, params):
    """Every port's and source's response in the active bank, with the check
    procedure of two COEF_STATUS reads around the bank read."""
    version = params["version"]
    bank = version % 2
    words = params.get("words", 2048)
    for p in params.get("ports", [0, 1, 2]):
        for q in params.get("sources", [0, 1, 2]):
            before = script.register("COEF_STATUS", tag=f"coef_before_{p}{q}",
                                     value=coef_status_value({"version": version}))
            reads = []
            for first in range(0, words, READ_WORDS):
                count = min(READ_WORDS, words - first)
                reads.append(script.read(coef_address(p, q, bank) + 4 * first, count, f"coef_{p}{q}",
                                         coef=[p, q, bank, first]))
            after = script.register("COEF_STATUS", tag=f"coef_after_{p}{q}")
            script.check("coef_set", before=before, after=after, reads=reads, p=p, q=q,
                         version=version, mode="check")


def block_coef_across_swap(script, params):
    """A bank read that meets the swap of the next set, then the HOLD procedure."""
    version = params["version"]
    bank = version % 2
    p, q = params.get("port", 1), params.get("source", 2)
    script.new_session()
    script.poll(ADDRESS["COEF_STATUS"], 0xC0000, 0x40000, params.get("poll_us", 900), tag="writing")
    script.new_session()
    script.wait(params.get("wait_us", 340))
    before = script.register("COEF_STATUS", tag="across_before", value=coef_status_value({"version": version}))
    reads = []
    for repeat in range(params.get("repeats", 3)):
        for first in range(0, 2048, READ_WORDS):
            reads.append(script.read(coef_address(p, q, bank) + 4 * first, READ_WORDS, "across",
                                     coef=[p, q, bank, first]))
    after = script.register("COEF_STATUS", tag="across_after",
                            value=coef_status_value({"version": version + 1}))
    script.check("coef_set", before=before, after=after, reads=reads, p=p, q=q, version=version,
                 mode="across_swap")
    block_coef_hold(script, {"version": version + 1, "port": p, "source": q})


def block_coef_hold(script, params):
    """Read one response under HOLD."""
    version = params["version"]
    bank = version % 2
    p, q = params.get("port", 0), params.get("source", 0)
    start = script.set_register("HOLD", 1, tag="hold_set")
    before = script.register("COEF_STATUS", tag="hold_before",
                             value=[0xF013FFFF | 1 << 20, (bank << 17) | 1 << 20 | 1 << 16 | version])
    reads = []
    for first in range(0, 2048, READ_WORDS):
        reads.append(script.read(coef_address(p, q, bank) + 4 * first, READ_WORDS, "hold_read",
                                 coef=[p, q, bank, first]))
    stop = script.set_register("HOLD", 0, tag="hold_clear")
    script.window("hold", start, stop)
    script.check("coef_set", before=before, after=None, reads=reads, p=p, q=q, version=version, mode="hold")


def block_train_len(script, params):
    """TRAIN_LEN written before a run that must use it."""
    script.set_register("TRAIN_LEN", params["value"], tag=f"train_len_{params['value']}")
    script.register("TRAIN_LEN", value=[0xFFFFFFFF, params["value"]])


def block_wait_version(script, params):
    """Poll COEF_STATUS until the set is in use, then check the whole word."""
    version = params["version"]
    script.poll(ADDRESS["COEF_STATUS"], 0x1FFFF, 0x10000 | version, params.get("timeout_us", 900),
                tag=f"version_{version}")
    script.new_session()
    script.register("COEF_STATUS", tag=f"in_use_{version}",
                    value=coef_status_value({"version": version, "bank": params.get("bank")}))


def block_hold_reset(script, params):
    """HOLD set before a core reset must stay set, and keep the next set out
    of the subtractor until it is cleared."""
    version = params["version"]
    start = script.set_register("HOLD", 1, tag="hold_keep")
    core = script.set_register("SOFT_RESET", 1 << SOFT_BITS["core"], tag="reset_core_hold")
    script.window("core", core)
    script.wait(20)
    script.register("HOLD", tag="hold_after_reset", value=[0xFFFFFFFF, 1])
    mask, value = coef_status_value({"version": version})
    script.register("COEF_STATUS", tag="hold_version_kept", value=[mask, value | 1 << 20])
    for name, mask, value in params.get("after", []):
        script.register(name, tag=f"hold_after_{name.lower()}", value=[mask, value])
    for name, value in params.get("writes", []):
        script.set_register(name, value, tag=f"hold_write_{name.lower()}")
    script.at_symbol(params["ready_symbol"])
    script.register("COEF_STATUS", tag="hold_ready",
                    value=[0xF01FFFFF, 2 << 18 | 1 << 20 | (version % 2) << 17 | 1 << 16 | version])
    script.at_symbol(params["ready_symbol"] + 2)
    script.register("COEF_STATUS", tag="hold_still",
                    value=[0xF01FFFFF, 2 << 18 | 1 << 20 | (version % 2) << 17 | 1 << 16 | version])
    stop = script.set_register("HOLD", 0, tag="hold_release")
    script.window("hold", start, stop)
    script.new_session()
    script.poll(ADDRESS["COEF_STATUS"], 0xFFFF, version + 1, 200, tag="hold_swapped")
    script.new_session()
    script.check("swap_after", release=stop, swapped=find(script, "hold_swapped"), limit_us=110)


# TRACE_TRIG_EN of each trigger kind, none for a capture that only a stop ends
TRIGGER_ENABLE = {"none": 0, "trig_in": 1, "host": 2, "swap": 4, "idle": 8, "port_stop": 16, "run_start": 32}


def block_capture_arm(script, params):
    """Arm a capture and trigger it when the trigger comes from the host, or
    stop it from the host at `stop_symbol`."""
    tap = params.get("port", 0) | params.get("sample_tap", 0) << 4 | params.get("tone_tap", 0) << 5
    trigger = params["trigger"]
    enable = TRIGGER_ENABLE[trigger]
    post = params.get("post", 2)
    script.set_register("TRACE_TAP", tap)
    script.set_register("TRACE_TRIG_EN", enable)
    script.set_register("TRACE_POST", post)
    arm = script.set_register("TRACE_CTRL", 1, tag="arm")
    script.register("TRACE_STATUS", tag="armed", value=[0xFFFFFFFF, 1])
    # trig_in before the first record is ignored, so the pin waits one symbol
    # and 10 us past the arm even when the arm itself came late.
    if trigger == "trig_in":
        script.wait(SYMBOL_US + 10)
    if "trigger_symbol" in params:
        script.at_symbol(params["trigger_symbol"], params.get("trigger_after_us", 0.0))
    event = None
    if trigger == "trig_in":
        script.emit("trig 1")
        event = script.register("TRACE_STATUS", tag="after_trig_in")
        script.wait(2)
        script.emit("trig 0")
    elif trigger == "host":
        event = script.set_register("TRACE_CTRL", 2, tag="host_trigger")
    stop = None
    if "stop_symbol" in params:
        script.at_symbol(params["stop_symbol"], params.get("stop_after_us", 0.0))
        stop = script.set_register("TRACE_CTRL", 4, tag="host_stop")
    script.capture = {"arm": arm, "event": event, "trigger": trigger, "post": post, "tap": tap,
                      "trigger_symbol": params.get("trigger_symbol"), "stop": stop}


def block_capture_end(script, params):
    """Wait for the capture to stop, read its registers and records."""
    capture = script.capture
    script.new_session()
    script.poll(ADDRESS["TRACE_STATUS"], 0x3, 0x3, params.get("timeout_us", 400), tag="stopped")
    script.new_session()
    labels = {name: script.register(name, tag=f"capture_{name.lower()}")
              for name in ("TRACE_STATUS", "TRACE_TRIG_RECORD", "TRACE_TRIG_SYMBOL", "TRACE_VALID",
                           "TRACE_LAST_SYMBOL")}
    spans = [tuple(span) for span in params["words"]] if "words" in params else None
    reads = read_records(script, params.get("records", []), spans)
    script.check("capture", registers=labels, reads=reads, records=params.get("trace_records", 40),
                 stopped_by=params.get("stopped_by"), **capture)
    if params.get("rates"):
        script.check("rates", readout=reads)


def block_capture(script, params):
    block_capture_arm(script, params)
    block_capture_end(script, params)


def read_records(script, records, words=None):
    """Whole records, or the given word spans of each (first, count)."""
    labels = []
    spans = words or [(0, RECORD_WORDS)]
    for record in records:
        for first, count in spans:
            word = record * RECORD_WORDS + first
            end = word + count
            while word < end:
                size = min(READ_WORDS, end - word)
                labels.append(script.read(trace_address(word), size, f"record{record}", trace=word))
                word += size
    return labels


def block_soft_reset(script, params):
    """One domain reset alone over the host, with reads around it."""
    domain = params["domain"]
    if domain == "eth":
        block_eth_reset(script, params)
        return
    label = script.set_register("SOFT_RESET", 1 << SOFT_BITS[domain], tag=f"reset_{domain}",
                                timeouts=3 if domain == "eth_rx" else 0)
    script.window(domain, label)
    script.check("soft_reset", domain=domain, label=label)
    if domain == "eth_rx":
        script.register("ID", tag="after_eth_rx", words=[0x64666478], timeouts=3)
    script.wait(params.get("settle_us", 20))
    for name, mask, value in params.get("after", []):
        script.register(name, tag=f"after_{domain}_{name.lower()}", value=[mask, value])


def block_in_reset(script, params):
    """Reads inside a reset that the testbench holds long, each IN_RESET."""
    script.at_symbol(params["symbol"], params["after_us"])
    for name in params["registers"]:
        if name == "TRACE_BUFFER":
            script.read(TRACE_BASE, 1, "in_reset_trace", status="IN_RESET")
        elif str(name).startswith("0x") or isinstance(name, int):
            script.read(int(str(name), 0), 1, "in_reset_address", status="IN_RESET")
        else:
            script.register(name, tag=f"in_reset_{name.lower()}", status="IN_RESET")
    if params.get("status_bit") is not None:
        bit = params["status_bit"]
        script.register("STATUS", tag="status_in_reset", value=[1 << bit, 1 << bit])


def block_reads(script, params):
    """Plain register reads with expected values, and fields that must not be zero."""
    for item in params.get("registers", []):
        name, mask, value = item[:3]
        status = item[3] if len(item) > 3 else "OK"
        script.register(name, value=[mask, value], status=status)
    for name, *masks in params.get("nonzero", []):
        script.register(name, nonzero=masks)


def block_writes(script, params):
    for name, value in params["registers"]:
        script.set_register(name, value)


def block_same(script, params):
    """Read registers again and require the value of an earlier read."""
    for name, tag, mask in params["registers"]:
        script.register(name, same=[find(script, tag), mask])


def block_rates(script, params):
    script.check("rates", **params)


def block_counts(script, params):
    """UPDATE_COUNT_A to _C between two COEF_STATUS reads. The counts must be
    those of model set `set` (the version by default), those of the last symbol
    with `final`, or the list `counts`. The restart flags in COEF_STATUS are
    compared with `restart`, or with the model's last symbol with `final`."""
    before = script.register("COEF_STATUS", tag="counts_status")
    counts = [script.register(f"UPDATE_COUNT_{port}", tag=f"count_{port}") for port in "ABC"]
    after = script.register("COEF_STATUS", tag="counts_status")
    script.check("counts", before=before, after=after, counts=counts, version=params.get("version"),
                 set=params.get("set", params.get("version")), final=bool(params.get("final")),
                 restart=params.get("restart"), expect=params.get("counts"))

    # The last count read of a case also reads the change counts, which must
    # be 0 on a static channel whatever the model says.
    if params.get("final"):
        changes = [script.register(f"CHANGE_COUNT_{port}", tag=f"change_count_{port}") for port in "ABC"]
        script.check("change_final", counts=changes, static=script.static)


def block_change(script, params):
    """CHANGE_GAIN, the change counts and the held sums in one block read
    between two COEF_STATUS reads. The sums must be those of model set `set`
    (0 for the power-on zeros) and `expect_change` the model's decisions on
    that set. The counts are the model's decisions summed from set `from_set`
    (1 by default) to `set`, or `counts`, or with `final` those of the last
    symbol. `outcomes` lists the results that a testbench trigger around the
    decision may legally give."""
    before = script.register("COEF_STATUS", tag="change_status")
    block = script.read(ADDRESS["CHANGE_GAIN"], len(CHANGE_BLOCK), "change_read")
    after = script.register("COEF_STATUS", tag="change_status")
    script.check("change", before=before, after=after, read=block, version=params.get("version"),
                 set=params.get("set"), expect_change=params.get("expect_change"),
                 from_set=params.get("from_set", 1), counts=params.get("counts"),
                 final=bool(params.get("final")), gain=params.get("gain", REGISTERS["CHANGE_GAIN"][3]),
                 outcomes=params.get("outcomes"), static=script.static)


def block_hold(script, params):
    """HOLD set or cleared on its own. Frames may carry the hold bit from the
    set to three symbols after the clear."""
    label = script.set_register("HOLD", int(params["value"]), tag="hold")
    if params["value"]:
        script.hold_start = label
    else:
        script.window("hold", script.hold_start, label)


# Registers read in the first clock after a domain reset, none with a side effect
FIRST_ADDRESS = {"rx": ADDRESS["LINK_STATUS"], "core": ADDRESS["WINDOW_LEN"], "tx": ADDRESS["TX_STATUS"],
                 "sdram": TRACE_BASE}


def block_first_access(script, params):
    """Reads of one domain while the testbench holds its reset and lets it go in
    the clock of one read's decision. The wait before each read grows by 11 ns,
    so the frames arrive at every phase of the domain clock."""
    domain = params["domain"]
    for k in range(params["tries"]):
        script.wait(round(1 + 0.011 * k, 3))
        script.read(FIRST_ADDRESS[domain], 1, f"first_{domain}", status=["OK", "IN_RESET"])


def block_first_clock(script, params):
    script.check("first_clock", domains=params["domains"])


# Frames that the host model spoils, each to be dropped without an answer
BAD_FRAMES = ["ethertype", "mac", "ihl", "fragment", "protocol", "ip", "port", "checksum", "ip_length",
              "udp_length", "arp"]


def block_dropped_frames(script, params):
    """Frames with one wrong header field, sent under a session of their own at
    sequence number 0, so that a frame the device took would be answered. Each
    must be dropped and counted once in ETH_DROPPED."""
    kinds = params.get("kinds", BAD_FRAMES)
    before = script.register("ETH_DROPPED", tag="dropped_first")
    script.new_session()
    labels = []
    for kind in kinds:
        label = script.label(f"bad_{kind}")
        script.emit(f"bad {kind} {label}")
        script.wait(params.get("wait_us", 10))
        labels.append(label)
    script.check("dropped", session=script.session, labels=labels)
    script.new_session()
    script.register("ETH_DROPPED", tag="dropped_counted", delta=[before, len(kinds), 0xFFFFFFFF])


def block_eth_clear(script, params):
    """ETH_CLEAR with [0] clear keeps both counters, with [0] set it clears them."""
    dropped = script.register("ETH_DROPPED", tag="clear_before", nonzero=[0xFFFF])
    script.register("ETH_UNDERRUNS", tag="underruns_before", value=[0xFFFFFFFF, 0])
    script.set_register("ETH_CLEAR", 0xFFFFFFFE, tag="clear_zero")
    script.register("ETH_DROPPED", tag="clear_kept", same=[dropped, 0xFFFFFFFF])
    script.register("ETH_CLEAR", tag="clear_reads_zero", value=[0xFFFFFFFF, 0])
    script.set_register("ETH_CLEAR", 1, tag="clear_one")
    script.read(ADDRESS["ETH_STATUS"], 4, "eth_cleared", words=[0x3, 0, 0, 0])


# Access that each domain's reset cuts while it waits: (write, address, count, data)
CUT_ACCESS = {
    "rx": (False, ADDRESS["LINK_STATUS"], 1, 0),
    "core": (False, COEF_BASE, 4, 0),
    "tx": (True, ADDRESS["TX_CLEAR"], 1, 1),
    "sdram": (False, TRACE_BASE, READ_WORDS, 0),
}


def block_cut_access(script, params):
    """The testbench arms a cut 2 us before this step and asserts the domain's
    reset while the first access to it waits. That access must answer IN_RESET,
    and the domain must answer OK once the reset is over."""
    domain = params["domain"]
    write, address, count, data = CUT_ACCESS[domain]
    script.wait(2)
    if write:
        label = script.write(address, data, f"cut_{domain}", status="IN_RESET")
    else:
        label = script.read(address, count, f"cut_{domain}", status="IN_RESET")
    script.check("cut", domain=domain, label=label)
    script.wait(params.get("hold_us", 5) + params.get("settle_us", 10))
    if domain == "sdram":
        script.read(TRACE_BASE, 1, "after_cut_sdram")
    for name, mask, value in params.get("after", []):
        script.register(name, tag=f"after_cut_{domain}", value=[mask, value])


def block_coef_clear(script, params):
    """COEF_CLEAR over the host sets the version to 0 and clears valid, and the
    bank select stays. The lanes send NO_COEF idle frames from then on."""
    version = params["version"]
    bank = (version % 2) << 17
    script.register("COEF_STATUS", tag="clear_coef_before", value=[0x3FFFF, bank | 1 << 16 | version])
    label = script.set_register("COEF_CLEAR", 1)
    script.window("coef_clear", label)
    script.register("COEF_STATUS", tag="coef_cleared", value=[0x3FFFF, bank])


def block_eth_traffic(script, params):
    """Requests of one run's variant before an eth reset, then ETH_CLEAR, with
    ETH_DROPPED 0 after it."""
    params = {**params, **script.variant}
    script.new_session()
    for _ in range(params.get("id_reads", 1)):
        script.register("ID", tag="traffic_id", words=[0x64666478])
    if params.get("hold_write"):
        script.set_register("HOLD", 0, tag="traffic_hold")
    script.set_register("ETH_CLEAR", 1, tag="traffic_clear")
    script.register("ETH_DROPPED", tag="traffic_dropped", value=[0xFFFFFFFF, 0])


def block_eth_recovered(script, params):
    """A new session once eth is out of its reset and the PHY sends again. The
    reset cleared ETH_DROPPED, and nothing the host sent before it may count."""
    script.new_session()
    script.register("ETH_DROPPED", tag="recovered_dropped", value=[0xFFFFFFFF, 0],
                    timeouts=params.get("timeouts", 0))
    script.register("ID", tag="recovered_id", words=[0x64666478])
    script.register("ETH_DROPPED", tag="recovered_dropped", value=[0xFFFFFFFF, 0])


BLOCKS = {
    "start": block_start, "registers": block_registers, "rw": block_rw, "requests": block_requests,
    "busy": block_busy, "eth_reset": block_eth_reset, "coefficients": block_coefficients,
    "coef_across_swap": block_coef_across_swap, "coef_hold": block_coef_hold,
    "train_len": block_train_len, "wait_version": block_wait_version, "hold_reset": block_hold_reset,
    "capture": block_capture, "capture_arm": block_capture_arm, "capture_end": block_capture_end,
    "soft_reset": block_soft_reset, "in_reset": block_in_reset,
    "reads": block_reads, "writes": block_writes, "same": block_same, "rates": block_rates,
    "first_access": block_first_access, "first_clock": block_first_clock,
    "dropped_frames": block_dropped_frames, "eth_clear": block_eth_clear, "cut_access": block_cut_access,
    "coef_clear": block_coef_clear,
    "counts": block_counts, "hold": block_hold, "change": block_change,
    "eth_traffic": block_eth_traffic, "eth_recovered": block_eth_recovered,
}


def build(host, seed, symbol_end, train_len, static=True, variant=None):
    """Host script and expectations from the host section of a case."""
    script = Script(seed, symbol_end, train_len, static, variant)
    script.emit(f"at {host.get('start_us', 40):.3f}")
    for step in host["steps"]:
        kind, params = next(iter(step.items()))
        params = dict(params or {})
        if "symbol" in params and kind not in ("in_reset",):
            script.at_symbol(params["symbol"], params.get("after_us", 0.0))
        if kind not in BLOCKS:
            raise SystemExit(f"unknown host step {kind}")
        script.emit(f"mark {kind}")
        BLOCKS[kind](script, params)
    script.emit("mark end")
    return script
