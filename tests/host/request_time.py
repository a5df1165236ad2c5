import argparse
import multiprocessing
import statistics
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from fdxhost.protocol import Device  # noqa: E402

from standin import StandIn, coef_address  # noqa: E402


def serve(connection):
    with StandIn() as device:
        connection.send((device.port, device.names["TRAIN_LEN"]))
        connection.recv()
        device.settle()
        connection.send([(entry.outcome, entry.handling) for entry in device.requests])


def measure(count):
    """Microseconds per READ of 256 and of 1 word: median round trip, stand-in and the rest,
    and the mean processor time of this process.

    The stand-in runs in a process of its own, so the two do not share an interpreter lock. The
    rest also holds the loopback path and the wake-up of this process, which a loaded machine
    delays, so the processor time is the program's own figure."""
    ours, theirs = multiprocessing.Pipe()
    server = multiprocessing.Process(target=serve, args=(theirs,), daemon=True)
    server.start()
    port, train_len = ours.recv()
    times = {256: [], 1: []}
    processor = {}
    try:
        with Device("127.0.0.1", port) as host:
            for words, address in ((256, coef_address(0, 0, 0, 0)), (1, train_len)):
                host.read(address, words)
                used = time.process_time()
                for _ in range(count):
                    start = time.perf_counter()
                    if len(host.read(address, words)) != words:
                        raise RuntimeError(f"READ of {words} words returned a short answer")
                    times[words].append(time.perf_counter() - start)
                processor[words] = (time.process_time() - used) / count
    finally:
        ours.send("stop")
        served = ours.recv()
        server.join(5)

    if len(served) != 2 * count + 2 or any(outcome != "executed" for outcome, _ in served):
        raise RuntimeError("a request was lost or resent during the measurement")
    figures = {}
    for words, handled in ((256, served[1:count + 1]), (1, served[count + 2:])):
        standin = [seconds for _, seconds in handled]
        program = [total - part for total, part in zip(times[words], standin)]
        figures[words] = tuple(1e6 * statistics.median(t)
                               for t in (times[words], standin, program)) + (1e6 * processor[words],)
    return figures


def main():
    parser = argparse.ArgumentParser(description="time per READ against the stand-in device")
    parser.add_argument("--count", type=int, default=2000)
    arguments = parser.parse_args()
    figures = measure(arguments.count)
    print(f"{'READ':>10}  {'round trip':>10}  {'stand-in':>10}  {'rest':>10}  {'processor':>10}   "
          f"(us over {arguments.count})")
    for words, row in figures.items():
        print(f"{words:4d} words  " + "  ".join(f"{value:10.1f}" for value in row))


if __name__ == "__main__":
    main()
