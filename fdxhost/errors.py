OK = 0
STALE = 1
IN_RESET = 2
BAD_ADDRESS = 3
BAD_REQUEST = 4
BUSY = 5

STATUS_NAMES = {
    OK: "OK",
    STALE: "STALE",
    IN_RESET: "IN_RESET",
    BAD_ADDRESS: "BAD_ADDRESS",
    BAD_REQUEST: "BAD_REQUEST",
    BUSY: "BUSY",
}


def status_name(status):
    return STATUS_NAMES.get(status, f"status {status}")


ADVICE = {
    BUSY: "a capture is armed; wait until it stops or write TRACE_CTRL stop=1",
    BAD_REQUEST: "the device refused the request's form; keep this message and the device build",
}


def span(address, count):
    if count == 1:
        return f"0x{address:08X}"
    return f"0x{address:08X} to 0x{address + 4 * (count - 1):08X} ({count} words)"


class HostError(Exception):
    exit_status = 1


class DeviceStatusError(HostError):
    exit_status = 1

    def __init__(self, status, address, count, outside=None, note=""):
        self.status = status
        self.address = address
        self.count = count
        self.outside = outside
        text = f"{status_name(status)} for {span(address, count)}"
        if status == BAD_ADDRESS:
            if outside is None:
                text += ", every address of it is in the program's map (a write to a read-only register?)"
            else:
                text += f", first address outside the map 0x{outside:08X}"
        note = note or ADVICE.get(status, "")
        if note:
            text += f"; {note}"
        super().__init__(text)


class NoResponseError(HostError):
    exit_status = 3


class AnotherProgramError(HostError):
    exit_status = 4


class DiscardedError(HostError):
    exit_status = 5


class WriteCheckError(HostError):
    exit_status = 1


class UsageError(HostError):
    exit_status = 2
