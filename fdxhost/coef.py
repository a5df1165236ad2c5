import contextlib
import signal
import sys

import numpy as np

from fdxhost import archive, regmap
from fdxhost.errors import DiscardedError, HostError

RESPONSE_WORDS = 2 * regmap.TONES


def version(status):
    return status & 0xFFFF


def active_bank(status):
    return status >> 17 & 1


def shadow_state(status):
    return status >> 18 & 3


def held(status):
    return bool(status >> 20 & 1)


@contextlib.contextmanager
def shielded():
    # Keep interrupts out while HOLD is restored, because a HOLD left set stops every swap.
    saved = {}
    try:
        for number in (signal.SIGINT, signal.SIGTERM):
            saved[number] = signal.signal(number, signal.SIG_IGN)
    except ValueError:
        pass
    try:
        yield
    finally:
        for number, handler in saved.items():
            signal.signal(number, handler)


# READBACK

def read_bank(device, ports, sources, bank):
    coef = np.zeros((len(ports), len(sources), regmap.TONES, 2), dtype=np.int32)
    for row, port in enumerate(ports):
        for column, source in enumerate(sources):
            data = device.read_bytes(regmap.coef_address(port, source, bank), RESPONSE_WORDS)
            words = np.frombuffer(data, dtype=">u4").astype(np.int64)
            coef[row, column] = (((words & 0x3FFFF) ^ 0x20000) - 0x20000).reshape(regmap.TONES, 2)
    return coef


def attempt(device, ports, sources, kind, statuses):
    """One pass of COEF_STATUS, bank, COEF_STATUS. Returns (bank, coef) or None if not whole."""
    first = device.read_register("COEF_STATUS")
    statuses.append(first)
    if kind == "shadow" and shadow_state(first) != regmap.READY:
        raise DiscardedError(f"shadow bank is {regmap.SHADOW_STATES[shadow_state(first)]}, not READY; "
                             "read it again after the next set is READY")
    bank = active_bank(first) ^ (kind == "shadow")

    coef = read_bank(device, ports, sources, bank)

    second = device.read_register("COEF_STATUS")
    statuses.append(second)
    whole = version(first) == version(second) and active_bank(first) == active_bank(second)
    if kind == "shadow":
        whole = whole and shadow_state(second) == regmap.READY
    return (bank, coef) if whole else None


def read_set(device, ports, sources, kind):
    statuses = []
    result = attempt(device, ports, sources, kind, statuses)
    hold_before = held(statuses[0])
    if result is not None:
        return result, statuses, hold_before

    hold = device.read_register("HOLD") & 1
    try:
        if not hold:
            device.write_register("HOLD", 1, check=True)
        result = attempt(device, ports, sources, kind, statuses)
    finally:
        if not hold:
            with shielded():
                restore(device)
    if result is None:
        raise DiscardedError("the set changed under HOLD (core reset or COEF_CLEAR); read it again")
    return result, statuses, True


def restore(device):
    try:
        device.write_register("HOLD", 0, check=True)
    except HostError as error:
        error.args = (f"{error.args[0]}; HOLD may still be set, run 'fdxhost set HOLD 0'",)
        raise


# COMMAND

def run(device, arguments, out):
    archive.check_writable(arguments.out)
    ports = sorted(set(arguments.ports or (0, 1, 2)))
    sources = sorted(set(arguments.sources or (0, 1, 2)))

    (bank, coef), statuses, under_hold = read_set(device, ports, sources, arguments.bank)
    if not statuses[-1] >> 16 & 1:
        print("fdxhost: COEF_STATUS shows no valid set (cleared or never trained); "
              "the words were saved as read", file=sys.stderr)

    archive.save(arguments.out, coef=coef, ports=np.array(ports, dtype=np.int32),
                 sources=np.array(sources, dtype=np.int32),
                 version=np.int32(version(statuses[-1])), bank=np.int32(bank),
                 kind=np.array(arguments.bank), held=np.bool_(under_hold),
                 statuses=np.array(statuses, dtype=np.uint32))
    hold_text = ", under HOLD" if under_hold else ""
    print(f"set version {version(statuses[-1])}, {arguments.bank} bank {bank}{hold_text}: "
          f"{len(ports) * len(sources)} responses to {arguments.out}", file=out)
