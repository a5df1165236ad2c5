import pytest

from fdxhost import regmap

import interface_map

PARAMETERS = {"TRAIN_LEN": "TRAIN_LEN_RESET", "CHANGE_GAIN": "CHANGE_GAIN_RESET",
              "TRACE_POST": "TRACE_RECORDS"}


def field_problems(name, documented, program):
    """Program fields must cover exactly the documented bits, none across two documented fields."""
    problems = []
    bits = lambda low, width: set(range(low, low + width))
    documented_bits = set().union(*(bits(*f) for f in documented))
    program_bits = set().union(*(bits(f.low, f.width) for f in program)) if program else set()
    if documented_bits != program_bits:
        problems.append(f"{name}: fields cover bits {sorted(program_bits)}, "
                        f"the interface {sorted(documented_bits)}")
    for field in program:
        inside = [f for f in documented if bits(field.low, field.width) <= bits(*f)]
        if documented and not inside:
            problems.append(f"{name}: field {field.name} [{field.low + field.width - 1}:"
                            f"{field.low}] crosses a documented field")
    return problems


def compare(rows, registers):
    """Every difference between the interface's rows and the program's registers."""
    documented = {row.name: row for row in rows if not row.is_memory}
    program = {r.name: r for r in registers if r.address < 0x0010_0000}
    problems = []
    for name in sorted(set(documented) - set(program)):
        problems.append(f"{name} is in the interface but not in the program")
    for name in sorted(set(program) - set(documented)):
        problems.append(f"{name} is in the program but not in the interface")

    for name in sorted(set(documented) & set(program)):
        row, register = documented[name], program[name]
        for item, want, have in (("address", row.address, register.address),
                                 ("access", row.access, register.access),
                                 ("domain", row.domain, register.domain),
                                 ("reset", row.reset_value, register.reset)):
            if want != have:
                problems.append(f"{name}: {item} {have!r} in the program, {want!r} in the "
                                f"interface")
        if register.reset_parameter != PARAMETERS.get(name):
            problems.append(f"{name}: reset parameter {register.reset_parameter!r}, "
                            f"expected {PARAMETERS.get(name)!r}")
        if row.fields:
            problems += field_problems(name, row.fields, register.fields)

    memories = {row.address: row for row in rows if row.is_memory}
    for register in registers:
        if register.address >= 0x0010_0000:
            row = memories.get(register.address)
            if row is None or (row.access, row.domain) != (register.access, register.domain):
                problems.append(f"{register.name}: memory window not in the interface as given")
    return problems


def doctored(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def test_program_map_matches_interface():
    assert compare(interface_map.load(), regmap.REGISTERS) == []


def test_lookups_follow_the_table():
    for register in regmap.REGISTERS:
        if register.address < 0x0010_0000:
            assert regmap.by_name(register.name) is register
            assert regmap.by_address(register.address) is register
            assert regmap.in_map(register.address)
    assert not regmap.in_map(0x00C)
    assert not regmap.in_map(0x0013_0000)


@pytest.mark.parametrize("old, new, expected", [
    ("0x204        HOLD       ", "0x204        HOLDING    ", ["HOLD is in the program",
                                                             "HOLDING is in the interface"]),
    ("0x21C        AVG_SHIFT  ", "0x260        AVG_SHIFT  ", ["AVG_SHIFT: address"]),
    ("TRACE_LAST_SYMBOL  R       core    0  ", "TRACE_LAST_SYMBOL  RW      core    0  ",
     ["TRACE_LAST_SYMBOL: access"]),
    ("TX_STATUS          R       tx      0x200", "TX_STATUS          R       tx      0x000",
     ["TX_STATUS: reset"]),
    ("[19:18] shadow", "[20:19] shadow", ["COEF_STATUS: fields"]),
])
def test_doctored_table_is_caught(old, new, expected):
    text = doctored(interface_map.INTERFACE.read_text(), old, new)
    problems = compare(interface_map.parse_register_map(text), regmap.REGISTERS)
    for start in expected:
        assert any(problem.startswith(start) for problem in problems), (start, problems)


def test_register_missing_from_program_is_caught():
    registers = [r for r in regmap.REGISTERS if r.name != "CHANGE_REF_B"]
    problems = compare(interface_map.load(), registers)
    assert problems == ["CHANGE_REF_B is in the interface but not in the program"]


def test_unparsed_table_line_fails():
    text = doctored(interface_map.INTERFACE.read_text(), "0x208        WINDOW_LEN ",
                    "             WINDOW_LEN ")
    with pytest.raises(ValueError):
        interface_map.parse_register_map(text)
