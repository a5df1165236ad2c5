import re
from dataclasses import dataclass

from fdxhost import cli


@dataclass
class Result:
    status: int
    out: str
    err: str


class Bench:
    def __init__(self, device, capsys, folder):
        self.device = device
        self.capsys = capsys
        self.folder = folder

    def run(self, *args, timeout=0.05, retries=4, reset_wait=0.001, reset_retries=10,
            records=None):
        argv = ["--address", "127.0.0.1", "--port", str(self.device.port),
                "--timeout", str(timeout), "--retries", str(retries),
                "--reset-wait", str(reset_wait), "--reset-retries", str(reset_retries)]
        if records is not None:
            argv += ["--records", str(records)]
        argv += [str(arg) for arg in args]
        self.capsys.readouterr()
        try:
            status = cli.main(argv)
        except SystemExit as stop:
            status = stop.code if isinstance(stop.code, int) else 2
        self.device.settle()
        out, err = self.capsys.readouterr()
        return Result(status, out, err)

    def address(self, name):
        return self.device.names[name]

    def file(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return path


def names_address(text, address):
    """True when text names the address in hex, with any zero padding."""
    return re.search(rf"0x0*{address:x}\b", text, re.IGNORECASE) is not None


def shows_value(text, value):
    """True when text shows the value in hex or decimal as a whole token."""
    pattern = rf"(?<![0-9a-fx])(0x0*{value:x}|{value})(?![0-9a-f])"
    return re.search(pattern, text, re.IGNORECASE) is not None
