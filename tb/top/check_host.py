import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model import host_data                              # noqa: E402
from host_script import (RECORD_WORDS, SAMPLE_WORDS, STATUS_CODES, TRACE_BASE,   # noqa: E402
                         READ, WRITE)
from scenario import RECOVERY                            # noqa: E402

US = 1_000_000
SYMBOL_PS = 46_080_000
STATUS_NAMES = {code: name for name, code in STATUS_CODES.items()}
OP_NAMES = {"read": READ, "write": WRITE}
WRITE_RATE = 8704 / 46.08e-6 / 1e6          # MB/s of one capture
FIFO_DEPTH = 512
PHY_SETUP = [(4, 0x0001), (9, 0x0200), (0, 0x1340)]
NO_INPUT = 2


def model_field(text):
    """A number of the model's counts.txt or changes.txt, None for "-"."""
    return None if text == "-" else int(text)


class Report:
    def __init__(self):
        self.failures = defaultdict(list)
        self.notes = []

    def fail(self, kind, text):
        self.failures[kind].append(text)

    def note(self, text):
        self.notes.append(text)

    def count(self):
        return sum(len(items) for items in self.failures.values())

    def show(self, limit=6):
        for text in self.notes:
            print(f"  {text}")
        for kind, items in sorted(self.failures.items()):
            print(f"  FAIL {kind}: {len(items)}")
            for text in items[:limit]:
                print(f"       {text}")


class LogError(Exception):
    pass


# LOG

def number(text, base=10):
    text = text.strip().rstrip(",")
    if text.lower().startswith("0x"):
        return int(text, 16)
    if base == 16 or re.search("[a-fA-F]", text):
        return int(text, 16)
    return int(text, base)


def optional(text):
    try:
        return number(text, 16)
    except ValueError:
        return None


def code(text, names):
    lowered = text.lower()
    for name, value in names.items():
        if lowered == name.lower():
            return value
    return number(text)


def parse_log(path):
    """host.log into lists of events. Raises LogError on a line it cannot read."""
    log = defaultdict(list)
    for line_number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            at = int(fields[1])
            if kind == "req":
                entry = {"ps": at, "session": number(fields[2], 16), "seq": fields[3],
                         "op": code(fields[4], OP_NAMES), "count": number(fields[5]),
                         "address": number(fields[6], 16), "data": optional(fields[7]),
                         "label": fields[8] if len(fields) > 8 else None}
            elif kind == "rsp":
                words_text = fields[8:]
                count = number(fields[7])
                if len(words_text) not in (count, count + 1):
                    count = int(fields[7], 16)
                if len(words_text) not in (count, count + 1):
                    raise ValueError(f"{count} words announced, {len(words_text)} fields follow")
                entry = {"ps": at, "session": number(fields[2], 16), "seq": fields[3],
                         "op": code(fields[4], OP_NAMES), "status": code(fields[5], STATUS_CODES),
                         "address": number(fields[6], 16),
                         "words": [int(word, 16) for word in words_text[:count]],
                         "label": words_text[count] if len(words_text) > count else None}
            elif kind in ("timeout", "arp", "mark"):
                entry = {"ps": at, "text": " ".join(fields[2:]),
                         "label": fields[2] if len(fields) > 2 else None}
            elif kind == "mdio" and fields[2] in ("write", "read"):
                entry = {"ps": at, "op": fields[2], "phy": number(fields[3]), "reg": number(fields[4]),
                         "value": number(fields[5], 16)}
            elif kind == "first":
                entry = {"ps": at, "domain": fields[2], "op": fields[3], "address": number(fields[4], 16),
                         "status": code(fields[5], STATUS_CODES)}
            elif kind == "fifo":
                entry = {"ps": at, "name": fields[2], "high": number(fields[3]), "depth": number(fields[4])}
            elif kind == "bad":
                entry = {"ps": at, "kind": fields[2], "session": number(fields[3], 16), "seq": fields[4],
                         "label": fields[5]}
            elif kind == "cut":
                entry = {"ps": at, "domain": fields[2], "op": fields[3], "address": number(fields[4], 16)}
            else:
                entry = {"ps": at, "text": " ".join(fields[2:])}
        except (IndexError, ValueError) as problem:
            raise LogError(f"line {line_number}: {line.strip()!r} ({problem})")
        log[kind].append(entry)
    return log


def seq_matches(text, value):
    try:
        return int(text) == value or int(text, 16) == value
    except ValueError:
        return False


def same_seq(a, b):
    try:
        return int(a, 0) == int(b, 0)
    except ValueError:
        return a.lower() == b.lower()


# RUN DATA

def symbol_times(run_dir):
    times = {}
    path = Path(run_dir) / "input.txt"
    if path.exists():
        for line in open(path):
            fields = line.split()
            if fields and fields[0] == "symbol" and len(fields) > 3:
                times[int(fields[1])] = int(fields[2])
    return times


def symbol_at(times, ps):
    """The symbol arriving at the input pins at a time."""
    for s in sorted(times):
        if times[s] > ps:
            return s
    return max(times) + 1 if times else None


def lane_frames(run_dir, times):
    """(end time, symbol, port, count, version, data) of every logged frame that
    maps to one input symbol."""
    frames = []
    ends = sorted(times.items())
    for lane in range(6):
        path = Path(run_dir) / f"lane{lane}.txt"
        if not path.exists():
            continue
        for line in open(path):
            fields = line.split()
            if not fields or fields[0] != "F" or len(fields) < 6:
                continue
            end = int(fields[2])
            header = bytes.fromhex(fields[5])
            if len(header) < 8:
                continue
            idle = (header[0] >> 4) & 1
            symbols = [s for s, t in ends if end - 100 * US <= t <= end - 55 * US]
            if len(symbols) != 1:
                continue
            frames.append({"end": end, "s": symbols[0], "port": lane // 2, "count": header[1] << 8 | header[2],
                           "version": header[3] << 8 | header[4], "data": not idle and fields[3] == "good",
                           "reason": header[0] & 15})
    return frames


class CountMap:
    """Symbol count of the core against the case symbol, from the output frames."""

    def __init__(self, frames):
        # NO_INPUT frames carry the transmitter's own cadence count, not the core's.
        self.points = sorted((f["end"], (f["count"] - f["s"]) % 65536) for f in frames if f["reason"] != NO_INPUT)

    def symbol(self, count, near_ps):
        if not self.points:
            return count
        end, offset = min(self.points, key=lambda point: abs(point[0] - near_ps - 90 * US))
        return (count - offset) % 65536


# CHECKS

class Checker:
    def __init__(self, case_dir, run_dir, report):
        self.case_dir = Path(case_dir)
        self.run_dir = Path(run_dir)
        self.report = report
        with open(self.run_dir / "host_expect.json") as source:
            self.plan = json.load(source)
        self.expect = self.plan["expect"]
        config = self.run_dir / "config.json"
        self.config = json.load(open(config)) if config.exists() else {}
        self.log = None
        self.answers = {}
        self.times = symbol_times(self.run_dir)
        self.frames = lane_frames(self.run_dir, self.times)
        self.counts = CountMap(self.frames)
        self._coefficients = None
        self._trace = None
        self._counts = None
        self._changes = None
        self.stats = {"requests": 0, "checked_words": 0, "coef_words": 0, "trace_words": 0,
                      "trace_unchecked": 0}

    @property
    def coefficients(self):
        if self._coefficients is None:
            path = self.case_dir / "coefficients.txt"
            if not path.exists():
                self.report.fail("case", f"missing {path}")
                self._coefficients = {}
            else:
                self._coefficients = host_data.read_coefficients(path)
        return self._coefficients

    @property
    def trace(self):
        if self._trace is None:
            path = self.case_dir / "trace.txt"
            if not path.exists():
                self.report.fail("case", f"missing {path}")
                self._trace = {}
            else:
                self._trace = host_data.read_trace(path)
        return self._trace

    # log
    def load(self):
        path = self.run_dir / "host.log"
        if not path.exists():
            self.report.fail("log", f"no host.log in {self.run_dir}")
            return False
        try:
            self.log = parse_log(path)
        except LogError as problem:
            self.report.fail("log", f"host.log cannot be read: {problem}")
            return False
        if not self.log.get("req"):
            self.report.fail("log", "host.log holds no request")
            return False
        return True

    def answer(self, label):
        if label in self.answers:
            return self.answers[label]
        want = self.expect[label]
        requests = [r for r in self.log["req"] if r["label"] == label]
        responses = [r for r in self.log["rsp"] if r["label"] == label]
        result = None
        if requests:
            request = requests[0]
            if want.get("poll"):
                sent = {(r["session"], r["seq"]) for r in requests}
                matching = [r for r in responses if (r["session"], r["seq"]) in sent][-1:]
            else:
                matching = [r for r in responses
                            if r["session"] == request["session"] and same_seq(r["seq"], request["seq"])]
            if matching:
                result = dict(matching[0])
                result["request"] = request
                result["requests"] = requests
                result["extra"] = matching[1:]
        self.answers[label] = result
        return result

    def words(self, label):
        answer = self.answer(label)
        return answer["words"] if answer else None

    def word0(self, label):
        words = self.words(label)
        return words[0] if words else None

    def at(self, label, kind="rsp"):
        answer = self.answer(label)
        if answer is None:
            requests = [r for r in self.log["req"] if r["label"] == label]
            return requests[0]["ps"] if requests else None
        return answer["ps"] if kind == "rsp" else answer["request"]["ps"]

    # per request
    def check_requests(self):
        timeouts = defaultdict(int)
        for entry in self.log["timeout"]:
            timeouts[entry["label"]] += 1
        for label in timeouts:
            if label not in self.expect:
                self.report.fail("timeout", f"time-out of {label}, which the script never sent")

        for label, want in self.expect.items():
            self.stats["requests"] += 1
            allowed = want.get("timeouts", 0)
            if timeouts[label] > allowed:
                self.report.fail("timeout", f"{label}: {timeouts[label]} time-outs, {allowed} allowed")
            if want.get("need_timeout") and timeouts[label] == 0:
                self.report.fail("timeout", f"{label}: the lost or corrupted frame was answered")
            requests = [r for r in self.log["req"] if r["label"] == label]
            if not requests:
                self.report.fail("missing", f"{label}: never sent")
                continue
            request = requests[0]
            if want.get("raw"):
                if request["session"] != want["session"] or not seq_matches(request["seq"], want["seq"]):
                    self.report.fail("request", f"{label}: sent as session {request['session']:08x} "
                                                f"sequence {request['seq']}")
            elif want.get("session") is not None and request["session"] != want["session"]:
                self.report.fail("request", f"{label}: sent in session {request['session']:08x}, "
                                            f"script opened {want['session']:08x}")
            answer = self.answer(label)
            if answer is None:
                self.report.fail("missing", f"{label}: no response with its session and sequence number")
                continue
            self.check_answer(label, want, answer)

    def check_answer(self, label, want, answer):
        status = STATUS_NAMES.get(answer["status"], str(answer["status"]))
        if status not in want["status"]:
            self.report.fail("status", f"{label}: {status}, expected {'/'.join(want['status'])}")
            return
        if answer["op"] != want["op"] or answer["address"] != want["address"]:
            self.report.fail("echo", f"{label}: response op {answer['op']} address {answer['address']:#x} "
                                     f"for op {want['op']} address {want['address']:#x}")
        words = answer["words"]
        expected_count = want["count"] if status == "OK" and want["op"] == READ else 0
        if len(words) != expected_count:
            self.report.fail("length", f"{label}: {len(words)} words, expected {expected_count}")
            return
        for extra in answer["extra"]:
            if extra["status"] != answer["status"] or extra["words"] != words:
                self.report.fail("replay", f"{label}: a second response differs from the first")
        if status != "OK" or want["op"] != READ:
            return
        self.stats["checked_words"] += len(words)
        if "words" in want:
            for index, (got, expected) in enumerate(zip(words, want["words"])):
                if expected is not None and got != expected & 0xFFFFFFFF:
                    self.report.fail("value", f"{label}: word {index} is {got:#010x}, expected {expected:#010x}")
        if "value" in want:
            mask, value = want["value"]
            if words[0] & mask != value & mask:
                self.report.fail("value", f"{label}: {words[0]:#010x} & {mask:#010x} is not {value & mask:#010x}")
        for mask in want.get("nonzero", []):
            if not words[0] & mask:
                self.report.fail("value", f"{label}: {words[0]:#010x} has no bit set under {mask:#010x}")
        if "delta" in want:
            other, add, mask = want["delta"]
            base = self.word0(other)
            if base is None or words[0] & mask != (base + add) & mask:
                self.report.fail("value", f"{label}: {words[0]:#x}, expected {other} + {add}")
        if "same" in want:
            other, mask = want["same"]
            base = self.word0(other)
            if base is None or words[0] & mask != base & mask:
                self.report.fail("value", f"{label}: {words[0]:#x} changed from {other} under mask {mask:#x}")
        if want.get("symbol_count") and self.times:
            count = words[0] >> 16
            s = self.counts.symbol(count, answer["ps"])
            now = symbol_at(self.times, answer["ps"])
            if not now - 3 <= s <= now + 1:
                self.report.fail("value", f"{label}: symbol count {count} is symbol {s}, the pins are at {now}")

    # block checks
    def check_blocks(self):
        for entry in self.plan["checks"]:
            method = getattr(self, "check_" + entry["type"], None)
            if method is None:
                self.report.fail("plan", f"unknown check {entry['type']}")
                continue
            method(entry)

    def check_arp(self, entry):
        replies = [a for a in self.log["arp"] if re.sub("[^0-9a-f]", "", a["text"].lower()).startswith(entry["mac"])]
        if not replies:
            self.report.fail("arp", f"no ARP reply with MAC {entry['mac']}")

    def check_replay(self, entry):
        replay, stored = self.answer(entry["label"]), self.answer(entry["stored"])
        if replay and stored and (replay["status"], replay["op"], replay["address"], replay["words"]) != \
                (stored["status"], stored["op"], stored["address"], stored["words"]):
            self.report.fail("replay", f"{entry['label']} is not the stored response of {entry['stored']}")

    def check_coef_set(self, entry):
        before = self.word0(entry["before"])
        if before is None:
            self.report.fail("coef", f"{entry['before']}: no COEF_STATUS")
            return
        version = before & 0xFFFF
        if version != entry["version"]:
            self.report.fail("coef", f"{entry['before']}: version {version}, the model has set {entry['version']} "
                                     "in use by then")
        if not before >> 16 & 1:
            self.report.fail("coef", f"{entry['before']}: no valid set")
            return
        after = self.word0(entry["after"]) if entry["after"] else None
        if entry["mode"] == "check" and after is not None and after & 0xFFFF != version:
            self.report.fail("coef", f"{entry['after']}: version changed to {after & 0xFFFF} during the read")
        if entry["mode"] == "across_swap" and (after is None or after & 0xFFFF != version + 1):
            self.report.fail("coef", f"{entry['after']}: the read did not meet the swap to set {version + 1}")
        reference = self.coefficients.get((version, entry["p"], entry["q"]))
        if reference is None:
            self.report.fail("coef", f"the model has no set {version} for port {entry['p']} source {entry['q']}")
            return
        wrong = 0
        first_wrong = None
        for label in entry["reads"]:
            words = self.words(label)
            if words is None:
                continue
            p, q, bank, first = self.expect[label]["coef"]
            if bank != before >> 17 & 1:
                self.report.fail("coef", f"{label}: bank {bank} read, COEF_STATUS shows bank {before >> 17 & 1}")
                return
            got = np.array(words, dtype=np.int64)
            want = reference[first:first + len(words)]
            bad = np.flatnonzero(got != want)
            self.stats["coef_words"] += len(words)
            if len(bad):
                wrong += len(bad)
                if first_wrong is None:
                    index = int(bad[0])
                    tone, part = divmod(first + index, 2)
                    first_wrong = (f"{label}: tone {tone} {'IQ'[part]} is {int(got[index]):#010x}, "
                                   f"model {int(want[index]):#010x}")
        if wrong:
            self.report.fail("coef", f"port {entry['p']} source {entry['q']} set {version}: {wrong} words differ, "
                                     f"first {first_wrong}")

    @property
    def update_counts(self):
        """Sets and last symbol of counts.txt: (shifts, counts) per set in model
        order and (flags, counts) after the last symbol, None where unknown."""
        if self._counts is None:
            self._counts = {"sets": [], "final": None}
            path = self.case_dir / "counts.txt"
            if not path.exists():
                self.report.fail("case", f"missing {path}")
                return self._counts

            for number, line in enumerate(open(path), 1):
                fields = line.split()
                try:
                    if fields and fields[0] == "restart" and len(fields) == 8:
                        self._counts["final"] = ([model_field(f) for f in fields[2:5]],
                                                 [model_field(f) for f in fields[5:8]])
                    elif len(fields) == 7:
                        self._counts["sets"].append(([model_field(f) for f in fields[1:4]],
                                                     [model_field(f) for f in fields[4:7]]))
                    else:
                        raise ValueError("wrong number of fields")
                except ValueError as problem:
                    self.report.fail("case", f"{path} line {number} cannot be read: {line.strip()!r} ({problem})")
        return self._counts

    def check_counts(self, entry):
        before, after = self.word0(entry["before"]), self.word0(entry["after"])
        counts = [self.word0(label) for label in entry["counts"]]
        if before is None or after is None or None in counts:
            self.report.fail("counts", f"{entry['before']}: COEF_STATUS or UPDATE_COUNT not read")
            return
        version = before & 0xFFFF
        if after & 0xFFFF != version:
            self.report.fail("counts", f"{entry['after']}: version changed from {version} to {after & 0xFFFF} "
                                       "during the count reads")
        if entry["version"] is not None and version != entry["version"]:
            self.report.fail("counts", f"{entry['before']}: version {version}, the step expects {entry['version']}")
        flags = [before >> 25 + p & 1 for p in range(3)]

        if entry["final"]:
            final = self.update_counts["final"]
            if final is None:
                self.report.fail("counts", "counts.txt has no line for the last symbol")
                return
            want_flags, want = final
        elif entry["expect"] is not None:
            want_flags, want = entry["restart"], entry["expect"]
        else:
            sets = self.update_counts["sets"]
            index = entry["set"]
            if index is None or not 1 <= index <= len(sets):
                self.report.fail("counts", f"{entry['before']}: counts.txt has no set {index}")
                return
            want_flags, want = entry["restart"], sets[index - 1][1]
        if entry["restart"] is not None:
            want_flags = entry["restart"]
        if None in want or (want_flags is not None and None in want_flags):
            self.report.fail("counts", f"{entry['before']}: the model leaves the expected counts {want} or "
                                       f"flags {want_flags} open, so the read cannot be checked")
            return
        self.stats["counts_checked"] = self.stats.get("counts_checked", 0) + 1
        if counts != want:
            self.report.fail("counts", f"{entry['counts'][0]}: update counts {counts}, model {want} "
                                       f"(version {version})")
        if want_flags is not None and flags != [int(flag) for flag in want_flags]:
            self.report.fail("counts", f"{entry['before']}: restart flags {flags}, expected "
                                       f"{[int(flag) for flag in want_flags]} (version {version})")

    @property
    def change_data(self):
        """Sets and last symbol of changes.txt: per set the change flags and the
        sums D, E and R of each port, and for the last symbol the change counts
        and held sums, None where unknown."""
        if self._changes is None:
            self._changes = {"sets": [], "final": None}
            path = self.case_dir / "changes.txt"
            if not path.exists():
                self.report.fail("case", f"missing {path}")
                return self._changes

            for number, line in enumerate(open(path), 1):
                fields = line.split()
                try:
                    if fields and fields[0] == "change" and len(fields) == 14:
                        values = [model_field(f) for f in fields[2:]]
                        self._changes["final"] = {"counts": values[0:3], "dist": values[3:6],
                                                  "noise": values[6:9], "ref": values[9:12]}
                    elif len(fields) == 13:
                        values = [model_field(f) for f in fields[1:]]
                        self._changes["sets"].append({"change": values[0:3], "dist": values[3:6],
                                                      "noise": values[6:9], "ref": values[9:12]})
                    else:
                        raise ValueError("wrong number of fields")
                except ValueError as problem:
                    self.report.fail("case", f"{path} line {number} cannot be read: {line.strip()!r} ({problem})")
        return self._changes

    def change_expectation(self, label, spec):
        """Counts and held sums that one outcome of a change step must read."""
        sets = self.change_data["sets"]
        if spec.get("final"):
            final = self.change_data["final"]
            if final is None:
                self.report.fail("change", f"{label}: changes.txt has no line for the last symbol")
                return None
            return final
        index = spec.get("set")
        if index == 0:
            zeros = [0, 0, 0]
            return {"counts": list(spec.get("counts") or zeros), "dist": zeros, "noise": zeros, "ref": zeros}
        if index is None or not 1 <= index <= len(sets):
            self.report.fail("change", f"{label}: changes.txt has no set {index}")
            return None
        want = dict(sets[index - 1])
        if spec.get("counts") is not None:
            want["counts"] = list(spec["counts"])
        else:
            first = spec.get("from_set", 1)
            flags = [entry["change"] for entry in sets[first - 1:index]]
            want["counts"] = [None if any(f[p] is None for f in flags) else sum(f[p] for f in flags)
                              for p in range(3)]
        return want

    def decision_outcome(self, label):
        """`before` or `after` the change decision for the action that the
        testbench fired, from coef.txt. A core reset that reaches coef_ctrl in
        the set_stored clock (set_done + 6) or earlier comes before the decision.
        A COEF_CLEAR request comes before it when it precedes the clock of the
        decision flop (set_done + 7), and a clear in that clock wins."""
        path = self.run_dir / "coef.txt"
        if not path.exists():
            self.report.fail("change", f"{label}: no coef.txt, so the trigger cannot be placed")
            return None
        lines = []
        for line in open(path):
            fields = line.split()
            if len(fields) >= 5:
                lines.append((int(fields[1]), " ".join(fields[4:])))
        triggers = [(clock, text) for clock, text in lines if text.startswith("trigger")]
        if len(triggers) != 1:
            self.report.fail("change", f"{label}: {len(triggers)} decision triggers in coef.txt, 1 expected")
            return None
        fired, text = triggers[0]
        done = [clock for clock, item in lines if item == "set_done" and clock <= fired]
        if not done:
            self.report.fail("change", f"{label}: no set_done before the trigger")
            return None
        stored = done[-1] + 6
        decided = [clock for clock, item in lines if item == "set_decided" and done[-1] < clock <= done[-1] + 12]
        if decided and decided[0] != stored + 1:
            self.report.fail("change", f"{label}: set_decided in clock {decided[0]}, set_done + 7 is {stored + 1}")
        if text == "trigger reset":
            resets = [clock for clock, item in lines if item == "control_reset" and clock >= fired]
            if not resets or resets[0] != fired:
                self.report.fail("change", f"{label}: coef_ctrl reset not asserted in the trigger clock {fired}")
                return None
            outcome = "before" if fired <= stored else "after"
            self.report.note(f"core reset in clock {fired - done[-1]} after set_done, {outcome} the decision")
        else:
            clears = [clock for clock, item in lines if item == "clear" and clock > fired]
            if not clears or clears[0] != fired + 1:
                self.report.fail("change", f"{label}: no clear request in the clock after the trigger {fired}")
                return None
            if fired + 2 in clears:
                self.report.fail("change", f"{label}: the clear request of the trigger lasts more than one clock")
                return None
            outcome = "before" if clears[0] < stored + 1 else "after"
            self.report.note(f"COEF_CLEAR request in clock {clears[0] - done[-1]} after set_done, "
                             f"{outcome} the decision flop")
        return outcome

    def check_change(self, entry):
        label = entry["read"]
        before, after, words = self.word0(entry["before"]), self.word0(entry["after"]), self.words(label)
        if before is None or after is None or words is None or len(words) != 13:
            self.report.fail("change", f"{label}: COEF_STATUS or the change registers not read")
            return
        version = before & 0xFFFF
        if after & 0xFFFF != version or (after >> 18 & 3) != (before >> 18 & 3):
            self.report.fail("change", f"{entry['after']}: version or shadow state changed during the read "
                                       f"({before:#010x}, {after:#010x})")
        if entry["version"] is not None and version != entry["version"]:
            self.report.fail("change", f"{entry['before']}: version {version}, the step expects {entry['version']}")
        if words[0] != entry["gain"]:
            self.report.fail("change", f"{label}: CHANGE_GAIN {words[0]:#x}, expected {entry['gain']:#x}")
        got = {"counts": words[1:4], "dist": words[4:7], "noise": words[7:10], "ref": words[10:13]}

        if entry["outcomes"]:
            outcome = self.decision_outcome(label)
            if outcome is None:
                return
            spec = entry["outcomes"][outcome]
        else:
            spec = entry
        want = self.change_expectation(label, spec)
        if want is None:
            return
        if spec.get("expect_change") is not None and spec.get("set") is not None:
            flags = self.change_data["sets"][spec["set"] - 1]["change"]
            if flags != [int(flag) for flag in spec["expect_change"]]:
                self.report.fail("change", f"{label}: the model decides {flags} on set {spec['set']}, the case "
                                           f"is built for {spec['expect_change']}")
        if entry["static"] and any(got["counts"]):
            self.report.fail("change", f"{label}: CHANGE_COUNT {got['counts']} on a static channel")
        self.stats["change_checked"] = self.stats.get("change_checked", 0) + 1
        for key in ("counts", "dist", "noise", "ref"):
            if None in want[key]:
                self.report.fail("change", f"{label}: the model leaves {key} {want[key]} open, so the read "
                                           "cannot be checked")
            elif got[key] != want[key]:
                self.report.fail("change", f"{label}: CHANGE_{key.upper().replace('COUNTS', 'COUNT')} {got[key]}, "
                                           f"model {want[key]} (version {version})")
        self.report.note(f"{label}: version {version}, CHANGE_COUNT {got['counts']}, DIST {got['dist']}, "
                         f"NOISE {got['noise']}, REF {got['ref']}")

    def check_change_final(self, entry):
        counts = [self.word0(label) for label in entry["counts"]]
        if None in counts:
            self.report.fail("change", f"{entry['counts'][0]}: CHANGE_COUNT not read")
            return
        final = self.change_data["final"]
        want = [0, 0, 0] if entry["static"] else (final["counts"] if final else None)
        if want is None or None in want:
            self.report.fail("change", f"{entry['counts'][0]}: the model gives no change counts {want} for the "
                                       "last symbol")
            return
        self.stats["change_checked"] = self.stats.get("change_checked", 0) + 1
        if counts != want:
            self.report.fail("change", f"{entry['counts'][0]}: CHANGE_COUNT {counts} at the end, expected {want}")

    def check_swap_after(self, entry):
        release, swapped = self.at(entry["release"]), self.at(entry["swapped"])
        if release is None or swapped is None:
            return
        if (swapped - release) / US > entry["limit_us"]:
            self.report.fail("hold", f"swap seen {(swapped - release) / US:.1f} us after HOLD cleared")

    def check_soft_reset(self, entry):
        pass

    def check_first_clock(self, entry):
        for domain in entry["domains"]:
            seen = [f for f in self.log["first"] if f["domain"] == domain]
            if not seen:
                self.report.fail("first_clock", f"no register access logged in the first clock after a {domain} reset")
            for item in seen:
                if item["status"] != STATUS_CODES["OK"]:
                    self.report.fail("first_clock", f"{domain}: access in the first clock after the reset "
                                                    f"answered {STATUS_NAMES.get(item['status'])}")

    def check_dropped(self, entry):
        sent = {item["label"] for item in self.log["bad"] if item["session"] == entry["session"]}
        for label in entry["labels"]:
            if label not in sent:
                self.report.fail("dropped", f"{label}: the spoiled frame was never sent")
        for item in self.log["rsp"]:
            if item["session"] == entry["session"]:
                self.report.fail("dropped", f"a spoiled frame of session {entry['session']:08x} was answered "
                                            f"at {item['ps'] / US:.3f} us with status {item['status']}")

    def check_cut(self, entry):
        answer = self.answer(entry["label"])
        want = self.expect[entry["label"]]
        if answer is None:
            self.report.fail("cut", f"{entry['label']}: no response, so the cut cannot be placed")
            return
        sent = answer["requests"][-1]["ps"]
        cuts = [c for c in self.log["cut"] if c["domain"] == entry["domain"]]
        inside = [c for c in cuts if c["address"] == want["address"] and sent <= c["ps"] <= answer["ps"]]
        if not inside:
            seen = ", ".join(f"{c['address']:08x} at {c['ps'] / US:.3f} us" for c in cuts) or "none"
            self.report.fail("cut", f"{entry['label']}: no {entry['domain']} reset asserted while it waited "
                                    f"(cuts: {seen})")

    def check_rates(self, entry):
        stats = sdram_statistics(self.log["sdram"])
        needed = ("written", "first_write", "last_write")
        if any(key not in stats for key in needed):
            self.report.fail("rates", "SDRAM statistics (written, first_write, last_write) not in host.log")
        else:
            span = (stats["last_write"] - stats["first_write"]) * 1e-12
            rate = stats["written"] * 4 / span / 1e6 if span > 0 else 0.0
            self.report.note(f"SDRAM writes {stats['written']} words in {span * 1e6:.1f} us, "
                             f"{rate:.1f} MB/s against {WRITE_RATE:.1f} MB/s")
            if abs(rate - WRITE_RATE) > 0.02 * WRITE_RATE:
                self.report.fail("rates", f"write rate {rate:.1f} MB/s, capture rate {WRITE_RATE:.1f} MB/s")
            if stats.get("refreshes", 1) == 0:
                self.report.fail("rates", "no refresh during the capture")
        fifos = self.log.get("fifo", [])
        if len({f["name"] for f in fifos}) < 2:
            self.report.fail("rates", "high-water marks of the two write FIFOs not in host.log")
        for item in fifos:
            self.report.note(f"write FIFO {item['name']}: high water {item['high']} of {item['depth']}")
            if item["high"] >= item["depth"] or item["depth"] != FIFO_DEPTH:
                self.report.fail("rates", f"write FIFO {item['name']} reached {item['high']} of {item['depth']}")
        reads = [self.answer(label) for label in entry.get("readout", []) if label in self.expect]
        reads = [r for r in reads if r and r["words"]]
        if len(reads) >= 2:
            first = reads[0]["request"]["ps"]
            last = reads[-1]["ps"]
            total = sum(len(r["words"]) for r in reads) * 4
            self.report.note(f"host readout {total} bytes in {(last - first) / US:.1f} us, "
                             f"{total / ((last - first) * 1e-12) / 1e6:.2f} MB/s")

    def check_capture(self, entry):
        registers = {name: self.word0(label) for name, label in entry["registers"].items()}
        if any(value is None for value in registers.values()):
            self.report.fail("capture", "trace status registers not read")
            return
        status = registers["TRACE_STATUS"]
        record, count, valid, last_symbol = (registers["TRACE_TRIG_RECORD"], registers["TRACE_TRIG_SYMBOL"],
                                             registers["TRACE_VALID"], registers["TRACE_LAST_SYMBOL"])
        records, post = entry["records"], entry["post"]
        stopped_by = entry.get("stopped_by")
        if valid & 0xF000F000 or record >> 12 or count >> 16 or last_symbol >> 16:
            self.report.fail("capture", f"unused bits set: TRIG_RECORD {record:#x}, TRIG_SYMBOL {count:#x}, "
                                        f"VALID {valid:#x}, LAST_SYMBOL {last_symbol:#x}")
        last_record = valid >> 16 & 0xFFF
        valid &= 0xFFF
        record &= 0xFFF
        count &= 0xFFFF
        last_symbol &= 0xFFFF

        # Every enabled trigger of the cases comes before the capture stops,
        # so [5] must be set exactly when the capture has one.
        triggered = entry["trigger"] != "none"
        wanted = {None: 3, "host": 3, "core": 3 | 4, "sdram": 3 | 8}[stopped_by] | (0x20 if triggered else 0)
        if status != wanted:
            self.report.fail("capture", f"TRACE_STATUS {status:#x}, expected {wanted:#x}")

        # A reset can stop a capture before its first record is whole, and
        # TRACE_VALID then stays 0.
        lowest = 0 if stopped_by in ("core", "sdram") else 1
        if not 0 <= record < records or not 0 <= last_record < records or not lowest <= valid <= records:
            self.report.fail("capture", f"trigger record {record}, last record {last_record} or valid count "
                                        f"{valid} outside {records} records")
            return
        if valid == 0:
            if last_record or last_symbol:
                self.report.fail("capture", f"no valid record, but last record {last_record} and "
                                            f"TRACE_LAST_SYMBOL {last_symbol}")
            return
        if not triggered:
            self.check_untriggered(entry, record, count, last_record, last_symbol, valid)
            return

        arm = self.at(entry["arm"])
        event = self.at(entry["event"], "req") if entry.get("event") else None
        trigger_s = self.counts.symbol(count, event or arm)
        self.check_trigger_symbol(entry, trigger_s, arm, event)

        # record L counted from the trigger record must hold TRACE_LAST_SYMBOL
        offset = (last_record - record) % records
        if offset >= valid:
            offset -= records
        last_s = self.counts.symbol(last_symbol, event or arm)
        if last_s != trigger_s + offset:
            self.report.fail("capture", f"record {last_record} holds symbol {trigger_s + offset} by the trigger "
                                        f"registers, but TRACE_LAST_SYMBOL {last_symbol} is symbol {last_s}")

        if stopped_by is None:
            pre = valid - 1 - post
            if pre < 0:
                self.report.fail("capture", f"{valid} valid records with {post} after the trigger")
                return
            arm_s = symbol_at(self.times, arm) if self.times and arm else None
            if arm_s is not None:
                expected_pre = min(max(trigger_s - arm_s, 0), records - 1 - post)
                if abs(pre - expected_pre) > 1:
                    self.report.fail("capture", f"{pre} records before the trigger, about {expected_pre} expected")
        else:
            pre = valid - 1
        self.check_records(entry, record, trigger_s, pre, post if stopped_by is None else valid)

    def check_untriggered(self, entry, record, count, last_record, last_symbol, valid):
        """A capture without a trigger keeps the trigger registers as the arm
        cleared them, and its records are labelled back from record L."""
        if record or count:
            self.report.fail("capture", f"no trigger, but TRACE_TRIG_RECORD {record} and "
                                        f"TRACE_TRIG_SYMBOL {count}")
        arm = self.at(entry["arm"])
        stop = self.at(entry["stop"], "req") if entry.get("stop") else None
        last_s = self.counts.symbol(last_symbol, stop or arm)
        if self.times and stop is not None:
            s = symbol_at(self.times, stop)
            if not s - 1 <= last_s <= s + 1:
                self.report.fail("capture", f"host stop in symbol {s}, but the last record holds symbol {last_s}")
        if self.times and arm is not None and valid < entry["records"]:
            first_s = last_s - valid + 1
            expected = symbol_at(self.times, arm) + 1
            if abs(first_s - expected) > 1:
                self.report.fail("capture", f"first record holds symbol {first_s}, about {expected} expected")
        self.check_records(entry, last_record, last_s, valid - 1, 0)

    def check_trigger_symbol(self, entry, trigger_s, arm, event):
        kind = entry["trigger"]
        span = None
        if kind in ("trig_in", "host") and event is not None and self.times:
            s = symbol_at(self.times, event)
            span = (s - 1, s + 1)
        elif kind == "run_start" and entry.get("trigger_symbol") is not None:
            s = entry["trigger_symbol"]
            span = (s, s + 3)
        elif kind == "swap":
            first_use = {}
            for frame in sorted(self.frames, key=lambda f: f["s"]):
                if frame["data"]:
                    first_use.setdefault(frame["version"], frame["s"])
            after_arm = [s for v, s in first_use.items() if arm is None or self.times.get(s, 0) > arm - 100 * US]
            if after_arm:
                s = min(after_arm)
                span = (s - 1, s + 3)
        elif entry.get("trigger_symbol") is not None:
            s = entry["trigger_symbol"]
            span = (s - 1, s + 3)
        if span and not span[0] <= trigger_s <= span[1]:
            self.report.fail("capture", f"{kind} trigger at symbol {trigger_s}, expected {span[0]} to {span[1]}")

    def check_records(self, entry, anchor_record, anchor_s, pre, post):
        """Records read, each labelled by its distance from the anchor record,
        which holds symbol anchor_s, from pre records before it to post after."""
        records = entry["records"]
        tap = entry["tap"]
        port, sample_tap, tone_tap = tap & 3, tap >> 4 & 1, tap >> 5 & 1
        windows = [(w["start"], w["end"]) for w in self.config.get("windows", []) if w.get("missing")]
        by_record = defaultdict(dict)
        for label in entry["reads"]:
            words = self.words(label)
            if words is None:
                continue
            first = self.expect[label]["trace"]
            for index, word in enumerate(words):
                address = first + index
                by_record[address // RECORD_WORDS][address % RECORD_WORDS] = word
        compared = 0
        for r, words in sorted(by_record.items()):
            offset = (r - anchor_record) % records
            if offset > post:
                offset -= records
            if offset < -pre:
                self.stats["trace_unchecked"] += len(words)
                continue
            s = anchor_s + offset
            # Samples of s are written while s arrives and its tones up to 92 us after it.
            # The samples reach the tap a few microseconds after the pins, so a reset
            # just after the end of s can still cut its last samples.
            end = self.times.get(s, 0)
            spans = {"sample": (self.times.get(s - 1, end - SYMBOL_PS), end + 5 * US), "tone": (end, end + 92 * US)}
            hit = {part: any(w[0] <= stop and w[1] >= start for w in windows)
                   for part, (start, stop) in spans.items()}
            if hit["sample"]:
                words = {w: v for w, v in words.items() if w >= SAMPLE_WORDS}
            if hit["tone"]:
                words = {w: v for w, v in words.items() if w < SAMPLE_WORDS}
            skipped = len(by_record[r]) - len(words)
            self.stats["trace_unchecked"] += skipped
            if not words:
                continue
            samples = self.trace.get((s, port, "sample", sample_tap, 0))
            if samples is None:
                self.stats["trace_unchecked"] += len(words)
                continue
            positions = np.array(sorted(words))
            got = np.array([words[w] for w in positions], dtype=np.int64)
            sample_part = positions < SAMPLE_WORDS
            bad = np.flatnonzero(got[sample_part] != samples[positions[sample_part]])
            mismatches = [(int(positions[sample_part][i]), int(got[sample_part][i])) for i in bad]
            tone_positions = positions[~sample_part] - SAMPLE_WORDS
            tone_got = got[~sample_part]
            if len(tone_positions):
                candidates = [key for key in self.trace if key[:4] == (s, port, "tone", tone_tap)]
                if not candidates:
                    self.stats["trace_unchecked"] += len(tone_positions)
                else:
                    best = None
                    for key in candidates:
                        wrong = np.flatnonzero(tone_got != self.trace[key][tone_positions])
                        if best is None or len(wrong) < len(best[1]):
                            best = (key, wrong)
                    mismatches += [(int(tone_positions[i]) + SAMPLE_WORDS, int(tone_got[i])) for i in best[1]]
            compared += len(words)
            self.stats["trace_words"] += len(words)
            if mismatches:
                word, value = mismatches[0]
                self.report.fail("trace", f"record {r} (symbol {s}, port {port}): {len(mismatches)} words differ, "
                                          f"first word {word} is {value:#010x}")
        if entry["reads"] and compared == 0:
            self.report.fail("trace", f"{entry['trigger']} capture: none of the records read was valid")

    def check_log_lines(self):
        for entry in self.log["error"]:
            self.report.fail("error", f"{entry['ps'] / US:.3f} us: {entry['text']}")
        for entry in self.log["stale"]:
            fifo, taken, written = entry["text"].split()
            self.report.fail("stale", f"{entry['ps'] / US:.3f} us: entry {taken} of the {fifo} FIFO taken after "
                                      f"the eth reset, {written} written since")
        for kind in ("sdram", "mdio"):
            for entry in self.log[kind]:
                text = entry.get("text", "")
                counted = re.search(r"\berrors (\d+)", text)
                if "ERROR" in text.split() or (counted and int(counted.group(1))):
                    self.report.fail(kind, f"{entry['ps'] / US:.3f} us: {text}")
        writes = [(m["reg"], m["value"]) for m in self.log["mdio"] if m.get("op") == "write"]
        if not writes:
            self.report.fail("mdio", "no MDIO write logged")
        else:
            position = 0
            for item in writes:
                if position < len(PHY_SETUP) and item == PHY_SETUP[position]:
                    position += 1
            if position < len(PHY_SETUP):
                self.report.fail("mdio", f"PHY set-up writes {PHY_SETUP} not seen in order, got {writes[:6]}")

    def run(self):
        if not self.load():
            return self.stats
        self.check_requests()
        self.check_blocks()
        self.check_log_lines()
        return self.stats


def sdram_statistics(lines):
    stats = {}
    for entry in lines:
        tokens = entry["text"].replace("=", " ").replace(",", " ").split()
        for key, value in zip(tokens, tokens[1:]):
            try:
                stats[key] = int(float(value))
            except ValueError:
                continue
    return stats


# LANE WINDOWS
# Resets and HOLD that the host script requests happen when the device takes
# the write, so their windows are placed from the log.

def host_windows(run_dir, config):
    run_dir = Path(run_dir)
    with open(run_dir / "host_expect.json") as source:
        plan = json.load(source)
    try:
        log = parse_log(run_dir / "host.log")
    except (OSError, LogError):
        return config
    times = {}
    for kind in ("req", "rsp"):
        for entry in log[kind]:
            times.setdefault((kind, entry["label"]), entry["ps"])
    added = []
    for item in plan["windows"]:
        start = times.get(("req", item["start_label"]))
        stop_label = item.get("stop_label") or item["start_label"]
        stop = times.get(("rsp", stop_label), times.get(("req", stop_label)))
        if start is None:
            continue
        if stop is None:
            stop = start + 50 * US
        if item["kind"] == "hold":
            window = {"kind": "host_hold", "start": start, "end": stop + 3 * SYMBOL_PS, "hold": True}
        elif item["kind"] == "coef_clear":
            # NO_COEF idle frames follow the clear until the next swap, which the cases never bring.
            window = {"kind": "host_coef_clear", "start": start, "end": start + 1000 * SYMBOL_PS,
                      "idle": True, "missing": True, "nocoef": True}
        elif item["kind"] in RECOVERY:
            symbols, flags = RECOVERY[item["kind"]]
            window = {"kind": f"host_{item['kind']}", "start": start, "end": stop + 2 * US + symbols * SYMBOL_PS}
            window.update({flag: True for flag in flags})
        else:
            continue
        added.append(window)
    config.setdefault("windows", [])
    config["windows"] = [w for w in config["windows"] if not w["kind"].startswith("host_")] + added
    return config


# MAIN

def check(case_dir, run_dir):
    report = Report()
    checker = Checker(case_dir, run_dir, report)
    stats = checker.run()
    return report, stats


def print_result(name, report, stats):
    report.show()
    verdict = "PASS" if report.count() == 0 else "FAIL"
    print(f"{name} host: requests {stats['requests']}, words checked {stats['checked_words']}, "
          f"coefficient words {stats['coef_words']}, count reads {stats.get('counts_checked', 0)}, "
          f"change reads {stats.get('change_checked', 0)}, "
          f"trace words {stats['trace_words']} "
          f"({stats['trace_unchecked']} unchecked): {verdict}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="check host.log of a top-level run against the model")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("--case", required=True, type=Path)
    run.add_argument("--run", required=True, type=Path)
    windows = sub.add_parser("windows")
    windows.add_argument("--run", required=True, type=Path)
    windows.add_argument("--config", required=True, type=Path)
    sub.add_parser("selftest")
    args = parser.parse_args()

    if args.command == "windows":
        with open(args.config) as source:
            config = json.load(source)
        config = host_windows(args.run, config)
        with open(args.config, "w") as out:
            json.dump(config, out, indent=1)
        return
    if args.command == "selftest":
        import host_selftest
        sys.exit(host_selftest.main())

    report, stats = check(args.case, args.run)
    verdict = print_result(args.run.name, report, stats)
    with open(args.run / "host_summary.json", "w") as out:
        json.dump({"verdict": verdict, "stats": stats, "notes": report.notes,
                   "failures": {k: v for k, v in report.failures.items()}}, out, indent=1)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
