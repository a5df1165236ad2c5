import csv
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "mutation" / "faults.csv"
WORK = ROOT / "build" / "mutation"

FIELDS = ["id", "seed", "category", "file", "line", "operator",
          "original", "mutated", "check", "status", "reason"]
STATUSES = ("open", "equivalent", "no-build", "line-gone")
PLANTED_IN_SETUP = ("constraints", "flow")

# TARGETS
# File, its kind, its category and the check that must catch a fault in it.
# Only lines that match the line filter are drawn.
TARGETS = {
    "model/fixed.py": ("py", "model", "make model-test", None),
    "rtl/fft/fft_sdf.sv": ("sv", "rtl", "bash tb/unit/fft/run.sh", None),
    "rtl/fft/fft_rx.sv": ("sv", "rtl", "bash tb/unit/fft/run.sh", None),
    "rtl/link/link_rx_lane.sv": ("sv", "rtl", "bash tb/unit/link/run.sh", None),
    "rtl/link/link_rx.sv": ("sv", "rtl", "bash tb/unit/link/run.sh", None),
    "rtl/link/port_aligner.sv": ("sv", "rtl", "bash tb/unit/link/run.sh", None),
    "rtl/link/link_tx.sv": ("sv", "rtl", "bash tb/unit/link/run.sh", None),
    "rtl/link/link_tx_port.sv": ("sv", "rtl", "bash tb/unit/link/run.sh", None),
    "rtl/link/link_tx_release.sv": ("sv", "rtl", "bash tb/unit/link/run.sh", None),
    "rtl/link/link_tx_serializer.sv": ("sv", "rtl", "bash tb/unit/link/run.sh", None),
    "rtl/core/correlator.sv": ("sv", "rtl", "bash tb/unit/core/run.sh", None),
    "rtl/core/canceller.sv": ("sv", "rtl", "bash tb/unit/core/run.sh", None),
    "rtl/core/coef_ctrl.sv": ("sv", "rtl", "bash tb/unit/core/run.sh", None),
    "rtl/core/coef_average.sv": ("sv", "rtl", "bash tb/unit/core/run.sh", None),
    "rtl/core/tone_buffer.sv": ("sv", "rtl", "bash tb/unit/core/run.sh", None),
    "rtl/core/fdx_core.sv": ("sv", "rtl", "bash tb/unit/core/run.sh", None),
    "rtl/core/denoiser.sv": ("sv", "rtl", "bash tb/unit/denoiser/run.sh real", None),
    "rtl/host/regs_core.sv": ("sv", "rtl", "bash tb/unit/host_regs/run.sh", None),
    "rtl/trace/trace_capture.sv": ("sv", "rtl", "bash tb/unit/trace/run.sh", None),
    "rtl/trace/sdram_ctrl.sv": ("sv", "rtl", "bash tb/unit/sdram/run.sh", None),
    "fdxhost/trace.py": ("py", "host", "make host-test", None),
    "fdxhost/coef.py": ("py", "host", "make host-test", None),
    "constraints/diabase_fdx.lpf": ("lpf", "constraints", "make pins", None),
    "Makefile": ("make", "flow", "make pack", r"^DEVICE\s*:="),
}


# TABLE

def read_table(path=TABLE):
    path = Path(path)
    if not path.is_file():
        return []
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        missing = [name for name in FIELDS if name not in row]
        if missing:
            raise SystemExit(f"{path}: row {row.get('id')} lacks {', '.join(missing)}")
        if row["status"] not in STATUSES:
            raise SystemExit(f"{path}: row {row['id']} has unknown status {row['status']}")
    return rows


def write_table(rows, path=TABLE):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({name: row[name] for name in FIELDS})


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    return f"M{max(numbers, default=0) + 1:03d}"


# LINE LOOKUP

def find_line(lines, number, text, window=60):
    """Return the 1-based line that holds text: the given one, else the only
    match in the file, else the only match within the window, else None."""
    if 1 <= number <= len(lines) and lines[number - 1] == text:
        return number
    matches = [index for index, line in enumerate(lines, start=1) if line == text]
    if len(matches) == 1:
        return matches[0]
    near = [index for index in matches if abs(index - number) <= window]
    return near[0] if len(near) == 1 else None


def read_lines(path):
    return Path(path).read_text().split("\n")


def write_lines(path, lines):
    Path(path).write_text("\n".join(lines))


# REPOSITORY COPY

def source_files(root=ROOT):
    """Tracked and untracked files that git does not ignore."""
    if (root / ".git").exists():
        listing = subprocess.run(
            ["git", "ls-files", "-co", "--exclude-standard", "-z"],
            cwd=root, capture_output=True, check=True).stdout.decode()
        names = sorted(set(filter(None, listing.split("\0"))))
    else:
        names = []
        for folder, subfolders, files in os.walk(root):
            relative = Path(folder).relative_to(root)
            subfolders[:] = [name for name in subfolders if name not in
                             (".git", "build", "__pycache__", ".pytest_cache")]
            names.extend(str(relative / name) for name in files)
    return [name for name in names
            if not name.startswith("build/") and name != "build"
            and (root / name).exists()]


def copy_repository(destination, root=ROOT):
    destination = Path(destination)
    if destination.exists():
        shutil.rmtree(destination)
    for name in source_files(root):
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, target, follow_symlinks=False)
    (destination / "build").mkdir(parents=True, exist_ok=True)


def seed_build(destination, folders, root=ROOT):
    """Copy finished build stages into a copy. run_stage.py reruns a stage
    whose inputs differ, so a stale or mutated input is never skipped."""
    for folder in folders:
        source = root / "build" / folder
        if source.is_dir():
            shutil.copytree(source, Path(destination) / "build" / folder,
                            dirs_exist_ok=True)


# BUILD STEP

def module_name(path):
    match = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
    return match.group(1) if match else None


def build_command(kind, file, copy):
    """Command that shows whether a mutated file still builds, or None."""
    if kind == "sv":
        packages = sorted(str(path.relative_to(copy)) for path in Path(copy).glob("rtl/*/*_pkg.sv"))
        module = module_name(Path(copy) / file)
        folders = [f"-y {path.relative_to(copy)}" for path in sorted(Path(copy).glob("rtl/*"))
                   if path.is_dir()]
        return (f"verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing "
                f"-Isim/ecp5 {' '.join(folders)} -y sim/ecp5 {' '.join(packages)} "
                f"{file} --top-module {module}")
    if kind == "py":
        return f"python3 -c 'import ast, sys; ast.parse(open(sys.argv[1]).read())' {file}"
    if kind == "make":
        return "make -n pack"
    return None


def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    environment["TMPDIR"] = "/tmp"
    environment["PYTHONDONTWRITEBYTECODE"] = "1"
    return environment


# CODE MASKING

def code_span(kind, line):
    """Length of the line before its comment, with strings skipped."""
    markers = {"sv": ("//",), "py": ("#",), "lpf": ("#", "//"), "make": ("#",)}[kind]
    quote = None
    index = 0
    while index < len(line):
        char = line[index]
        if quote:
            if char == "\\":
                index += 1
            elif char == quote:
                quote = None
        elif char in "\"'" and (kind == "py" or char == '"'):
            quote = char
        elif any(line.startswith(marker, index) for marker in markers):
            return index
        index += 1
    return len(line)


def string_mask(kind, code):
    """True for every position inside a string literal."""
    mask = [False] * len(code)
    quote = None
    for index, char in enumerate(code):
        if quote:
            mask[index] = True
            if char == quote and code[index - 1] != "\\":
                quote = None
        elif char == '"' or (kind == "py" and char == "'"):
            quote = char
            mask[index] = True
    return mask


def bracket_depth(code):
    depth = []
    level = 0
    for char in code:
        if char == "]":
            level = max(0, level - 1)
        depth.append(level)
        if char == "[":
            level += 1
    return depth


def matching_paren(code, start):
    level = 0
    for index in range(start, len(code)):
        if code[index] == "(":
            level += 1
        elif code[index] == ")":
            level -= 1
            if level == 0:
                return index
    return None
