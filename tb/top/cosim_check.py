import argparse
import json
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_host import CountMap, Report, lane_frames, symbol_times     # noqa: E402
from model import fixed                                                # noqa: E402
from scenario import RECOVERY                                          # noqa: E402

US = 1_000_000
SYMBOL_PS = 46_080_000
TAG_PS = 47_400_000                  # tag of a symbol in coef_ctrl after its last sample at the pins
# A write that arrives this far before or after a tag cannot be placed. The
# bridge holds such writes back until the window has passed.
BEFORE_TAG_PS = 6 * US
AFTER_TAG_PS = 3 * US
READ, WRITE = 1, 2
OK = 0
COEF_BASE = 0x0010_0000
TRACE_RECORDS = 40                   # tb_top build parameter
CHANGE_GAIN_RESET = 0x120
SAMPLE_WORDS, TONE_WORDS = 1152, 1024

# Fields that follow the running device rather than its reset: with the forwarded
# clock running both PLLs lock, and the program's own session opens the link.
LIVE_FIELDS = {
    "STATUS": (0x0000_0007, 0x0000_0007),
    "ETH_STATUS": (0x0000_0003, 0x0000_0003),
}

# Values that the device makes of a write, by register.
COERCE = {
    "TRAIN_LEN": lambda old, new: new & 0x1F if new & 0x1F in (4, 8, 16) else old,
    "TRACE_TAP": lambda old, new: (new & 0x30) | (old & 3 if new & 3 == 3 else new & 3),
    "TRACE_POST": lambda old, new: min(new & 0xFFF, TRACE_RECORDS - 1),
}
FIELD_MASKS = {"TRAIN_LEN": 0x1F, "HOLD": 0x1, "AVG_SHIFT": 0x7, "CHANGE_GAIN": 0x1FF, "TRACE_TRIG_EN": 0x3F,
               "TRACE_TAP": 0x33, "TRACE_POST": 0xFFF}


# BRIDGE LOG

class LogError(Exception):
    pass


def read_bridge_log(path, report):
    log = defaultdict(list)
    if not Path(path).exists():
        report.fail("log", f"no {path}")
        return log
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            kind, at = fields[0], int(fields[1])
            if kind == "req":
                entry = {"ps": at, "arrival": int(fields[2]), "session": int(fields[3], 16),
                         "seq": int(fields[4]), "op": int(fields[5]), "count": int(fields[6]),
                         "address": int(fields[7], 16), "data": None if fields[8] == "-" else int(fields[8], 16),
                         "fate": fields[9]}
            elif kind == "rsp":
                words = [int(word, 16) for word in fields[10:]]
                entry = {"ps": at, "arrival": int(fields[2]), "session": int(fields[3], 16),
                         "seq": int(fields[4]), "op": int(fields[5]), "status": int(fields[6]),
                         "address": int(fields[7], 16), "fate": fields[9], "words": words}
                if int(fields[8]) != len(words):
                    raise LogError(f"{fields[8]} words announced, {len(words)} follow")
            elif kind == "go":
                entry = {"ps": at, "offset": int(fields[2]), "bit": int(fields[3])}
            elif kind in ("open", "ready", "finish", "time"):
                entry = {"ps": at}
            elif kind == "end":
                entry = {"ps": at, "reason": fields[2]}
            elif kind == "reset":
                entry = {"ps": at, "domain": fields[2], "length_ns": int(fields[3])}
            elif kind == "fault":
                entry = {"ps": at, "kind": fields[2], "arrival": int(fields[3])}
            elif kind == "defer":
                entry = {"ps": at, "arrival": int(fields[2]), "until": int(fields[3])}
            elif kind == "park":
                entry = {"ps": at, "arrival": int(fields[2])}
            elif kind == "yield":
                entry = {"ps": at}
            elif kind == "error":
                entry = {"ps": at, "text": " ".join(fields[2:])}
            else:
                raise LogError(f"unknown line kind {kind}")
        except (IndexError, ValueError, LogError) as problem:
            report.fail("log", f"bridge.log line {number} cannot be read: {line.strip()!r} ({problem})")
            continue
        log[kind].append(entry)
    for entry in log["error"]:
        report.fail("bridge", f"{entry['ps'] / US:.3f} us: {entry['text']}")
    return log


def exchanges(log):
    """One entry per request that reached the device, in order, with the first
    response of its session and sequence number, delivered or not."""
    responses = defaultdict(list)
    for entry in log["rsp"]:
        responses[(entry["session"], entry["seq"])].append(entry)
    done, result = set(), []
    for request in log["req"]:
        key = (request["session"], request["seq"])
        if request["fate"] != "sent" or key in done:
            continue
        done.add(key)
        answers = responses.get(key, [])
        item = dict(request)
        item["response"] = answers[0] if answers else None
        result.append(item)
    return result


# REGISTER MAP

def register_map(path=ROOT / "doc" / "interface.rst"):
    """Address to name, access and reset value, from the interface's Register map table."""
    lines = open(path).read().split("\n")
    start = lines.index("Register map")
    table = {}
    rows = re.compile(r"^(0x[0-9A-Fa-f_]+)\s+(\S+)\s+(R|W|RW)\s+(\S+)\s+(\S+)")
    for line in lines[start:]:
        if line.startswith("Coefficient readback"):
            break
        match = rows.match(line)
        if not match:
            continue
        address, name, access, domain, reset = match.groups()
        if reset == "none":
            continue
        table[int(address.replace("_", ""), 16)] = {"name": name, "access": access, "domain": domain,
                                                    "reset": int(reset.replace(",", ""), 0)}
    if len(table) < 40:
        raise SystemExit(f"only {len(table)} registers found in the Register map of {path}")
    return table


def build_resets(table, train_len):
    values = {address: entry["reset"] for address, entry in table.items()}
    names = {entry["name"]: address for address, entry in table.items()}
    values[names["TRAIN_LEN"]] = train_len
    values[names["CHANGE_GAIN"]] = CHANGE_GAIN_RESET
    values[names["TRACE_POST"]] = (TRACE_RECORDS - 1) // 2
    return values


def register_reads(items):
    """(time, address, value) of every register word read OK, multi-word reads split."""
    for item in items:
        response = item["response"]
        if item["op"] != READ or response is None or response["status"] != OK or item["address"] >= COEF_BASE:
            continue
        for index, word in enumerate(response["words"]):
            yield item["ps"], item["address"] + 4 * index, word


def check_reset_values(items, go_ps, table, train_len, report):
    resets = build_resets(table, train_len)
    written = {item["address"] for item in items if item["op"] == WRITE and item["ps"] < go_ps}
    first_write = {}
    for item in items:
        if item["op"] == WRITE:
            first_write.setdefault(item["address"], item["ps"])
    seen = set()
    for at, address, value in register_reads(items):
        if at >= go_ps or address not in table or at > first_write.get(address, at + 1):
            continue
        entry = table[address]
        want = 0 if entry["access"] == "W" else resets[address]
        mask = 0xFFFF_FFFF
        if entry["name"] in LIVE_FIELDS:
            live_mask, live_value = LIVE_FIELDS[entry["name"]]
            if value & live_mask != live_value:
                report.fail("reset", f"{entry['name']}: {value:#010x}, live fields {live_mask:#x} should read "
                                     f"{live_value:#x}")
            mask &= ~live_mask
        seen.add(address)
        if value & mask != want & mask:
            report.fail("reset", f"{entry['name']} read {value:#010x} before the lanes started, reset value "
                                 f"{want:#010x}")
    missing = [table[a]["name"] for a in sorted(table) if a not in seen and a not in written]
    if missing:
        report.fail("reset", f"not read before the lanes started: {' '.join(missing)}")
    return len(seen)


def check_readback(items, table, report, required):
    """Every RW register written OK must read back as the device makes the value."""
    names = {address: entry["name"] for address, entry in table.items()}
    value_now = {}
    pending = {}
    checked = set()
    for at, address, value in sorted(register_reads(items), key=lambda read: read[0]):
        value_now.setdefault(address, value)
    ordered = []
    for item in items:
        response = item["response"]
        if response is None or response["status"] != OK:
            continue
        if item["op"] == WRITE:
            ordered.append(("write", item["ps"], item["address"], item["data"]))
        elif item["op"] == READ and item["address"] < COEF_BASE:
            for index, word in enumerate(response["words"]):
                ordered.append(("read", item["ps"], item["address"] + 4 * index, word))
    state = {}
    for kind, at, address, value in ordered:
        name = names.get(address)
        if name not in FIELD_MASKS:
            continue
        mask = FIELD_MASKS[name]
        if kind == "write":
            old = state.get(address, value_now.get(address, 0))
            new = COERCE[name](old, value) if name in COERCE else value
            pending[address] = new & mask
            state[address] = new & mask
        else:
            if address in pending:
                if value & mask != pending[address]:
                    report.fail("readback", f"{name}: wrote {pending.pop(address):#x}, read {value & mask:#x}")
                else:
                    checked.add(name)
                    pending.pop(address)
            state[address] = value & mask
    for name in required:
        if name not in checked:
            report.fail("readback", f"{name} was never written and read back")
    return len(checked)


# PLACEMENT OF WRITES IN THE MODEL'S RUN

def tag_times(times):
    return {s: at + TAG_PS for s, at in times.items()}


def placed_symbol(tags, at, after_tag):
    """With after_tag, the last symbol whose tag came before the time, otherwise
    the first whose tag comes after it. None when a tag lies within the margin."""
    if any(tag - BEFORE_TAG_PS <= at < tag + AFTER_TAG_PS for tag in tags.values()):
        return None
    later = [s for s, tag in sorted(tags.items()) if tag > at]
    if after_tag:
        earlier = [s for s, tag in sorted(tags.items()) if tag < at]
        return earlier[-1] if earlier else -1
    return later[0] if later else max(tags) + 1


def place_writes(log, times, report):
    """Model keys and lane windows for the program's writes and the driver's
    resets, placed by their arrival at the device."""
    items = exchanges(log)
    go_ps = log["go"][0]["ps"] if log["go"] else None
    if go_ps is None or not times:
        report.fail("place", "no go line or no symbol times, so no write can be placed")
        return {}, []
    tags = tag_times(times)
    placement = defaultdict(list)
    windows = []
    hold_on = None

    def undecided(what, at):
        report.fail("place", f"{what} at {at / US:.3f} us lies too close to a tag, so the model's run cannot be "
                             "decided")

    for item in items:
        response = item["response"]
        if item["op"] != WRITE or response is None or response["status"] != OK:
            continue
        at, address, value = item["ps"], item["address"], item["data"]
        before = at < go_ps
        if address == 0x200:
            if value & 0x1F not in (4, 8, 16):
                continue
            s = 0 if before else placed_symbol(tags, at, False)
            if s is None:
                undecided("TRAIN_LEN write", at)
            else:
                placement["train_len_writes"].append({"symbol": max(s, 0), "value": value & 0x1F})
        elif address in (0x21C, 0x22C):
            key = "avg_shift" if address == 0x21C else "change_gain"
            mask = 0x7 if address == 0x21C else 0x1FF
            if before:
                placement[key] = value & mask
                continue
            s = placed_symbol(tags, at, True)
            if s is None:
                undecided(f"{key.upper()} write", at)
            else:
                placement[key + "_writes"].append({"symbol": max(s, 0), "value": value & mask})
        elif address == 0x210 and value & 1:
            if before:
                continue
            s = placed_symbol(tags, at, False)
            if s is None:
                undecided("COEF_CLEAR", at)
            else:
                placement["coef_clears"].append({"symbol": s})
        elif address == 0x204:
            if value & 1 and hold_on is None:
                hold_on = at
            elif not value & 1 and hold_on is not None:
                placement["hold_spans"].append([hold_on, at, before])
                windows.append({"kind": "host_hold", "start": hold_on, "end": at + 3 * SYMBOL_PS, "hold": True})
                hold_on = None
        elif address == 0x008:
            for bit, domain in enumerate(("rx", "core", "tx")):
                if value >> bit & 1:
                    reset_window(placement, windows, tags, domain, at, 1000, report)
    if hold_on is not None:
        report.fail("place", f"HOLD set at {hold_on / US:.3f} us and never cleared")
    for entry in log["reset"]:
        reset_window(placement, windows, tags, entry["domain"], entry["ps"], entry["length_ns"], report)
    placement["hold_spans"] = [span for span in placement.get("hold_spans", []) if not span[2]]
    return {key: value for key, value in placement.items() if value != []}, windows


def reset_window(placement, windows, tags, domain, at, length_ns, report):
    if domain == "core":
        s = placed_symbol(tags, at, False)
        if s is None:
            report.fail("place", f"core reset at {at / US:.3f} us lies within a tag's margin")
        else:
            placement["restarts"].append({"symbol": s})
    if domain in RECOVERY:
        symbols, flags = RECOVERY[domain]
        window = {"kind": f"host_{domain}", "start": at, "end": at + length_ns * 1000 + 2 * US + symbols * SYMBOL_PS}
        window.update({flag: True for flag in flags})
        windows.append(window)


def rtl_handover(run_dir):
    """(time, event, version) of every set turned READY and every swap that
    coef.txt of the RTL logs, a swap with the version it takes into use."""
    path = Path(run_dir) / "coef.txt"
    if not path.exists():
        return None
    events = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] == "set_decided":
            events.append((int(fields[0]), "ready", None))
        elif len(fields) == 6 and fields[4] == "swap":
            events.append((int(fields[0]), "swap", int(fields[5]) + 1))
    return events


def held_sets(spans, run_dir, times, report):
    """`held` entries of the model for HOLD spans after the go. The model gives
    each swap a window of several symbols, too wide to tell whether a set
    turned READY inside a span, so coef.txt of the RTL decides: a set whose
    READY (set_decided) comes before HOLD clears and whose swap comes after
    was held. The lane check then holds that swap to the model's window. A
    swap while HOLD is set fails the run."""
    events = rtl_handover(run_dir)
    if events is None:
        report.fail("place", "no coef.txt, so a HOLD span cannot be placed")
        return []
    tags = tag_times(times)
    held = []
    for on, off, _ in spans:
        inside = [version for at, kind, version in events if kind == "swap" and on + AFTER_TAG_PS < at < off]
        if inside:
            report.fail("place", f"set {inside[0]} swapped while HOLD was set ({on / US:.3f} to {off / US:.3f} us)")
        ready = [at for at, kind, _ in events if kind == "ready" and at < off]
        if not ready:
            continue
        swaps = [(at, version) for at, kind, version in events if kind == "swap" and at > ready[-1]]
        if swaps and swaps[0][0] >= off:
            until = max(s for s, tag in tags.items() if tag < off)
            held.append({"version": swaps[0][1], "until_symbol": until})
    return held


# COEFFICIENTS

def model_sets(model_dir):
    """Coefficient words of every set by order of the run (1 first), which
    coefficients.txt lists nine lines a set."""
    sets = defaultdict(dict)
    for index, line in enumerate(open(Path(model_dir) / "coefficients.txt")):
        fields = line.split()
        p, q = int(fields[1]), int(fields[2])
        sets[index // 9 + 1][(p, q)] = np.array([int(x, 16) for x in fields[3:]], dtype=np.int64)
    return sets


def model_clears(model_dir):
    clears = []
    for line in open(Path(model_dir) / "case.txt"):
        key, _, value = line.strip().partition(" ")
        if key == "coef_clear":
            clears.append(int(value))
    return sorted(clears)


def set_order(model_dir, version, clears_before):
    """Order of the set with this version after that many COEF_CLEARs: the sets
    of the earlier epochs come first."""
    clears = model_clears(model_dir)
    firsts = []
    for line in open(Path(model_dir) / "sets.txt"):
        if line.strip():
            firsts.append(int(line.split()[3]))
    epoch_sets = [0] * (len(clears) + 1)
    for earliest in firsts:
        epoch_sets[sum(g <= earliest for g in clears)] += 1
    if clears_before > len(clears):
        return None
    return sum(epoch_sets[:clears_before]) + version


def load_archive(record, kind, report):
    path = Path(record["out"])
    if not path.exists():
        report.fail(kind, f"{record['name']}: no file {path}")
        return None
    return np.load(path)


def check_coefficients(record, items, model_dir, report, stats):
    archive = load_archive(record, "coef", report)
    if archive is None:
        return
    versions = [int(v) for v in np.atleast_1d(archive["version"])]
    if len(set(versions)) != 1:
        report.fail("coef", f"{record['name']}: versions {versions} differ in a saved file")
        return
    statuses = [int(s) for s in np.atleast_1d(archive["statuses"])]
    kind = str(archive["kind"])
    first, last = record["first_arrival"], record["last_arrival"]
    clears = sum(1 for item in items if item["arrival"] < first and item["op"] == WRITE
                 and item["address"] == 0x210 and (item["data"] or 0) & 1
                 and item["response"] is not None and item["response"]["status"] == OK)
    order = set_order(model_dir, versions[0], clears)
    if kind == "shadow":
        order = order + 1 if order is not None else None
    sets = model_sets(model_dir)
    if order is None or order not in sets:
        report.fail("coef", f"{record['name']}: version {versions[0]} after {clears} COEF_CLEAR is no set of the model")
        return
    bank = int(archive["bank"])
    read_statuses = [w for item in items if first <= item["arrival"] < last and item["address"] == 0x20C
                     and item["response"] is not None for w in item["response"]["words"]]
    if statuses and read_statuses and statuses[-1] != read_statuses[-1]:
        report.fail("coef", f"{record['name']}: last COEF_STATUS in the file {statuses[-1]:#x}, on the wire "
                            f"{read_statuses[-1]:#x}")
    if kind == "active" and statuses and bank != statuses[-1] >> 17 & 1:
        report.fail("coef", f"{record['name']}: bank {bank} saved, COEF_STATUS shows bank {statuses[-1] >> 17 & 1}")
    coef = np.asarray(archive["coef"], dtype=np.int64)
    wrong = 0
    for i, p in enumerate(np.atleast_1d(archive["ports"])):
        for j, q in enumerate(np.atleast_1d(archive["sources"])):
            got = np.empty(2 * TONE_WORDS, dtype=np.int64)
            got[0::2] = coef[i, j, :, 0] & 0xFFFF_FFFF
            got[1::2] = coef[i, j, :, 1] & 0xFFFF_FFFF
            want = sets[order][(int(p), int(q))]
            bad = np.flatnonzero(got != want)
            stats["coef_words"] += len(got)
            if len(bad):
                wrong += len(bad)
                tone, part = divmod(int(bad[0]), 2)
                report.fail("coef", f"{record['name']}: port {p} source {q} set {order} (version {versions[0]}), "
                                    f"{len(bad)} words differ, first tone {tone} {'IQ'[part]} "
                                    f"{int(got[bad[0]]):#010x}, model {int(want[bad[0]]):#010x}")
    report.note(f"{record['name']}: set {order} of the run (version {versions[0]}, {kind}, bank {bank}, "
                f"held {bool(archive['held'])}), {wrong} words wrong")


def step_items(record, items):
    return [item for item in items if record["first_arrival"] <= item["arrival"] < record["last_arrival"]]


def shadow_exit(record, items, report):
    """A shadow read is kept (exit 0) only if the first and last COEF_STATUS of
    the step both show READY with one version, and refused (exit 5) otherwise."""
    statuses = [item["response"]["words"][0] for item in step_items(record, items)
                if item["address"] == 0x20C and item["op"] == READ and item["response"] is not None
                and item["response"]["status"] == OK]
    if not statuses:
        report.fail("coef", f"{record['name']}: no COEF_STATUS read, so the shadow outcome cannot be decided")
        return None
    first, last = statuses[0], statuses[-1]
    ready = first >> 18 & 3 == 2 and last >> 18 & 3 == 2 and first & 0xFFFF == last & 0xFFFF
    names = ("EMPTY", "WRITING", "READY", "3")
    report.note(f"{record['name']}: shadow {names[first >> 18 & 3]} at the first COEF_STATUS and "
                f"{names[last >> 18 & 3]} at the last, so exit {0 if ready else 5} is due")
    return 0 if ready else 5


def check_expected_reads(record, items, table, report):
    names = {entry["name"]: address for address, entry in table.items()}
    reads = defaultdict(list)
    for at, address, value in register_reads(step_items(record, items)):
        reads[address].append(value)
    for name, want in record["expect"].items():
        values = reads.get(names[name])
        if not values:
            report.fail("expect", f"{record['name']}: {name} was not read")
        elif want == "nonzero" and not all(values):
            report.fail("expect", f"{record['name']}: {name} read {values}, nonzero expected")
        elif want != "nonzero" and any(value != want for value in values):
            report.fail("expect", f"{record['name']}: {name} read {values}, {want:#x} expected")


# TRACE

def pack(parts):
    parts = np.asarray(parts, dtype=np.int64)
    return ((parts[..., 0] & 0xFFFF) << 16) | (parts[..., 1] & 0xFFFF)


def read_trace_model(model_dir, port):
    table = {}
    for line in open(Path(model_dir) / "trace.txt"):
        head = line.split(" ", 5)
        if int(head[1]) != port:
            continue
        table[(int(head[0]), head[2], int(head[3]), int(head[4]))] = \
            np.array([int(x, 16) for x in head[5].split()], dtype=np.int64)
    return table


def check_trace(record, run_dir, model_dir, report, stats):
    archive = load_archive(record, "trace", report)
    if archive is None:
        return
    port, sample_tap, tone_tap = int(archive["port"]), int(archive["sample_tap"]), int(archive["tone_tap"])
    labels = [int(s) for s in archive["symbols"]]
    samples, tones = archive["samples"], archive["tones"]
    if not labels:
        report.fail("trace", f"{record['name']}: the archive holds no record")
        return
    times = symbol_times(run_dir)
    counts = CountMap(lane_frames(run_dir, times))
    model = read_trace_model(model_dir, port)
    near = record["ended_ps"]
    for index, label in enumerate(labels):
        s = counts.symbol(label, near)
        sample_want = model.get((s, "sample", sample_tap, 0))
        if sample_want is None:
            report.fail("trace", f"{record['name']}: record {index} labelled {label} is symbol {s}, which the model "
                                 f"has no samples of")
            continue
        bad = np.flatnonzero(pack(samples[index]) != sample_want)
        tone_keys = [key for key in model if key[:3] == (s, "tone", tone_tap)]
        tone_got = pack(tones[index])
        tone_bad = min((np.flatnonzero(tone_got != model[key]) for key in tone_keys), key=len, default=None)
        stats["trace_words"] += SAMPLE_WORDS + TONE_WORDS
        if tone_bad is None:
            report.fail("trace", f"{record['name']}: record {index} (symbol {s}): the model has no tones")
        elif len(bad) or len(tone_bad):
            first = f"sample {int(bad[0])}" if len(bad) else f"tone {int(tone_bad[0])}"
            report.fail("trace", f"{record['name']}: record {index} labelled {label} (symbol {s}, port {port}): "
                                 f"{len(bad)} sample and {len(tone_bad)} tone words differ, first {first}")
    valid = int(archive["trace_valid"])
    if len(labels) != valid & 0xFFF:
        report.fail("trace", f"{record['name']}: {len(labels)} records saved, TRACE_VALID {valid:#x}")
    if int(archive["last_symbol"]) != labels[-1]:
        report.fail("trace", f"{record['name']}: last record labelled {labels[-1]}, TRACE_LAST_SYMBOL "
                             f"{int(archive['last_symbol'])}")
    wanted = record.get("trace") or {}
    if "trigger_seen" in wanted and bool(archive["trigger_seen"]) != wanted["trigger_seen"]:
        report.fail("trace", f"{record['name']}: trigger seen {bool(archive['trigger_seen'])}, the run expects "
                             f"{wanted['trigger_seen']}")
    if wanted.get("wrapped") and (valid & 0xFFF != TRACE_RECORDS or int(archive["records"][0]) == 0):
        report.fail("trace", f"{record['name']}: the buffer did not wrap (TRACE_VALID {valid:#x}, oldest record "
                             f"{int(archive['records'][0])})")
    report.note(f"{record['name']}: {len(labels)} records of port {port}, symbols "
                f"{counts.symbol(labels[0], near)} to {counts.symbol(labels[-1], near)}")


# SUPPRESSION

def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    high, low = words >> 16 & 0xFFFF, words & 0xFFFF
    return high - (high >> 15 << 16), low - (low >> 15 << 16)


def check_suppression(record, run_dir, model_dir, report):
    """The program's figures against the same sums over the model's streams of
    the symbols that the archive's records are labelled with."""
    archive = load_archive(record, "suppression", report)
    if archive is None:
        return
    lines = Path(record["stdout"]).read_text().split("\n")
    head = re.match(r"port ([ABC]), (\d+) of (\d+) records, band \(tones 0 to 1023\): (\S+) dB", lines[0])
    tones = [line.split() for line in lines[2:] if line.strip()]
    if head is None or lines[1].split() != ["tone", "dB"] or len(tones) != TONE_WORDS:
        report.fail("suppression", f"{record['name']}: the output cannot be read ({lines[0]!r}, "
                                   f"{len(tones)} tone lines)")
        return
    port = int(archive["port"])
    times = symbol_times(run_dir)
    counts = CountMap(lane_frames(run_dir, times))
    model = read_trace_model(model_dir, port)
    y_re, y_im, z_re, z_im = [], [], [], []
    for index, label in enumerate(int(s) for s in archive["symbols"]):
        s = counts.symbol(label, record["ended_ps"])
        samples = model.get((s, "sample", 0, 0))
        got = pack(archive["tones"][index])
        matching = [model[key] for key in model if key[:3] == (s, "tone", 0) and np.array_equal(model[key], got)]
        if samples is None or not matching:
            report.fail("suppression", f"{record['name']}: no model stream of symbol {s} matches record {index}")
            return
        if not samples.any():
            continue
        re_part, im_part = unpack(samples)
        y_re.append(re_part[fixed.PREFIX:])
        y_im.append(im_part[fixed.PREFIX:])
        z = unpack(matching[0])
        z_re.append(z[0])
        z_im.append(z[1])
    if not y_re:
        report.fail("suppression", f"{record['name']}: the port ran in none of the records")
        return
    f_re, f_im = fixed.fft_rx(np.array(y_re), np.array(y_im))
    received = np.sum(f_re ** 2 + f_im ** 2, axis=0, dtype=np.float64)
    canceled = np.sum(np.array(z_re) ** 2 + np.array(z_im) ** 2, axis=0, dtype=np.float64)
    with np.errstate(divide="ignore", invalid="ignore"):
        band = 10 * np.log10(received.sum() / canceled.sum())
        per_tone = 10 * np.log10(received / canceled)
    if head.group(1) != "ABC"[port] or int(head.group(2)) != len(y_re) or f"{band:.2f}" != head.group(4):
        report.fail("suppression", f"{record['name']}: program {lines[0]!r}, model port {'ABC'[port]}, "
                                   f"{len(y_re)} records, band {band:.2f} dB")
    wrong = [k for k, fields in enumerate(tones) if fields != [str(k), f"{per_tone[k]:.2f}"]]
    if wrong:
        k = wrong[0]
        report.fail("suppression", f"{record['name']}: {len(wrong)} tones differ, first tone {k}: program "
                                   f"{tones[k]}, model {per_tone[k]:.2f} dB")
    report.note(f"{record['name']}: port {'ABC'[port]}, {len(y_re)} records, band {band:.2f} dB, equal to the "
                "model's streams" if not wrong else f"{record['name']}: band {band:.2f} dB")


# FAULTS

def check_faults(log, report):
    requests = defaultdict(list)
    for entry in log["req"]:
        requests[(entry["session"], entry["seq"])].append(entry)
    by_arrival = {entry["arrival"]: entry for entry in log["req"]}
    for fault in log["fault"]:
        request = by_arrival.get(fault["arrival"])
        if request is None:
            report.fail("fault", f"{fault['kind']} {fault['arrival']}: that request never arrived")
            continue
        key = (request["session"], request["seq"])
        later = [r for r in requests[key] if r["arrival"] > request["arrival"]]
        delivered = [r for r in log["rsp"] if (r["session"], r["seq"]) == key and r["fate"] in ("sent", "released")]
        if not later and fault["kind"] != "give_up":
            report.fail("fault", f"{fault['kind']} {fault['arrival']}: the program never resent the request")
        if not delivered and fault["kind"] != "give_up":
            report.fail("fault", f"{fault['kind']} {fault['arrival']}: no response ever reached the program")
        fates = {r["fate"] for r in log["rsp"] if (r["session"], r["seq"]) == key}
        if fault["kind"] == "give_up":
            # The program must give up on this request, so nothing reaches it.
            if delivered or (later and "dropped" not in fates):
                report.fail("fault", f"give_up {fault['arrival']}: a response reached the program")
            continue
        wanted = {"drop_request": None, "drop_response": "dropped", "delay_response": "released"}[fault["kind"]]
        if fault["kind"] == "drop_request" and request["fate"] != "dropped":
            report.fail("fault", f"drop_request {fault['arrival']}: the request was not dropped")
        if wanted and wanted not in fates:
            report.fail("fault", f"{fault['kind']} {fault['arrival']}: no response was {wanted}")
    return len(log["fault"])


# RUN

def check(model_dir, run_dir, report=None, train_len=None):
    report = report or Report()
    run_dir, model_dir = Path(run_dir), Path(model_dir)
    stats = {"reset_reads": 0, "readbacks": 0, "coef_words": 0, "trace_words": 0, "faults": 0}
    result_path = run_dir / "cosim.json"
    if not result_path.exists():
        report.fail("run", f"no {result_path}")
        return finish(run_dir, report, stats)
    with open(result_path) as source:
        result = json.load(source)
    for problem in result["problems"]:
        report.fail("run", problem)
    if result["end"] != "end":
        report.fail("run", f"the simulation ended by {result['end']}")
    log = read_bridge_log(run_dir / "bridge.log", report)
    items = exchanges(log)
    if not items:
        report.fail("log", "no request reached the device")
        return finish(run_dir, report, stats)
    finishes = [entry["ps"] for entry in log["finish"]]
    if not finishes:
        report.fail("run", "the driver never said finish")

    for record in result["steps"]:
        if record.get("check") == "shadow":
            record["expect_exit"] = shadow_exit(record, items, report)
        if record["exit"] != record["expect_exit"]:
            report.fail("exit", f"{record['name']}: exit {record['exit']}, expected {record['expect_exit']} "
                                f"({Path(record['stderr']).name})")
    settings = dict(line.strip().partition(" ")[::2] for line in open(model_dir / "case.txt"))
    train_len = train_len or int(settings["train_len"])
    table = register_map()
    go_ps = log["go"][0]["ps"] if log["go"] else None
    checks = {record.get("check") for record in result["steps"]}
    if "resets" in checks and go_ps is not None:
        stats["reset_reads"] = check_reset_values(items, go_ps, table, train_len, report)
    if "readback" in checks:
        stats["readbacks"] = check_readback(items, table, report, sorted(FIELD_MASKS))
    stats["faults"] = check_faults(log, report)
    placement, _ = place_writes(log, symbol_times(run_dir), report)
    if placement.get("hold_spans"):
        held_sets(placement["hold_spans"], run_dir, symbol_times(run_dir), report)
    for record in result["steps"]:
        if record.get("expect"):
            check_expected_reads(record, items, table, report)
    for record in result["steps"]:
        if record["exit"] != 0 or not record.get("out"):
            if record.get("out") and Path(record["out"]).exists():
                report.fail("exit", f"{record['name']}: exit {record['exit']}, yet {Path(record['out']).name} "
                                    "was written")
            continue
        if record.get("check") in ("coef", "shadow"):
            check_coefficients(record, items, model_dir, report, stats)
        elif record.get("check") == "trace":
            check_trace(record, run_dir, model_dir, report, stats)
        elif record.get("check") == "suppression":
            check_suppression(record, run_dir, model_dir, report)
    return finish(run_dir, report, stats)


def finish(run_dir, report, stats):
    report.show()
    verdict = "PASS" if report.count() == 0 else "FAIL"
    print(f"{Path(run_dir).name} co-simulation: reset reads {stats['reset_reads']}, read back {stats['readbacks']}, "
          f"faults {stats['faults']}, coefficient words {stats['coef_words']}, trace words {stats['trace_words']}: "
          f"{verdict}")
    with open(Path(run_dir) / "cosim_summary.json", "w") as out:
        json.dump({"verdict": verdict, "stats": stats, "notes": report.notes,
                   "failures": dict(report.failures)}, out, indent=1)
    return 0 if verdict == "PASS" else 1


# SELF TEST

def doctor_npz(path, key, change):
    archive = dict(np.load(path))
    change(archive[key])
    np.savez(path, **archive)


def doctor_log(run_dir, change, last=False):
    """The first bridge.log line, or with `last` the last one, that `change`
    rewrites (it returns None for the others)."""
    log = Path(run_dir) / "bridge.log"
    lines = log.read_text().split("\n")
    order = reversed(range(len(lines))) if last else range(len(lines))
    for index in order:
        new = change(lines[index].split())
        if new is not None:
            lines[index] = " ".join(new)
            log.write_text("\n".join(lines))
            return True
    return False


def flip_word(address):
    """A response of one word from that address with bit 0 flipped."""
    def change(fields):
        if fields[:1] == ["rsp"] and int(fields[7], 16) == address and len(fields) == 11:
            return fields[:10] + [f"{int(fields[10], 16) ^ 1:08x}"]
        return None
    return change


def second_read(address):
    """The second one-word response from that address, bit 0 flipped, which in
    cosim_ci is the read back of the settings file's write."""
    seen = []

    def change(fields):
        if fields[:1] == ["rsp"] and int(fields[7], 16) == address and len(fields) == 11 and fields[5] == "1":
            seen.append(fields)
            if len(seen) == 2:
                return fields[:10] + [f"{int(fields[10], 16) ^ 1:08x}"]
        return None
    return change


def expected_address(result):
    """Address of the first register that a step expects a number from."""
    names = {entry["name"]: address for address, entry in register_map().items()}
    return next(names[name] for record in result["steps"] for name, value in (record.get("expect") or {}).items()
                if value != "nonzero")


def reset_on_tag(run_dir):
    """The first driver reset moved onto the tag of the symbol before it."""
    tags = tag_times(symbol_times(run_dir))

    def change(fields):
        if fields[:1] != ["reset"]:
            return None
        earlier = [tag for tag in tags.values() if tag < int(fields[1])]
        return [fields[0], str(max(earlier))] + fields[2:] if earlier else None
    return doctor_log(run_dir, change)


def unreleased(fields):
    return fields[:9] + ["sent"] + fields[10:] if fields[:1] == ["rsp"] and fields[9] == "released" else None


def doctor_exit(run_dir):
    path = Path(run_dir) / "cosim.json"
    result = json.loads(path.read_text())
    result["steps"][0]["exit"] = 2
    path.write_text(json.dumps(result, indent=1))


def doctor_band(run_dir, record):
    path = Path(run_dir) / Path(record["stdout"]).name
    lines = path.read_text().split("\n")
    lines[0] = re.sub(r"(-?\d+)\.(\d\d) dB$", lambda m: f"{m.group(1)}.{(int(m.group(2)) + 1) % 100:02d} dB",
                      lines[0])
    path.write_text("\n".join(lines))


def selftest(model_dir, run_dir):
    """Doctored copies of a passing run, each of which must fail on its check.
    Only the copies whose input the run holds are made."""
    run_dir = Path(run_dir).resolve()
    with open(run_dir / "cosim.json") as source:
        result = json.load(source)
    outputs = {record.get("check"): record for record in result["steps"] if record.get("out")}
    checks = {record.get("check") for record in result["steps"]}
    checks |= {"expect" for record in result["steps"] if record.get("expect")}
    checks |= {"reset_event" for line in open(run_dir / "bridge.log") if line.startswith("reset ")}

    def archive(kind, key, change):
        return lambda d: doctor_npz(Path(d) / Path(outputs[kind]["out"]).name, key, change)

    faults = {
        "coef": ("coef", "coef", archive("coef", "coef", lambda a: a.__setitem__((0, 0, 5, 0), a[0, 0, 5, 0] + 1))),
        "trace_word": ("trace", "trace", archive("trace", "tones", lambda a: a.__setitem__((0, 7, 1), a[0, 7, 1] ^ 4))),
        "trace_label": ("trace", "trace", archive("trace", "symbols", lambda a: a.__setitem__(0, a[0] + 1))),
        "reset_value": ("resets", "reset", lambda d: doctor_log(d, flip_word(0x208))),
        "readback": ("readback", "readback", lambda d: doctor_log(d, second_read(0x50C))),
        "fault": ("resets", "fault", lambda d: doctor_log(d, unreleased)),
        "exit": (None, "exit", doctor_exit),
        "expect": ("expect", "expect", lambda d: doctor_log(d, flip_word(expected_address(result)), last=True)),
        "place": ("reset_event", "place", reset_on_tag),
        "suppression": ("suppression", "suppression", lambda d: doctor_band(d, outputs["suppression"])),
    }
    failed = 0
    print("--- clean copy")
    if check(model_dir, run_dir, Report()) != 0:
        print("ERROR: the clean run does not pass, so the self test proves nothing")
        return 1
    for name, (needs, kind, doctor) in faults.items():
        if needs is not None and needs not in checks:
            continue
        copy = run_dir.parent / f"{run_dir.name}_{name}"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(run_dir, copy)
        retarget(copy, run_dir)
        if doctor(copy) is False:
            print(f"ERROR: {name}: nothing to doctor in the run")
            failed = 1
            continue
        print(f"--- doctored {name}")
        report = Report()
        if check(model_dir, copy, report) == 0:
            print(f"ERROR: the checker passed a doctored {name}")
            failed = 1
        elif kind not in report.failures:
            print(f"ERROR: the doctored {name} failed, but not on the {kind} check")
            failed = 1
        else:
            print(f"doctored {name} caught by the {kind} check")
    print(f"=== co-simulation checker self test: {'FAIL' if failed else 'PASS'}")
    return failed


def retarget(copy, original):
    """Output paths of cosim.json into the copy."""
    path = Path(copy) / "cosim.json"
    text = path.read_text().replace(str(original) + "/", str(copy) + "/")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="check a co-simulation run of the host program")
    parser.add_argument("command", choices=["check", "selftest"])
    parser.add_argument("--case", required=True, type=Path)
    parser.add_argument("--run", required=True, type=Path)
    args = parser.parse_args()
    if args.command == "check":
        sys.exit(check(args.case, args.run))
    sys.exit(selftest(args.case, args.run))


if __name__ == "__main__":
    main()
