import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
INTERFACE = ROOT / "doc" / "interface.rst"

FIELD = re.compile(r"\[(\d+)(?::(\d+))?\]")


@dataclass
class Row:
    name: str
    address: int
    access: str
    domain: str
    reset: str
    text: str = ""
    fields: list = field(default_factory=list)   # (low, width) pairs

    @property
    def reset_value(self):
        if self.reset == "none":
            return None
        return int(self.reset.replace(",", "").replace("_", ""), 0)

    @property
    def is_memory(self):
        return self.reset == "none"


def section(text, title):
    lines = text.splitlines()
    for i, line in enumerate(lines[:-1]):
        if line.strip() == title and set(lines[i + 1].strip()) == {"-"}:
            start = i + 2
            break
    else:
        raise ValueError(f"no section {title!r}")
    for j in range(start, len(lines) - 1):
        if lines[j + 1].strip() and set(lines[j + 1].strip()) == {"-"} \
                and len(lines[j + 1].strip()) == len(lines[j].strip()):
            return lines[start:j]
    return lines[start:]


def columns(rule):
    spans = []
    for match in re.finditer(r"=+", rule):
        spans.append((match.start(), match.end()))
    return spans


def cells(line, spans):
    out = []
    for n, (start, end) in enumerate(spans):
        stop = spans[n + 1][0] if n + 1 < len(spans) else len(line)
        out.append(line[start:stop].strip())
    return out


def parse_register_map(text):
    """Rows of the Register map table, in document order."""
    lines = section(text, "Register map")
    rules = [i for i, line in enumerate(lines) if line.startswith("===") and " " in line.strip()]
    if len(rules) < 3:
        raise ValueError("register map table not found")
    spans = columns(lines[rules[0]])
    if len(spans) != 6:
        raise ValueError(f"register map has {len(spans)} columns, not 6")
    header = cells(lines[rules[0] + 1], spans)
    if header[:5] != ["Address", "Name", "Access", "Domain", "Reset"]:
        raise ValueError(f"unexpected header {header}")

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        address, name, access, domain, reset, text_part = cells(line, spans)
        if address:
            rows.append(Row(name, int(address.replace("_", ""), 16), access, domain, reset,
                            text_part))
        elif rows and not (name or access or domain or reset):
            rows[-1].text += " " + text_part
        else:
            raise ValueError(f"unparsed register map line: {line!r}")

    for row in rows:
        for match in FIELD.finditer(row.text):
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) is not None else high
            row.fields.append((low, high - low + 1))
    return rows


def load():
    return parse_register_map(INTERFACE.read_text())
