#!/usr/bin/env python3
"""Check that the fdx_core subsystem can go to silicon as written, and report what a silicon team needs."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TOP = "fdx_core"
WRAPPERS = ("mem_dp", "mem_tdp", "mem_dp_2clk", "mem_rom")
GATE = "clock_gate"
REQUIRED = WRAPPERS + (GATE,)
YOSYS_TIMEOUT = 1800
LINT_TIMEOUT = 300

# CELL CLASSES
GATE_TYPES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}
FLOP_PATTERN = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_([NP01]+)_$")
LATCH_PATTERN = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_[NP01]*_?$|^\$(dlatch|adlatch|dlatchsr|sr)$")
ASYNC_FLOPS = {"ALDFF", "ALDFFE", "DFFSR", "DFFSRE"}
IGNORED_TYPES = {"$scopeinfo"}
FILE_TASKS = re.compile(
    r"\$(readmem[hb]|writemem[hb]|fopen|fclose|fread|fscanf|fgets|fgetc|ungetc|feof|ferror|fseek|ftell"
    r"|frewind|fflush|fwrite[bho]?|fdisplay[bho]?|fstrobe[bho]?|fmonitor[bho]?|dumpfile|dumpvars)\b")
STAT_LINE = re.compile(r"^\s*(\d+|-)\s+(\S.*?)\s*$")
STAT_KEYS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
             "memories", "memory bits", "processes", "cells", "submodules"}

# MEMORY NOTES
# What the design does where a read could meet a write, and what keeps unwritten
# or undefined words from a control output, by group of instances.
MEMORY_NOTES = [
    ("delay", r"g_stage\[\d+\]\.g_ram\.u_delay$",
     "Never. The read runs one step ahead of the write address.",
     "A point is real only once the pipeline has filled (out_valid of fft_sdf)."),
    ("reorder", r"\.u_reorder$",
     "Never. One symbol half is written while the other is read.",
     "A half is read only after its bin 1,023 is in, and every bin carries its own valid."),
    ("tones", r"\.tones$",
     "Never. Tone k of symbol s+2 is written 5.1 us after its read for symbol s (Latency).",
     "Tones are data only. Frames carry NO_COEF until the first swap."),
    ("sums", r"\.g_acc\[\d\]\.sums$",
     "Never. A write of tone k falls in a clock without a bin read, and the denoiser reads after the run.",
     "At m = 0 the correlator overwrites instead of adding (Correlator), so no unwritten word enters a sum."),
    ("taps", r"\.u_taps$",
     "Not stated in the specification.",
     "Taps are data on the way to the forward pass (Denoiser)."),
    ("coef", r"\.coef$",
     "Yes. Port A reads the shadow bank while port B stores into it, and the read data is undefined.",
     "The bank select discards the tone read of the shadow, and a host read of the shadow during WRITING "
     "is undefined (Averaged store). Frames carry NO_COEF until the first swap, and s_p = 0 never uses A."),
    ("rom", r"u_rom$|\.g_rom\b|twiddle",
     "No write port.",
     "Contents are fixed at build time."),
]


class CannotRun(Exception):
    """A step that could not run or whose output could not be read."""


SHOWN_PER_RULE = 12


class Result:
    def __init__(self):
        self.findings = []     # (rule, detail)
        self.steps = []        # (step, status, seconds, note)
        self.data = {}

    def fail(self, rule, detail):
        self.findings.append((rule, detail))

    def grouped(self):
        """Findings by rule, at most SHOWN_PER_RULE of each, with a count of the rest."""
        rules = defaultdict(list)
        for rule, detail in self.findings:
            rules[rule].append(detail)
        lines = []
        for rule, details in rules.items():
            lines += [(rule, detail) for detail in details[:SHOWN_PER_RULE]]
            if len(details) > SHOWN_PER_RULE:
                lines.append((rule, f"and {len(details) - SHOWN_PER_RULE} more of this rule"))
        return lines

    def step(self, name, status, seconds, note=""):
        self.steps.append((name, status, round(seconds, 1), note))


# FILE LIST
def read_file_list(root, listing):
    path = root / listing
    if not path.is_file():
        raise CannotRun(f"file list {listing} is missing")
    files = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//", 1)[0].split("#", 1)[0].strip()
        if not text:
            continue
        if text.startswith(("+", "-")) or " " in text or not text.endswith((".sv", ".v")):
            raise CannotRun(f"{listing}:{number}: cannot parse '{line.strip()}'")
        files.append(text)
    if not files:
        raise CannotRun(f"{listing} lists no files")
    return files


# SOURCE SCAN
def blank_comments(text):
    """Comments and string contents become spaces, newlines stay, so offsets and lines still match."""
    out = []
    i, size = 0, len(text)
    while i < size:
        if text.startswith("//", i):
            end = text.find("\n", i)
            end = size if end < 0 else end
            out.append(" " * (end - i))
            i = end
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            end = size if end < 0 else end + 2
            out.append(re.sub(r"[^\n]", " ", text[i:end]))
            i = end
        elif text[i] == '"':
            j = i + 1
            while j < size and text[j] not in '"\n':
                j += 2 if text[j] == "\\" else 1
            out.append('"' + " " * (min(j, size) - i - 1))
            i = j
            if i < size and text[i] == '"':
                out.append('"')
                i += 1
        else:
            out.append(text[i])
            i += 1
    return "".join(out)


UNIT_PATTERN = re.compile(r"\b(module|macromodule|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)")
UNIT_END = re.compile(r"\b(endmodule|endpackage|endinterface)\b")


def scan_sources(root, files, result):
    units = {}
    texts = {}
    for name in files:
        path = root / name
        if not path.is_file():
            raise CannotRun(f"listed file {name} is missing")
        text = blank_comments(path.read_text())
        texts[name] = text
        spans = []
        for start in UNIT_PATTERN.finditer(text):
            end = UNIT_END.search(text, start.end())
            if end is None:
                raise CannotRun(f"{name}: {start.group(1)} {start.group(2)} has no end")
            kind = "package" if start.group(1) == "package" else "module"
            unit = start.group(2)
            if unit in units:
                result.fail("file list", f"{unit} is defined in {units[unit][1]} and in {name}")
            units[unit] = (kind, name)
            spans.append((start.start(), end.end(), unit))

        for match in list(re.finditer(r"\b(initial|final)\b", text)) + list(FILE_TASKS.finditer(text)):
            owner = next((unit for first, last, unit in spans if first <= match.start() < last), None)
            if owner in WRAPPERS:
                continue
            line = text.count("\n", 0, match.start()) + 1
            where = f"module {owner}" if owner else "outside any module"
            what = f"{match.group(0)} block" if match.group(1) in ("initial", "final") else f"file task {match.group(0)}"
            result.fail("initial or file read", f"{what} at {name}:{line} in {where}")
    return units, texts


# LINT
def run_lint(root, listing, result):
    tool = shutil.which("verilator")
    if tool is None:
        raise CannotRun("verilator is not on the PATH")
    start = time.monotonic()
    try:
        run = subprocess.run([tool, "--lint-only", "-Wall", "-f", listing, "--top-module", TOP],
                             cwd=root, capture_output=True, text=True, timeout=LINT_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"lint ran past {LINT_TIMEOUT} s")
    seconds = time.monotonic() - start
    messages = [line for line in (run.stdout + run.stderr).splitlines()
                if line.startswith("%") and not line.startswith("%Error: Exiting due to")]
    if run.returncode != 0 or messages:
        for line in messages or [f"verilator exit {run.returncode}"]:
            missing = re.search(r"Cannot find file containing module: '(\w+)'", line)
            if missing:
                result.fail("file list", f"module {missing.group(1)} is instantiated but no listed file defines it")
            else:
                result.fail("lint", line)
        result.step("lint", "fail", seconds, f"{len(messages)} messages")
    else:
        result.step("lint", "pass", seconds)


# SYNTHESIS
def run_yosys(root, flow, build, result, primitives, step, log_name):
    tool = shutil.which("yosys")
    if tool is None:
        raise CannotRun("yosys is not on the PATH")
    if not flow.is_file():
        raise CannotRun(f"flow script {flow} is missing")
    build.mkdir(parents=True, exist_ok=True)
    log_path = build / log_name
    log_path.unlink(missing_ok=True)
    env = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    start = time.monotonic()
    try:
        run = subprocess.run([tool, "-q", "-l", str(log_path), "-s", str(flow)],
                             cwd=root, capture_output=True, text=True, timeout=YOSYS_TIMEOUT, env=env)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {YOSYS_TIMEOUT} s in the {step} step")
    seconds = time.monotonic() - start
    log = log_path.read_text() if log_path.is_file() else run.stdout + run.stderr
    if run.returncode != 0:
        unknown = sorted(set(re.findall(r"unknown module '(\w+)'", log)))
        for name in unknown:
            if name in primitives:
                result.fail("FPGA primitive", f"{name} is instantiated (an ECP5 primitive)")
            else:
                result.fail("file list", f"module {name} is instantiated but no listed file defines it")
        errors = [line.strip() for line in log.splitlines() if re.search(r"\berror\b|ERROR", line)]
        result.step(step, "fail", seconds, errors[0] if errors else f"yosys exit {run.returncode}")
        raise CannotRun(f"yosys failed in the {step} step: {errors[0] if errors else run.returncode}")
    warnings = sorted(set(line.strip() for line in log.splitlines() if line.startswith("Warning:")))
    result.data.setdefault("yosys_warnings", []).extend(warnings)
    result.step(step, "pass", seconds, f"{len(warnings)} distinct warnings")


def ecp5_primitives():
    """Names of the ECP5 primitives, taken from the cell models that ship with Yosys."""
    try:
        share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                               timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        raise CannotRun("yosys-config is not on the PATH")
    names = set()
    for model in ("cells_bb.v", "cells_sim.v"):
        path = Path(share) / "ecp5" / model
        if not path.is_file():
            raise CannotRun(f"{path} is missing, so FPGA primitives cannot be named")
        names |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    if "DP16KD" not in names:
        raise CannotRun("the ECP5 cell models name no DP16KD")
    return names


def load_json(path):
    if not path.is_file():
        raise CannotRun(f"{path.name} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path.name} cannot be read: {error}")


# SHELL
def check_shell(shell, result):
    """No gate outside the subsystem may drive its ports, directly or through logic."""
    outside = 0
    for module, body in sorted(shell.get("modules", {}).items()):
        cells = body.get("cells", {})
        gates = {name: data for name, data in cells.items() if data["type"] == GATE}
        cores = {name: data for name, data in cells.items() if data["type"] == TOP}
        outside += len(gates)
        if not gates or not cores:
            continue
        loads = defaultdict(list)
        for name, data in cells.items():
            for pin, bits in data["connections"].items():
                if data.get("port_directions", {}).get(pin) != "output":
                    for bit in bits:
                        loads[bit].append((name, pin))
        for gate, data in sorted(gates.items()):
            seen = set()
            stack = [bit for pin in ("gclk", "gen") for bit in data["connections"][pin] if isinstance(bit, int)]
            while stack:
                bit = stack.pop()
                for load, pin in loads.get(bit, []):
                    kind = cells[load]["type"]
                    if kind == TOP:
                        result.fail("gate outside the subsystem",
                                    f"port {pin} of {TOP} {load} is driven from {gate} in {base_name(module)}")
                    elif kind.startswith("$") and "Y" in cells[load]["connections"] and not kind.endswith("ff"):
                        for out in cells[load]["connections"]["Y"]:
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                stack.append(out)
    result.data["shell_gates"] = outside


# REPORTS
def parse_stat(text):
    """Cell counts of the one flattened module. Every line must be understood."""
    if not re.search(rf"^=== {TOP} ===$", text, re.M):
        raise CannotRun(f"stat report has no section for {TOP}")
    counts = Counter()
    total = None
    section = False
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith(("+--", "|")) or stripped == "Printing statistics.":
            continue
        if re.match(r"^\d+\. Printing statistics\.$", stripped):
            continue
        if stripped.startswith("==="):
            if stripped not in (f"=== {TOP} ===", "=== design hierarchy ==="):
                raise CannotRun(f"stat report has an unexpected section '{stripped}'")
            section = stripped == f"=== {TOP} ==="
            continue
        match = STAT_LINE.match(line)
        if not match:
            raise CannotRun(f"stat report line not understood: '{stripped}'")
        value, key = match.groups()
        if key in STAT_KEYS:
            if key == "cells" and section:
                total = int(value)
            continue
        if key.startswith("$") or key == GATE:
            if section:
                counts[key] += int(value)
            continue
        if key == TOP:
            continue
        raise CannotRun(f"stat report line not understood: '{stripped}'")
    if total is None:
        raise CannotRun("stat report gives no cell total")
    if sum(counts.values()) != total:
        raise CannotRun(f"stat report cell types add up to {sum(counts.values())}, not {total}")
    return counts


def parse_check(text):
    match = re.findall(r"Found and reported (\d+) problems\.", text)
    if len(match) != 1:
        raise CannotRun("check report has no problem count")
    return int(match[0])


# COARSE NETLIST
def base_name(module):
    return module.split("$", 1)[0].lstrip("\\")


def instance_path(module):
    return module.split("$", 1)[1].split(".", 1)[1] if "$" in module else module


def memory_list(coarse, result):
    memories = []
    for module, body in sorted(coarse["modules"].items()):
        if body.get("attributes", {}).get("blackbox"):
            continue
        owner = base_name(module)
        for cell, data in sorted(body.get("cells", {}).items()):
            if data["type"] in ("$mem", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"):
                raise CannotRun(f"memory port {cell} in {module} was left uncollected")
            if data["type"] != "$mem_v2":
                continue
            p = data["parameters"]
            links = data["connections"]
            memid = p["MEMID"]
            dynamic_write = any(isinstance(bit, int) for bit in links.get("WR_ADDR", []))
            dynamic_read = any(isinstance(bit, int) for bit in links.get("RD_ADDR", []))
            where = data.get("attributes", {}).get("src", module)
            if owner in WRAPPERS:
                memory = describe_memory(owner, instance_path(module), p)
                attributes = data.get("attributes", {})
                style = attributes.get("rom_style") or attributes.get("ram_style")
                if style:
                    memory["wrapper"] += f" ({style})"
                memories.append(memory)
            elif dynamic_write or (dynamic_read and memid.startswith("\\")):
                result.fail("memory outside the wrappers",
                            f"{memid.lstrip(chr(92))} in {instance_path(module)} ({where}), "
                            f"{int(p['SIZE'], 2)} x {int(p['WIDTH'], 2)}")
            else:
                # Constant addresses are a register array, and an automatic name is
                # a case table that Yosys turned into a ROM. Both become logic.
                result.data.setdefault("arrays", []).append(
                    (instance_path(module), memid.lstrip("\\"), int(p["SIZE"], 2), int(p["WIDTH"], 2)))
    return memories


def describe_memory(wrapper, path, p):
    reads = int(p["RD_PORTS"], 2)
    writes = int(p["WR_PORTS"], 2)
    clocked = p["RD_CLK_ENABLE"]
    transparent = int(p["RD_TRANSPARENCY_MASK"], 2)
    undefined = int(p["RD_COLLISION_X_MASK"], 2)
    if writes == 0:
        collision = "no write port"
    elif undefined:
        collision = "undefined"
    elif transparent:
        collision = "new word"
    else:
        collision = "old word"
    if wrapper == "mem_dp_2clk":
        collision = "undefined (two clocks)"
    if wrapper == "mem_tdp":
        ports = f"{reads} read/write"
    else:
        ports = f"{writes} write, {reads} read"
    note = next((name for name, pattern, _, _ in MEMORY_NOTES if re.search(pattern, path)), "none")
    return {
        "instance": path, "wrapper": wrapper, "depth": int(p["SIZE"], 2), "width": int(p["WIDTH"], 2),
        "ports": ports, "synchronous_read": "0" not in clocked, "collision": collision, "note": note,
    }


# GENERIC NETLIST
class Netlist:
    def __init__(self, data):
        if TOP not in data.get("modules", {}):
            raise CannotRun(f"generic netlist has no module {TOP}")
        top = data["modules"][TOP]
        self.cells = top.get("cells", {})
        self.ports = top.get("ports", {})
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or len(label) < len(self.names[bit]):
                        self.names[bit] = label
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, data in self.cells.items():
            directions = data.get("port_directions", {})
            for pin, bits in data["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise CannotRun(f"cell {cell} ({data['type']}) has no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell, pin, index)
                    else:
                        self.loads[bit].append((cell, pin, index))
        self.outputs = defaultdict(list)
        for port, data in self.ports.items():
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, int):
                    if data["direction"] == "input":
                        self.driver[bit] = (None, port, index)
                    else:
                        self.outputs[bit].append((port, index))

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")


def scope_of(cell):
    """Instance path of a cell in the flattened netlist, empty at the top."""
    if not cell.startswith("$flatten\\"):
        return ""
    parts = re.split(r"\.(?=[\\$])", cell[len("$flatten\\"):])
    return ".".join(part.lstrip("\\") for part in parts[:-1])


def unit_of(cell):
    scope = scope_of(cell)
    if not scope:
        return TOP
    return re.split(r"\.(?=[\\$])", cell[len("$flatten\\"):])[0]


def readable(cell):
    return cell.replace("$flatten\\", "").replace(".\\", ".")


def label(net, cell):
    """A cell by its scope and the net it drives, which reads better than an automatic cell name."""
    data = net.cells[cell]
    for pin in ("Q", "Y", "RD_DATA"):
        bits = [bit for bit in data["connections"].get(pin, []) if isinstance(bit, int)]
        if bits and bits[0] in net.names:
            scope = scope_of(cell)
            return f"{scope}.{net.names[bits[0]]}" if scope and not net.names[bits[0]].startswith(scope) \
                else net.names[bits[0]]
    return readable(cell)


def flop_kind(cell_type):
    match = FLOP_PATTERN.match(cell_type)
    return match.groups() if match else None


def is_combinational(cell_type):
    return cell_type in GATE_TYPES


def classify_cells(net, result):
    counts = Counter()
    for cell, data in net.cells.items():
        kind = data["type"]
        if kind in IGNORED_TYPES:
            continue
        counts[kind] += 1
        source = data.get("attributes", {}).get("src", "no source line")
        if LATCH_PATTERN.match(kind):
            result.fail("latch", f"{kind} {label(net, cell)} ({source})")
        elif kind == GATE or kind in GATE_TYPES or flop_kind(kind) or kind == "$mem_v2":
            continue
        elif not kind.startswith("$"):
            what = "FPGA primitive" if kind in result.data["primitives"] else "unknown cell"
            result.fail("FPGA primitive", f"{what} {kind} {readable(cell)}")
        else:
            result.fail("unexpected cell", f"{kind} {readable(cell)} ({source}) is not a generic gate, flop or memory")
    return counts


def check_gates(net, result):
    gates = []
    for cell, data in sorted(net.cells.items()):
        if data["type"] != GATE:
            continue
        links = data["connections"]
        for pin in ("clk", "enable", "test_enable", "gclk", "gen"):
            if len(links.get(pin, [])) != 1:
                raise CannotRun(f"clock gate {readable(cell)} has no single-bit pin {pin}")
        gclk, gen = links["gclk"][0], links["gen"][0]
        gate = {"instance": readable(cell), "clock": describe_source(net, links["clk"][0]),
                "enable": describe_source(net, links["enable"][0]),
                "test_enable": describe_source(net, links["test_enable"][0]),
                "flops": Counter(), "memories": 0}
        gates.append(gate)
        if not isinstance(gen, int) or not isinstance(gclk, int):
            result.fail("gen use", f"{gate['instance']} has a constant on gclk or gen")
            continue

        # gen fanout
        enabled = set()
        seen, stack = {gen}, [gen]
        while stack:
            bit = stack.pop()
            for port, index in net.outputs.get(bit, []):
                result.fail("gen use", f"gen of {gate['instance']} reaches output port {port}[{index}]")
            for load, pin, index in net.loads.get(bit, []):
                data = net.cells[load]
                kind = data["type"]
                source = data.get("attributes", {}).get("src", "")
                if is_combinational(kind):
                    if bit == gen:
                        result.fail("gen use", f"gen of {gate['instance']} feeds logic ({kind} {label(net, load)})")
                    for out in data["connections"]["Y"]:
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            stack.append(out)
                elif flop_kind(kind) and pin == "E" and bit == gen:
                    clock = data["connections"]["C"][0]
                    if clock != gclk:
                        result.fail("gen on another clock",
                                    f"{label(net, load)} ({source}) is enabled by gen of {gate['instance']} "
                                    f"but clocked by {net.name(clock)}, not its gclk")
                    else:
                        enabled.add(load)
                elif kind == "$mem_v2" and pin in ("WR_EN", "RD_EN") and bit == gen:
                    clock_pin = "WR_CLK" if pin == "WR_EN" else "RD_CLK"
                    ports = max(1, len(data["connections"][clock_pin]))
                    width = len(data["connections"][pin]) // ports
                    if data["connections"][clock_pin][index // width] != gclk:
                        result.fail("gen on another clock",
                                    f"memory {label(net, load)} {pin} comes from gen of {gate['instance']} "
                                    f"on another clock")
                    else:
                        gate["memories"] += 1
                else:
                    via = "" if bit == gen else "through logic "
                    result.fail("gen use", f"gen of {gate['instance']} reaches {via}pin {pin} of {kind} "
                                           f"{label(net, load)} ({source})")

        # gclk loads
        for load, pin, index in net.loads.get(gclk, []):
            data = net.cells[load]
            kind = data["type"]
            if flop_kind(kind) and pin == "C":
                if load in enabled:
                    gate["flops"][unit_of(load)] += 1
                else:
                    result.fail("gclk without gen",
                                f"{label(net, load)} is clocked by gclk of {gate['instance']} but not enabled by its gen")
            elif kind == "$mem_v2" and pin in ("WR_CLK", "RD_CLK"):
                enable = data["connections"][pin.replace("CLK", "EN")]
                width = len(enable) // len(data["connections"][pin])
                if any(bit != gen for bit in enable[index * width:(index + 1) * width]):
                    result.fail("gclk without gen", f"memory {label(net, load)} {pin[:2]} port {index} is clocked "
                                                    f"by gclk of {gate['instance']} but not enabled by its gen")
            else:
                result.fail("gclk use", f"gclk of {gate['instance']} reaches pin {pin} of {kind} {readable(load)}")
        for port, index in net.outputs.get(gclk, []):
            result.fail("gclk use", f"gclk of {gate['instance']} reaches output port {port}[{index}]")
        if not gate["flops"] and not gate["memories"]:
            result.fail("gen use", f"{gate['instance']} has no flop behind it")
    return gates


def describe_source(net, bit):
    if bit in ("0", "1"):
        return f"constant {bit}"
    source = net.driver.get(bit)
    if source is None:
        return "undriven"
    if source[0] is None:
        width = len(net.ports[source[1]]["bits"])
        return f"port {source[1]}" + (f"[{source[2]}]" if width > 1 else "")
    kind = net.cells[source[0]]["type"]
    if flop_kind(kind):
        return f"flop {net.name(bit)}"
    return f"logic ({net.name(bit)})"


# PORT TIMING
def pin_class(kind, pin):
    match = flop_kind(kind)
    if match:
        if pin == "C":
            return "clock"
        if pin in ("R", "S", "L", "AD"):
            asynchronous = match[0] in ASYNC_FLOPS or (match[0] in ("DFF", "DFFE") and len(match[1]) >= 3)
            return "reset" if asynchronous else "data"
        return "data"
    if kind == "$mem_v2":
        return "clock" if pin.endswith("CLK") else "data"
    return "data"


def longest(net, seeds, forward):
    """Longest count of gates from the seed bits to each endpoint, forward or backward."""
    level = {bit: 0 for bit in seeds}
    cone = set()
    stack = list(seeds)
    edges = defaultdict(list)
    while stack:
        bit = stack.pop()
        if forward:
            nexts = [(cell, out) for cell, pin, _ in net.loads.get(bit, []) if is_combinational(net.cells[cell]["type"])
                     for out in net.cells[cell]["connections"]["Y"] if isinstance(out, int)]
        else:
            source = net.driver.get(bit)
            nexts = []
            if source and source[0] is not None and is_combinational(net.cells[source[0]]["type"]):
                nexts = [(source[0], b) for pin, bits in net.cells[source[0]]["connections"].items()
                         if pin != "Y" for b in bits if isinstance(b, int)]
        for cell, other in nexts:
            edges[bit].append((cell, other))
            if other not in cone and other not in level:
                cone.add(other)
                stack.append(other)

    # Kahn order over the cone
    incoming = Counter()
    for bit, targets in edges.items():
        for _, other in targets:
            incoming[other] += 1
    ready = [bit for bit in seeds]
    done = 0
    while ready:
        bit = ready.pop()
        done += 1
        for cell, other in edges.get(bit, []):
            step = 0 if net.cells[cell]["type"] == "$_BUF_" else 1
            level[other] = max(level.get(other, 0), level[bit] + step)
            incoming[other] -= 1
            if incoming[other] == 0:
                ready.append(other)
    if done < len(cone) + len(set(seeds)):
        raise CannotRun("combinational loop in the generic netlist")
    return level


def port_timing(net, result):
    rows = []
    for port, data in net.ports.items():
        bits = [bit for bit in data["bits"] if isinstance(bit, int)]
        row = {"port": port, "direction": data["direction"], "width": len(data["bits"])}
        if data["direction"] == "input":
            level = longest(net, bits, True)
            reach = defaultdict(int)
            for bit, depth in level.items():
                for cell, pin, _ in net.loads.get(bit, []):
                    kind = net.cells[cell]["type"]
                    if not is_combinational(kind):
                        if kind == GATE:
                            group = "clock" if pin == "clk" else "gate"
                        else:
                            group = pin_class(kind, pin)
                        reach[group] = max(reach[group], depth)
                if bit in net.outputs:
                    reach["output"] = max(reach["output"], depth)
            row["reach"] = dict(reach)
        else:
            level = longest(net, bits, False)
            start = {}
            for bit, depth in level.items():
                source = net.driver.get(bit)
                if source is None:
                    continue
                group = "input" if source[0] is None else (
                    None if is_combinational(net.cells[source[0]]["type"]) else "register")
                if group:
                    start[group] = max(start.get(group, 0), depth)
            constant = all(not isinstance(bit, int) for bit in data["bits"])
            row["reach"] = start if not constant else {"constant": 0}
        rows.append(row)
    for row in rows:
        if "output" in row["reach"] or "input" in row["reach"]:
            result.data.setdefault("feedthrough", []).append(row["port"])
    return rows


def levels(depth):
    return "1 level" if depth == 1 else f"{depth} levels"


def timing_text(row):
    reach = row["reach"]
    if row["direction"] == "input":
        if not reach:
            return "unused"
        parts = []
        for group, label in (("clock", "clock"), ("reset", "asynchronous reset"), ("gate", "clock gate enable"),
                             ("data", "data"), ("output", "output")):
            if group in reach:
                depth = reach[group]
                if group == "data" and depth == 0:
                    parts.append("registered at the boundary")
                else:
                    parts.append(f"{label}, {levels(depth)}" if depth else f"{label}, direct")
        return "; ".join(parts)
    if "constant" in reach:
        return "constant"
    parts = []
    if "register" in reach:
        depth = reach["register"]
        parts.append("registered at the boundary" if depth == 0 else f"{levels(depth)} after a register")
    if "input" in reach:
        parts.append(f"{levels(reach['input'])} from an input")
    return "; ".join(parts) or "undriven"


# REPORT DOCUMENT
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def table(headers, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)] if rows else [len(h) for h in headers]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_document(path, result, command, commit):
    data = result.data
    out = [".. Generated by tools/silicon_check.py (make silicon). Edit the generator, not this file.", "",
           "Subsystem for silicon", "=====================", ""]
    verdict = "passed" if not result.findings else f"failed with {len(result.findings)} findings"
    out += [
        f"The subsystem is ``{TOP}`` and every module under it. It is written for silicon: memories sit behind "
        "the four wrappers, and every clock gate or divider is a ``clock_gate`` cell whose flops are clocked by "
        "``gclk`` and enabled by ``gen``. This note is what a silicon team needs to take it over. It is made by "
        "the silicon check, which lints the file list alone, synthesizes it with the generic Yosys flow "
        "(memories kept as memory cells, ``clock_gate`` a black box, no cell library) and checks the netlist "
        "against the rules of the specification's silicon check section.", "",
        f"This copy was made by ``{command}`` on commit {commit}, and the check {verdict}.", "",
    ]

    out += ["Steps", "-----", ""]
    out += [table(["Step", "Result", "Seconds", "Note"], [(s, st, sec, note or "") for s, st, sec, note in result.steps]), ""]

    out += ["Findings", "--------", ""]
    if result.findings:
        out += ["Each finding below fails the check.", ""]
        out += [f"- {rule}: {detail}" for rule, detail in result.grouped()]
    else:
        out += ["None."]
    out += [""]

    if "files" in data:
        out += ["Files", "-----", "", "The subsystem's file list is ``rtl/subsystem.f``. It contains these files, in "
                "compile order:", ""]
        out += [f"- ``{name}``" for name in data["files"]]
        out += [""]

    if "counts" in data:
        counts = data["counts"]
        flops = {k: v for k, v in counts.items() if flop_kind(k)}
        logic = {k: v for k, v in counts.items() if k in GATE_TYPES}
        other = {k: v for k, v in counts.items() if k not in flops and k not in logic}
        out += ["Generic cells", "-------------", "",
                f"The flattened generic netlist has {sum(counts.values()):,} cells: "
                f"{sum(logic.values()):,} gates, {sum(flops.values()):,} flops and "
                f"{counts.get('$mem_v2', 0)} memories.", ""]
        rows = [(k, f"{v:,}") for k, v in sorted(logic.items())]
        rows += [(k, f"{v:,}") for k, v in sorted(flops.items())]
        rows += [(k, f"{v:,}") for k, v in sorted(other.items())]
        out += [table(["Cell", "Count"], rows), ""]
        if "units" in data:
            out += ["By unit:", ""]
            out += [table(["Unit", "Cells", "Flops"], [(u, f"{c:,}", f"{f:,}") for u, (c, f) in sorted(data["units"].items())]), ""]

    if "memories" in data:
        out += ["Memories", "--------", "",
                "Read data appears one clock after the read enable in the memory cell, plus one clock when the "
                "wrapper has its output register (``OUT_REG``). The collision column gives what a read returns "
                "when a write to the same address falls in the same clock, as Yosys inferred it from the "
                "wrapper body. Memory contents have no reset.", ""]
        rows = [(m["instance"], m["wrapper"], m["depth"], m["width"], m["ports"], m["latency"], m["collision"],
                 m["note"]) for m in data["memories"]]
        out += [table(["Instance", "Wrapper", "Depth", "Width", "Ports", "Latency", "Collision", "Note"], rows), ""]
        used = {m["note"] for m in data["memories"]}
        out += ["The notes say whether the design lets a read meet a write of the same address in one clock, and "
                "what keeps unwritten or undefined words from a control output. A note that names a section "
                "is taken from that section of the specification, and the others from the RTL.", ""]
        for name, _, meets, guard in MEMORY_NOTES:
            if name in used:
                out += [f"- {name}: {meets} {guard}"]
        if "none" in used:
            out += ["- none: no note for this instance, so nothing is stated."]
        out += [""]
        if data.get("arrays"):
            out += [f"The check turned {len(data['arrays'])} register arrays and case tables outside the "
                    "wrappers into flops and logic, because their addresses are constant or they have no "
                    "declared name.", ""]

    if "gates" in data:
        out += ["Clock gates", "-----------", ""]
        if data["gates"]:
            rows = [(g["instance"], g["clock"], g["enable"], g["test_enable"],
                     ", ".join(f"{u} {n}" for u, n in sorted(g["flops"].items())) or "none", g["memories"])
                    for g in sorted(data["gates"], key=lambda g: natural(g["instance"]))]
            out += [table(["Instance", "Clock", "Enable", "Test enable", "Flops behind it", "Memory ports"], rows), ""]
        else:
            out += ["The subsystem contains no clock gate.", ""]

    if "ports" in data:
        out += ["Port timing", "-----------", "",
                "Levels are generic gates between the port and the first or last register, memory or clock "
                "gate in the flattened netlist. An inverter counts as a level and a buffer does not.", ""]
        rows = [(r["port"], r["direction"], r["width"], timing_text(r)) for r in data["ports"]]
        out += [table(["Port", "Direction", "Width", "Timing"], rows), ""]

    if data.get("yosys_warnings"):
        out += ["Yosys warnings", "--------------", ""]
        out += [f"- {line}" for line in data["yosys_warnings"]]
        out += [""]

    out += ["Not checked", "-----------", "",
            "- Equivalence of the FPGA and ASIC bodies of ``clock_gate`` in simulation.",
            "- Timing in any silicon library. The levels above are generic gates only.",
            "- Memories whose read is asynchronous are treated as registers in the port timing.",
            "- Reset structure, clock domain crossings and scan.", ""]
    path.write_text("\n".join(wrap(out)) + "\n")


def wrap(lines):
    """Paragraphs wrapped at 78 columns; tables, lists, titles and comments stay as they are."""
    out = []
    for line in lines:
        if len(line) > 78 and not line.startswith(("=", "- ", "..", " ")) and "  " not in line:
            out += textwrap.wrap(line, 78, break_on_hyphens=False)
        elif line.startswith("- ") and len(line) > 78:
            out += textwrap.wrap(line, 78, subsequent_indent="  ", break_on_hyphens=False)
        else:
            out.append(line)
    return out


# MAIN
def git_commit(root):
    try:
        run = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True, timeout=60)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                               capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"
    if run.returncode != 0:
        return "unknown"
    return run.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


def check(root, flow, shell_flow, build, listing, result):
    result.data["primitives"] = ecp5_primitives()
    files = read_file_list(root, listing)
    result.data["files"] = files
    if len(set(files)) != len(files):
        result.fail("file list", "a file is listed twice")

    start = time.monotonic()
    before = len(result.findings)
    units, texts = scan_sources(root, files, result)
    for name in REQUIRED:
        if name not in units:
            result.fail("file list", f"{name} is not defined by any listed file")
    result.step("source scan", "pass" if len(result.findings) == before else "fail", time.monotonic() - start)

    run_lint(root, listing, result)
    run_yosys(root, shell_flow, build, result, result.data["primitives"], "shell", "shell.log")
    before = len(result.findings)
    check_shell(load_json(build / "shell.json"), result)
    result.step("shell ports", "pass" if len(result.findings) == before else "fail", 0)
    for stale in ("coarse.json", "generic.json", "stat.txt", "check.txt"):
        (build / stale).unlink(missing_ok=True)
    run_yosys(root, flow, build, result, result.data["primitives"], "synthesis", "yosys.log")

    start = time.monotonic()
    before = len(result.findings)
    coarse = load_json(build / "coarse.json")
    used = {base_name(module) for module in coarse["modules"]}
    for name, (kind, source) in units.items():
        if name in REQUIRED or name in used:
            continue
        if kind == "package" and any(re.search(rf"\b{name}::", text) for text in texts.values()):
            continue
        result.fail("file list", f"{name} in {source} is not used under {TOP}")
    memories = memory_list(coarse, result)
    del coarse

    problems = parse_check((build / "check.txt").read_text() if (build / "check.txt").is_file() else "")
    if problems:
        result.fail("netlist check", f"Yosys check reports {problems} problems (see yosys.log)")
    if not (build / "stat.txt").is_file():
        raise CannotRun("stat.txt is missing")
    stat = parse_stat((build / "stat.txt").read_text())

    net = Netlist(load_json(build / "generic.json"))
    counts = classify_cells(net, result)
    for kind in IGNORED_TYPES:
        stat.pop(kind, None)
    if counts != stat:
        raise CannotRun("stat report and generic netlist disagree on the cell counts")
    result.data["counts"] = counts
    units_count = defaultdict(lambda: [0, 0])
    for cell, data in net.cells.items():
        if data["type"] in IGNORED_TYPES:
            continue
        entry = units_count[unit_of(cell)]
        entry[0] += 1
        entry[1] += 1 if flop_kind(data["type"]) else 0
    result.data["units"] = {unit: tuple(value) for unit, value in units_count.items()}

    flop_scopes = {scope_of(cell) for cell, data in net.cells.items() if flop_kind(data["type"])}
    for memory in memories:
        memory["latency"] = latency(memory, flop_scopes)
    result.data["memories"] = memories
    result.data["gates"] = check_gates(net, result)
    result.data["ports"] = port_timing(net, result)
    result.step("netlist rules", "pass" if len(result.findings) == before else "fail", time.monotonic() - start)


def latency(memory, flop_scopes):
    """Clocks from read enable to rd_data: the memory cell's own register, plus the wrapper's output register."""
    if not memory["synchronous_read"]:
        return "0 (asynchronous)"
    return "2" if memory["instance"] in flop_scopes else "1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=REPO, help="tree that holds rtl/subsystem.f")
    parser.add_argument("--flow", type=Path, default=REPO / "flow" / "silicon.ys")
    parser.add_argument("--shell-flow", type=Path, default=REPO / "flow" / "silicon_shell.ys")
    parser.add_argument("--list", default="rtl/subsystem.f")
    parser.add_argument("--doc", type=Path, help="write the hand-off report here")
    parser.add_argument("--summary", type=Path, help="write findings and steps as JSON here")
    args = parser.parse_args()

    root = args.root.resolve()
    build = root / "build" / "silicon"
    result = Result()
    error = None
    try:
        check(root, args.flow.resolve(), args.shell_flow.resolve(), build, args.list, result)
    except CannotRun as problem:
        error = str(problem)
        result.fail("cannot run", error)

    for rule, detail in result.grouped():
        print(f"silicon_check: FAIL [{rule}] {detail}")
    for name, status, seconds, note in result.steps:
        print(f"silicon_check: step {name}: {status} in {seconds} s {note}".rstrip())
    if args.summary:
        args.summary.write_text(json.dumps({"findings": result.findings, "steps": result.steps}, indent=1))
    if args.doc:
        command = " ".join(["tools/silicon_check.py"] + sys.argv[1:])
        write_document(args.doc, result, command, git_commit(root))
    if result.findings:
        print(f"silicon_check: FAIL, {len(result.findings)} findings")
        return 1
    print("silicon_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
