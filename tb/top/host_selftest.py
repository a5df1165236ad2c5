import json
import shutil
import subprocess
import sys
from pathlib import Path

import check_host
from host_script import RECORD_WORDS, SAMPLE_WORDS, STATUS_CODES, READ

ROOT = Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "tbtop" / "host_selftest"
SCENARIOS = ("host_regs", "host_coef", "host_trace", "host_corners", "avg_train", "chg_step")
US = 1_000_000


# SYNTHETIC DEVICE
# Answers every request of a plan the way the model says it must, so that the
# clean log passes and each doctored copy must fail.

class Device:
    def __init__(self, case_dir, plan):
        self.plan = plan
        self.coefficients = check_host.host_data.read_coefficients(case_dir / "coefficients.txt")
        trace = case_dir / "trace.txt"
        self.trace = check_host.host_data.read_trace(trace) if trace.stat().st_size else {}
        self.values = {}
        self.blocks = {}
        self.coef_version = {}
        self.capture = {}
        self.copies = {}
        self.cuts = {}
        self.spoiled = []
        for entry in plan["checks"]:
            if entry["type"] == "cut":
                self.cuts[entry["label"]] = entry["domain"]
            if entry["type"] == "dropped":
                self.spoiled += [(entry["session"], label) for label in entry["labels"]]
            if entry["type"] == "coef_set":
                for label in entry["reads"]:
                    self.coef_version[label] = entry["version"]
                if entry["mode"] == "check":
                    self.copies[entry["after"]] = entry["before"]
            if entry["type"] == "capture":
                self.plan_capture(entry)
            if entry["type"] == "counts":
                self.plan_counts(case_dir, entry)
            if entry["type"] == "change":
                self.plan_change(case_dir, entry)
            if entry["type"] == "change_final":
                final = [0, 0, 0]
                if not entry["static"]:
                    final = [line.split()[2:5] for line in open(case_dir / "changes.txt")
                             if line.startswith("change ")][0]
                for label, count in zip(entry["counts"], final):
                    self.values[label] = int(count)

    def plan_counts(self, case_dir, entry):
        sets, final = [], None
        for line in open(case_dir / "counts.txt"):
            fields = line.split()
            if fields[0] == "restart":
                final = ([int(f) for f in fields[2:5]], [int(f) for f in fields[5:8]])
            else:
                sets.append([int(f) for f in fields[4:7]])
        if entry["final"]:
            flags, counts = final
        elif entry["expect"] is not None:
            flags, counts = entry["restart"], entry["expect"]
        else:
            flags, counts = entry["restart"], sets[entry["set"] - 1]
        flags = entry["restart"] if entry["restart"] is not None else flags or [0, 0, 0]
        version = entry["version"] or 0
        status = version | int(version > 0) << 16 | (version % 2) << 17
        status |= sum(int(flag) << 25 + p for p, flag in enumerate(flags))
        self.values[entry["before"]] = self.values[entry["after"]] = status
        for label, count in zip(entry["counts"], counts):
            self.values[label] = count

    def plan_change(self, case_dir, entry):
        sets = []
        for line in open(case_dir / "changes.txt"):
            fields = line.split()
            if fields[0] != "change":
                sets.append([int(f) for f in fields[1:]])
        index = entry["set"]
        flags = [row[0:3] for row in sets[entry["from_set"] - 1:index]]
        counts = entry["counts"] or [sum(row[p] for row in flags) for p in range(3)]
        version = entry["version"] or 0
        self.values[entry["before"]] = self.values[entry["after"]] = version | int(version > 0) << 16
        self.blocks[entry["read"]] = [entry["gain"]] + list(counts) + sets[index - 1][3:12]

    def plan_capture(self, entry):
        records = sorted({self.plan["expect"][label]["trace"] // RECORD_WORDS for label in entry["reads"]})
        post = entry["post"]
        last = max(records) if records else post
        if entry.get("stopped_by") is None:
            trigger_record = max(last - post, 0)
            valid = trigger_record + 1 + post
        else:
            trigger_record = last
            valid = last + 1
        trigger_s = entry.get("trigger_symbol") or trigger_record + 5
        last_record = valid - 1
        last_symbol = trigger_s + last_record - trigger_record
        status = {None: 3, "host": 3, "core": 7, "sdram": 11}[entry.get("stopped_by")]
        registers = entry["registers"]
        if entry["trigger"] == "none":
            self.values[registers["TRACE_TRIG_RECORD"]] = self.values[registers["TRACE_TRIG_SYMBOL"]] = 0
        else:
            status |= 0x20
            self.values[registers["TRACE_TRIG_RECORD"]] = trigger_record
            self.values[registers["TRACE_TRIG_SYMBOL"]] = trigger_s
        self.values[registers["TRACE_STATUS"]] = status
        self.values[registers["TRACE_VALID"]] = last_record << 16 | valid
        self.values[registers["TRACE_LAST_SYMBOL"]] = last_symbol
        port, sample_tap, tone_tap = entry["tap"] & 3, entry["tap"] >> 4 & 1, entry["tap"] >> 5 & 1
        for label in entry["reads"]:
            self.capture[label] = (last_record, last_symbol, port, sample_tap, tone_tap)

    def trace_words(self, label, first, count):
        last_record, last_symbol, port, sample_tap, tone_tap = self.capture[label]
        words = []
        for address in range(first, first + count):
            record, word = divmod(address, RECORD_WORDS)
            s = last_symbol + record - last_record
            if word < SAMPLE_WORDS:
                source = self.trace.get((s, port, "sample", sample_tap, 0))
                words.append(int(source[word]) if source is not None else 0)
            else:
                keys = sorted(k for k in self.trace if k[:4] == (s, port, "tone", tone_tap))
                words.append(int(self.trace[keys[0]][word - SAMPLE_WORDS]) if keys else 0)
        return words

    def answer(self, label, want):
        status = want["status"][0]
        if status != "OK" or want["op"] != READ:
            return status, []
        count = want["count"]
        if label in self.copies:
            return status, [self.values[self.copies[label]]]
        if label in self.blocks:
            return status, list(self.blocks[label])
        if label in self.values:
            return status, [self.values[label]] + [0] * (count - 1)
        if "coef" in want:
            p, q, bank, first = want["coef"]
            version = self.coef_version[label]
            return status, [int(w) for w in self.coefficients[(version, p, q)][first:first + count]]
        if "trace" in want and label in self.capture:
            return status, self.trace_words(label, want["trace"], count)
        words = [0] * count
        if "words" in want:
            words = [(w or 0) & 0xFFFFFFFF for w in want["words"]] + [0] * (count - len(want["words"]))
        if "value" in want:
            mask, value = want["value"]
            words[0] = value & mask
        if "delta" in want:
            other, add, mask = want["delta"]
            words[0] = (self.values[other] + add) & mask
        if "same" in want:
            words[0] = self.values[want["same"][0]]
        for mask in want.get("nonzero", []):
            words[0] |= mask & -mask
        return status, words

    def log(self):
        lines = ["arp 1000 02:00:00:00:fd:01"]
        lines += [f"mdio {2000 + i} write 0 {reg} {value:04x}" for i, (reg, value) in
                  enumerate(check_host.PHY_SETUP)]
        at = 10 * US
        sequence = {}
        for label, want in self.plan["expect"].items():
            session = want["session"]
            seq = want["seq"] if want.get("raw") else sequence.get(session, 0)
            sequence[session] = seq + 1
            data = 0
            lines.append(f"req {at} {session:08x} {seq} {want['op']} {want['count']} {want['address']:08x} "
                         f"{data:08x} {label}")
            if want.get("need_timeout"):
                lines.append(f"timeout {at + 30 * US} {label}")
                at += 30 * US
            if label in self.cuts:
                lines.append(f"cut {at + US} {self.cuts[label]} read {want['address']:08x}")
            status, words = self.answer(label, want)
            if words:
                self.values[label] = words[0]
            at += 2 * US
            lines.append(f"rsp {at} {session:08x} {seq} {want['op']} {STATUS_CODES[status]} "
                         f"{want['address']:08x} {len(words)} " + " ".join(f"{w:08x}" for w in words) +
                         f" {label}")
            at += 1 * US
        for session, label in self.spoiled:
            kind = label.split(".")[0][len("bad_"):]
            lines.append(f"bad {at} {kind} {session:08x} 0 {label}")
        lines.append(f"mdio {at} link up")
        lines.append(f"sdram {at} errors 0 written 100 read 0 refreshes 3")
        lines.append(f"sdram {at} first_write 0 last_write {at} mean 1.0 MB/s peak 4 words in the 1 us window at 2 us")
        return "\n".join(lines) + "\n"


# DOCTORED LOGS

def doctor(text, fault):
    lines = text.splitlines()
    if fault == "garbage":
        lines.insert(5, "rsp 12x ff")
    elif fault == "error":
        lines.append("error 5000000 UDP checksum wrong")
    elif fault == "stale":
        lines.append("stale 7000000 mac_rx 1 0")
    elif fault == "timeout":
        first = next(line for line in lines if line.startswith("req ") and " STATUS." in line)
        lines.append(f"timeout 6000000 {first.split()[-1]}")
    elif fault == "missing":
        index = max(i for i, line in enumerate(lines) if line.startswith("rsp "))
        del lines[index]
    elif fault in ("coef", "trace"):
        tag = "coef_" if fault == "coef" else "record"
        index = next(i for i, line in enumerate(lines)
                     if line.startswith("rsp ") and line.split()[-1].startswith(tag) and int(line.split()[7]) > 8)
        fields = lines[index].split()
        fields[12] = f"{int(fields[12], 16) ^ 0x10:08x}"
        lines[index] = " ".join(fields)
    elif fault == "answered":
        bad = next(line for line in lines if line.startswith("bad "))
        lines.append(f"rsp 7000000 {bad.split()[3]} 0 1 0 00000000 1 64666478 -")
    elif fault == "uncut":
        lines = [line for line in lines if not line.startswith("cut ")]
    elif fault == "cut_ok":
        index = next(i for i, line in enumerate(lines) if line.startswith("rsp ") and " cut_" in line)
        fields = lines[index].split()
        fields[5] = "0"
        lines[index] = " ".join(fields[:7] + ["1", "00000000"] + fields[-1:])
    elif fault == "dropped_count":
        index = next(i for i, line in enumerate(lines) if line.startswith("rsp ") and "dropped_counted." in line)
        fields = lines[index].split()
        fields[8] = f"{int(fields[8], 16) + 1:08x}"
        lines[index] = " ".join(fields)
    elif fault in ("count", "restart"):
        tag = "count_B." if fault == "count" else "counts_status."
        index = next(i for i, line in enumerate(lines) if line.startswith("rsp ") and tag in line.split()[-1])
        fields = lines[index].split()
        fields[8] = f"{int(fields[8], 16) ^ (1 if fault == 'count' else 1 << 26):08x}"
        lines[index] = " ".join(fields)
    elif fault in ("change_count", "change_sum", "change_final"):
        tag = {"change_count": "change_read.", "change_sum": "change_read.", "change_final": "change_count_C."}[fault]
        index = [i for i, line in enumerate(lines) if line.startswith("rsp ") and tag in line.split()[-1]][-1]
        fields = lines[index].split()
        word = {"change_count": 9, "change_sum": 18, "change_final": 8}[fault]
        fields[word] = f"{int(fields[word], 16) ^ 1:08x}"
        lines[index] = " ".join(fields)
    elif fault in ("trigger_seen", "last_symbol", "untriggered_label"):
        tag = "capture_trace_status." if fault == "trigger_seen" else "capture_trace_last_symbol."
        found = [i for i, line in enumerate(lines) if line.startswith("rsp ") and line.split()[-1].startswith(tag)]
        index = found[-1] if fault == "untriggered_label" else found[0]
        fields = lines[index].split()
        fields[8] = f"{int(fields[8], 16) ^ (0x20 if fault == 'trigger_seen' else 1):08x}"
        lines[index] = " ".join(fields)
    elif fault == "status":
        index = next(i for i, line in enumerate(lines) if line.startswith("rsp ") and "ID." in line)
        fields = lines[index].split()
        fields[5] = "1"
        fields[7] = "0"
        lines[index] = " ".join(fields[:8] + fields[-1:])
    return "\n".join(lines) + "\n"


FAULTS = {"host_regs": ["garbage", "error", "stale", "timeout", "missing", "coef", "status", "absent"],
          "host_coef": ["coef"],
          "host_trace": ["trace", "trigger_seen", "last_symbol", "untriggered_label"],
          "host_corners": ["answered", "uncut", "cut_ok", "dropped_count"],
          "avg_train": ["count", "restart", "change_final"],
          "chg_step": ["change_count", "change_sum", "change_final"]}


def main():
    failed = 0
    for name in SCENARIOS:
        case_dir = OUT / "cases" / name
        run_dir = OUT / "runs" / name
        # written again when the case file or a file of the model changes
        model_files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "model").rglob("*")
                             if path.is_file() and "__pycache__" not in path.parts)
        subprocess.run([sys.executable, str(ROOT / "tools" / "run_stage.py"), "--stamp", f"{case_dir}.stamp",
                        "--inputs", f"tests/cases/{name}.yaml", *model_files, "--outputs", str(case_dir / "case.txt"),
                        "--", sys.executable, "-m", "model.cases", "--case", name, "--out", str(case_dir)],
                       cwd=ROOT, check=True)
        shutil.rmtree(run_dir, ignore_errors=True)
        subprocess.run([sys.executable, str(Path(__file__).parent / "scenario.py"), "prepare", name,
                        "--case-dir", str(case_dir), "--run-dir", str(run_dir)], check=True)
        plan = json.load(open(run_dir / "host_expect.json"))
        clean = Device(case_dir, plan).log()

        (run_dir / "host.log").write_text(clean)
        report, stats = check_host.check(case_dir, run_dir)
        verdict = check_host.print_result(f"{name} clean", report, stats)
        if verdict != "PASS":
            print(f"ERROR: the clean synthetic log of {name} failed")
            failed += 1

        for fault in FAULTS[name]:
            if fault == "absent":
                (run_dir / "host.log").unlink()
            else:
                (run_dir / "host.log").write_text(doctor(clean, fault))
            report, stats = check_host.check(case_dir, run_dir)
            if report.count() == 0:
                print(f"ERROR: {name}: the planted fault {fault} passed the host checker")
                failed += 1
            else:
                print(f"{name}: fault {fault} caught ({', '.join(sorted(report.failures))})")
    print(f"=== host checker selftest: {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
