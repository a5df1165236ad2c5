import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from fdxhost.protocol import Device  # noqa: E402

from standin import StandIn, coef_address  # noqa: E402


def measure(count):
    """Microseconds per READ of 256 and of 1 word: round trip, stand-in and the program's own."""
    figures = {}
    with StandIn() as device, Device("127.0.0.1", device.port) as host:
        for words, address in ((256, coef_address(0, 0, 0, 0)), (1, device.names["TRAIN_LEN"])):
            host.read(address, words)
            first = len(device.requests)
            start = time.perf_counter()
            for _ in range(count):
                if len(host.read(address, words)) != words:
                    raise RuntimeError(f"READ of {words} words returned a short answer")
            total = time.perf_counter() - start
            device.settle()
            served = device.requests[first:]
            if len(served) != count or any(e.outcome != "executed" for e in served):
                raise RuntimeError("a request was lost or resent during the measurement")
            standin = sum(entry.handling for entry in served)
            figures[words] = tuple(1e6 * t / count for t in (total, standin, total - standin))
    return figures


def main():
    parser = argparse.ArgumentParser(description="time per READ against the stand-in device")
    parser.add_argument("--count", type=int, default=2000)
    arguments = parser.parse_args()
    figures = measure(arguments.count)
    print(f"{'READ':>10}  {'round trip':>10}  {'stand-in':>10}  {'program':>10}   (us, mean of "
          f"{arguments.count})")
    for words, row in figures.items():
        print(f"{words:4d} words  " + "  ".join(f"{value:10.1f}" for value in row))


if __name__ == "__main__":
    main()
