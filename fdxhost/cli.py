import argparse
import signal
import sys

from fdxhost import settings
from fdxhost.errors import HostError
from fdxhost.protocol import Device, warn

DEFAULTS = {
    "address": "192.168.1.50",
    "port": 4660,
    "timeout": 0.1,
    "retries": 20,
    "reset_wait": 0.01,
    "reset_retries": 100,
    "records": None,
}


# COMMAND LINE

def device_options(parser):
    group = parser.add_argument_group("device options, given before the command")
    group.add_argument("--address", help="device IPv4 address (192.168.1.50)")
    group.add_argument("--port", type=int, help="device UDP port (4660)")
    group.add_argument("--timeout", type=float, help="seconds before a request is resent (0.1)")
    group.add_argument("--retries", type=int, help="resends of one request before giving up (20)")
    group.add_argument("--reset-wait", type=float, help="seconds between tries answered IN_RESET (0.01)")
    group.add_argument("--reset-retries", type=int, help="tries of one access answered IN_RESET (100)")
    group.add_argument("--records", type=int, help="TRACE_RECORDS of the build (read from the device)")


def port_letter(text):
    port = text.upper()
    if port in ("A", "B", "C"):
        return "ABC".index(port)
    if port in ("0", "1", "2"):
        return int(port)
    raise argparse.ArgumentTypeError(f"port must be A, B or C, not {text!r}")


def build_parser():
    parser = argparse.ArgumentParser(prog="fdxhost", argument_default=argparse.SUPPRESS,
                                     description="Bench host program of diabase-fdx.")
    device_options(parser)
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")

    commands.add_parser("status", help="print the status registers by field")

    command = commands.add_parser("get", help="read registers by name or address")
    command.add_argument("names", nargs="+", metavar="NAME")

    command = commands.add_parser("set", help="write a register and check it")
    command.add_argument("name", metavar="NAME")
    command.add_argument("values", nargs="+", metavar="VALUE | FIELD=VALUE")

    command = commands.add_parser("apply", help="apply a settings file")
    command.add_argument("file")

    command = commands.add_parser("coef", help="read one whole coefficient set")
    command.add_argument("--out", required=True, help="output .npz file")
    command.add_argument("--port", dest="ports", type=port_letter, action="append",
                         help="port A, B or C (repeatable, all by default)")
    command.add_argument("--source", dest="sources", type=port_letter, action="append",
                         help="source port A, B or C (repeatable, all by default)")
    command.add_argument("--bank", choices=("active", "shadow"), default="active")

    command = commands.add_parser("trace", help="capture and read a trace")
    command.add_argument("--out", required=True, help="output .npz file")
    command.add_argument("--port", dest="trace_port", type=port_letter, default=0, help="tapped port (A)")
    command.add_argument("--sample-tap", type=int, choices=(0, 1), default=0)
    command.add_argument("--tone-tap", type=int, choices=(0, 1), default=0)
    command.add_argument("--trigger", default="input,host",
                         help="trigger enables: input, host, swap, idle, stop, start (input,host)")
    command.add_argument("--post", type=int, help="records after the trigger (half the buffer)")
    command.add_argument("--host-trigger", action="store_true", help="write the host trigger")
    command.add_argument("--trigger-after", type=float, default=0.0,
                         help="seconds from the arm to the host trigger (0)")
    command.add_argument("--stop-after", type=float, help="seconds from the arm to a host stop")
    command.add_argument("--wait", type=float, default=10.0, help="seconds to wait for stopped (10)")
    command.add_argument("--no-arm", action="store_true", help="read the capture the device holds")
    command.add_argument("--records", type=int, default=argparse.SUPPRESS,
                         help="TRACE_RECORDS of the build (read from the device)")

    command = commands.add_parser("suppression", help="suppression of a capture")
    command.add_argument("archive")
    return parser


def parse(argv):
    arguments = build_parser().parse_args(argv)
    for name, value in DEFAULTS.items():
        if not hasattr(arguments, name):
            setattr(arguments, name, value)
    return arguments


def open_device(arguments):
    return Device(arguments.address, arguments.port, arguments.timeout, arguments.retries,
                  arguments.reset_wait, arguments.reset_retries, records=arguments.records)


# COMMANDS

def run(arguments):
    out = sys.stdout
    if arguments.command == "suppression":
        from fdxhost import suppression
        suppression.run(arguments.archive, out)
        return

    entries = []
    if arguments.command == "set":
        entries = [settings.parse_assignment([arguments.name] + arguments.values) + ("set",)]
    elif arguments.command == "apply":
        entries = settings.read_settings(arguments.file)

    with open_device(arguments) as device:
        if arguments.command == "status":
            settings.status(device, out)
        elif arguments.command == "get":
            settings.get(device, arguments.names, out)
        elif entries:
            for register, value, fields, where in entries:
                try:
                    word = settings.apply(device, register, value, fields)
                except HostError as error:
                    error.args = (f"{where}: {error}",)
                    raise
                print(settings.show(register, word), file=out)
        elif arguments.command == "coef":
            from fdxhost import coef
            coef.run(device, arguments, out)
        elif arguments.command == "trace":
            from fdxhost import trace
            trace.run(device, arguments, out)


def interrupted(signum, frame):
    raise KeyboardInterrupt


def main(argv=None):
    try:
        arguments = parse(argv)
    except SystemExit as exit:
        return exit.code if isinstance(exit.code, int) else 2

    previous = None
    try:
        previous = signal.signal(signal.SIGTERM, interrupted)
    except ValueError:
        pass  # not the main thread, so SIGTERM keeps its handler
    try:
        run(arguments)
        return 0
    except HostError as error:
        warn(str(error))
        return error.exit_status
    except KeyboardInterrupt:
        warn("interrupted")
        return 130
    finally:
        if previous is not None:
            signal.signal(signal.SIGTERM, previous)
