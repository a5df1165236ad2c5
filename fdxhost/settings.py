import sys

from fdxhost import regmap
from fdxhost.errors import IN_RESET, DeviceStatusError, UsageError

STATUS_REGISTERS = (
    "ID", "STATUS", "LINK_STATUS", "FRAME_ERRORS_A", "FRAME_ERRORS_B", "FRAME_ERRORS_C",
    "TRAIN_LEN", "HOLD", "AVG_SHIFT", "CHANGE_GAIN", "COEF_STATUS", "CORE_STATUS",
    "UPDATE_COUNT_A", "UPDATE_COUNT_B", "UPDATE_COUNT_C",
    "CHANGE_COUNT_A", "CHANGE_COUNT_B", "CHANGE_COUNT_C",
    "TX_STATUS", "FRAME_ABORTS", "FRAME_RESYNCS",
    "ETH_STATUS", "ETH_DROPPED", "ETH_UNDERRUNS",
    "TRACE_TRIG_EN", "TRACE_TAP", "TRACE_POST", "TRACE_STATUS", "TRACE_TRIG_RECORD",
    "TRACE_TRIG_SYMBOL", "TRACE_VALID", "TRACE_LAST_SYMBOL",
)

MASK_FIELDS = {"lane_locked", "port_up", "bridge_overflow", "running", "bridge_error", "restart",
               "fifo_overflow", "queue_overflow", "release_late"}
NAMED_VALUES = {
    ("COEF_STATUS", "shadow"): regmap.SHADOW_STATES,
    ("TRACE_STATUS", "state"): regmap.TRACE_STATES,
    ("TRACE_TAP", "port"): ("A", "B", "C", "3"),
}


# PRINTING

def show_field(register, field, value):
    names = NAMED_VALUES.get((register.name, field.name))
    if names is not None:
        return names[value]
    if field.name in MASK_FIELDS:
        return f"0b{value:0{field.width}b}"
    if register.name == "ID":
        return repr(value.to_bytes(4, "big").decode("ascii", "replace"))
    return str(value)


def show(register, word):
    fields = " ".join(f"{field.name}={show_field(register, field, regmap.field_value(field, word))}"
                      for field in register.fields)
    return f"{register.name:<18} 0x{register.address:03X}  0x{word:08X}  {fields}".rstrip()


def show_address(address, word):
    return f"{'':<18} 0x{address:08X}  0x{word:08X}"


# PARSING

def parse_number(text, what):
    try:
        return int(text, 0)
    except ValueError:
        raise UsageError(f"{what}: {text!r} is not a number") from None


def parse_assignment(words, where="set"):
    """(register, whole value or None, {field: value}) of NAME VALUE or NAME FIELD=VALUE ..."""
    if len(words) < 2:
        raise UsageError(f"{where}: give a register and a value, or FIELD=VALUE pairs")
    register = regmap.lookup(words[0])
    if register is None or register.size != 4:
        raise UsageError(f"{where}: unknown register {words[0]!r}")
    if register.access == "R":
        raise UsageError(f"{where}: {register.name} is read-only")

    if len(words) == 2 and "=" not in words[1]:
        value = parse_number(words[1], f"{where}: {register.name}")
        if value < 0 or value & ~regmap.mask(register):
            raise UsageError(f"{where}: 0x{value:X} sets bits outside the fields of {register.name} "
                             f"(mask 0x{regmap.mask(register):08X})")
        return register, value, {}

    fields = {}
    for word in words[1:]:
        name, equals, text = word.partition("=")
        field = regmap.field_by_name(register, name)
        if not equals or field is None:
            known = ", ".join(field.name for field in register.fields)
            raise UsageError(f"{where}: {word!r} is not FIELD=VALUE of {register.name} ({known})")
        value = parse_number(text, f"{where}: {register.name}.{field.name}")
        if value < 0 or value >> field.width:
            raise UsageError(f"{where}: {value} does not fit {register.name}.{field.name} "
                             f"({field.width} bits)")
        fields[field] = value
    return register, None, fields


def read_settings(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise UsageError(f"cannot read settings file: {error}") from None
    entries = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if words:
            entries.append(parse_assignment(words, f"{path}:{number}") + (f"{path}:{number}",))
    return entries


# COMMANDS

def apply(device, register, value, fields):
    if value is None:
        value = 0 if register.access == "W" else device.read_word(register.address)
        for field, part in fields.items():
            value = regmap.with_field(value, field, part)
    device.write(register.address, value, check=True)
    if register.access == "W":
        return value
    word = device.read_word(register.address)
    if word != value:
        print(f"fdxhost: {register.name} stores 0x{value:08X} as 0x{word:08X}", file=sys.stderr)
    return word


def get(device, names, out):
    targets = []
    for name in names:
        register = regmap.lookup(name)
        if register is not None and register.size == 4:
            targets.append((register, register.address))
            continue
        address = parse_number(name, "get") if register is None else register.address
        if address % 4:
            raise UsageError(f"get: address 0x{address:X} is not a multiple of 4")
        targets.append((None, address))

    for register, address in targets:
        word = device.read_word(address)
        print(show(register, word) if register else show_address(address, word), file=out)


def status(device, out):
    # A domain held in reset (no input clock, say) would stop the listing at its first register,
    # so its registers are listed as not read and the error is raised at the end.
    failed = {}
    for name in STATUS_REGISTERS:
        register = regmap.by_name(name)
        if register.domain in failed:
            print(f"{register.name:<18} 0x{register.address:03X}  not read, {register.domain} in reset", file=out)
            continue
        try:
            word = device.read_word(register.address)
        except DeviceStatusError as error:
            if error.status != IN_RESET:
                raise
            failed[register.domain] = error
            print(f"{register.name:<18} 0x{register.address:03X}  IN_RESET", file=out)
            continue
        print(show(register, word), file=out)
    if failed:
        domains = ", ".join(failed)
        raise DeviceStatusError(IN_RESET, next(iter(failed.values())).address, 1,
                                note=f"{domains} in reset, see STATUS; check the input clock and PLLs")
