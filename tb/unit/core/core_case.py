import argparse
import sys
from pathlib import Path

import numpy as np

from model import fixed
from model.fixed import COVER, POINTS

TRAIN_LEN = 4
FIRST_COUNT = 250          # symbol counts cross the wrap of the tag's low byte
RUNS = [(2, True), (20, False), (36, True)]
DROP = (22, 2, 600)        # symbol, port, first sample index while down
SYMBOLS = 56
LAST_CHECKED = SYMBOLS - 2
SWAP_WINDOW = (2, 16)      # first use of a set, in symbols after its run
HOST_READS = 3 * 2 * len(range(0, POINTS, 97))   # ports, banks, addresses at the end of the case


def schedule():
    rows = []
    for s in range(SYMBOLS):
        train, m = 0, 0
        for first, _ in RUNS:
            if first <= s < first + TRAIN_LEN:
                train, m = 1, s - first
        down_port, down_from = -1, 1152
        if s == DROP[0]:
            down_port, down_from = DROP[1], DROP[2]
        rows.append((train, m, down_port, down_from))
    return rows


def make(seed, real):
    """Returns the schedule, the tones, what the testbench sends and the bins."""
    rng = np.random.default_rng(seed)
    taps = np.zeros((3, 3, POINTS), dtype=complex)
    decay = np.exp(-np.arange(40) / 8.0)
    taps[:, :, 4:44] = decay * (rng.standard_normal((3, 3, 40)) + 1j * rng.standard_normal((3, 3, 40)))
    spectra = np.fft.fft(taps, axis=2)
    spectra *= 0.25 / np.sqrt(np.mean(np.abs(spectra) ** 2, axis=2, keepdims=True))

    rows = schedule()
    x = np.zeros((SYMBOLS, 3, 2, POINTS), dtype=np.int64)
    sent = np.zeros((SYMBOLS, 3, 2, POINTS), dtype=np.int64)
    bins = np.zeros((SYMBOLS, 3, 2, POINTS), dtype=np.int64)
    for s, (train, m, _, _) in enumerate(rows):
        if train:
            p_re, p_im = fixed.pilot(m)
            for q in range(3):
                x[s, q, 0] = COVER[q, m % 4] * p_re
                x[s, q, 1] = COVER[q, m % 4] * p_im
        else:
            levels = np.array([-3, -1, 1, 3]) * 2048
            x[s, :, 0] = levels[rng.integers(0, 4, (3, POINTS))]
            x[s, :, 1] = levels[rng.integers(0, 4, (3, POINTS))]
        tones = x[s, :, 0] + 1j * x[s, :, 1]
        for p in range(3):
            value = (spectra[p] * tones).sum(axis=0)
            value += 30 * (rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS))
            if real:
                # time samples whose receive FFT, DFT / 32, gives about this value
                value = np.fft.ifft(value) * 32
            sent[s, p, 0] = fixed.sat16(np.floor(value.real + 0.5).astype(np.int64))
            sent[s, p, 1] = fixed.sat16(np.floor(value.imag + 0.5).astype(np.int64))
            if real:
                bins[s, p, 0], bins[s, p, 1] = fixed.fft_rx(sent[s, p, 0], sent[s, p, 1])
            else:
                bins[s, p] = sent[s, p]
    return rows, x, sent, bins


def write_case(out, seed, real):
    rows, x, y, _ = make(seed, real)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "symbols.txt", "w") as f:
        for row in rows:
            f.write(" ".join(str(v) for v in row) + "\n")
    with open(out / "tones.txt", "w") as f:
        for s in range(SYMBOLS):
            for p in range(3):
                f.write("".join(f"{a} {b} {c} {d}\n" for a, b, c, d in
                                zip(y[s, p, 0], y[s, p, 1], x[s, p, 0], x[s, p, 1])))


def present_bits(rows, s):
    _, _, down_port, _ = rows[s]
    return [q != down_port for q in range(3)]


# The stand-in denoiser copies the accumulators, so its set is the
# correlator result itself.
def expected_sets(x, y, real):
    sets = [None]
    for first, good in RUNS:
        if not good:
            continue
        per_port = []
        for p in range(3):
            acc = None
            for m in range(TRAIN_LEN):
                s = first + m
                acc = fixed.correlate((y[s, p, 0], y[s, p, 1]), (x[s, 0, 0], x[s, 0, 1]),
                                      m, TRAIN_LEN, acc)
            per_port.append(fixed.denoise(acc) if real else acc)
        sets.append(per_port)
    return sets


# Update counts and restart flags at the end of the case, from the order of
# restarts, latches and swaps. A run is latched in the gap after its last
# symbol and its set is swapped in just before the symbol that first uses it.
def expected_counts(first_use, reset_symbol):
    events = [(0.0, "restart", (0, 1, 2))]
    version = 0
    for first, good in RUNS:
        if good:
            version += 1
            events.append((first + TRAIN_LEN - 0.5, "latch", None))
            if version in first_use:
                events.append((first_use[version] - 0.1, "swap", None))
    events.append((DROP[0], "restart", (DROP[1],)))
    if reset_symbol is not None:
        events.append((reset_symbol + 0.6, "restart", (0, 1, 2)))
    restart, latched, count = [True] * 3, [True] * 3, [0] * 3
    for _, kind, ports in sorted(events, key=lambda event: event[0]):
        if kind == "restart":
            for p in ports:
                restart[p] = True
        elif kind == "latch":
            latched, restart = restart, [False] * 3
        else:
            count = [0 if restart[p] else 1 if latched[p] else min(count[p] + 1, 2**32 - 1)
                     for p in range(3)]
    return count, restart


def check(out, seed, real, wrong, reset_symbol):
    rows, x, _, y = make(seed, real)
    sets = expected_sets(x, y, real)
    run_end = [first + TRAIN_LEN - 1 for first, good in RUNS if good]
    errors = []
    headers = {}
    tones = {}
    reads = []
    latency = None
    status = None
    reset_acks = None
    with open(out / "out.txt") as f:
        for line in f:
            field = line.split()
            if field[0] == "H":
                p, hdr = int(field[1]), int(field[2], 16)
                headers.setdefault(p, []).append(hdr)
            elif field[0] == "T":
                p, count, k, zi, zq = (int(v) for v in field[1:6])
                tones.setdefault((p, count), []).append((k, zi, zq))
            elif field[0] == "R":
                reads.append(tuple(int(v) for v in field[1:7]))
            elif field[0] == "L":
                latency = (int(field[1]), int(field[2]))
            elif field[0] == "C":
                status = ([int(v) for v in field[1:4]], int(field[4]),
                          [bool(int(field[5], 2) >> p & 1) for p in range(3)])
            elif field[0] == "P":
                reset_acks = int(field[1])
            elif field[0] == "E":
                errors.append(line.strip())

    first_use = {}
    for p in range(3):
        last_version = 0
        seen = set()
        for hdr in headers.get(p, []):
            count = hdr >> 32
            version = (hdr >> 16) & 0xFFFF
            reason = (hdr >> 12) & 0xF
            c5 = (hdr >> 4) & 0xFF
            m = hdr & 0xF
            s = (count - FIRST_COUNT) & 0xFFFF
            if s >= SYMBOLS:
                errors.append(f"port {p}: header for unknown count {count}")
                continue
            if s >= LAST_CHECKED:
                continue                 # still in the FFT when the run stops
            if reset_symbol is not None and reset_symbol - 2 <= s <= reset_symbol + 1:
                continue                 # cut by the core reset
            seen.add(s)
            train, want_m, _, _ = rows[s]
            present = present_bits(rows, s)
            want_c5 = (sum(1 << (5 + q) for q in range(3) if present[q])
                       | ((version > 0) << 4) | (train << 2))
            if version < last_version or version >= len(sets):
                errors.append(f"port {p} symbol {s}: version {version} after {last_version}")
                continue
            last_version = version
            first_use.setdefault(version, s)
            if reason != (0 if version else 1) or c5 != want_c5 or m != want_m:
                errors.append(f"port {p} symbol {s}: header {hdr:012x}")
            got = tones.get((p, count), [])
            if [t[0] for t in got] != list(range(POINTS)):
                errors.append(f"port {p} symbol {s}: {len(got)} tones out of order or missing")
                continue
            coef = sets[version]
            if coef is None:
                flags = [False] * 3
                coef = (np.zeros((3, POINTS), dtype=np.int64),) * 2
            else:
                flags = present
                coef = coef[p]
            z_re, z_im = fixed.cancel((y[s, p, 0], y[s, p, 1]), coef,
                                      (x[s, :, 0], x[s, :, 1]), flags)
            if wrong == "tone" and p == 0 and s == 30:
                z_re = z_re.copy()
                z_re[5] += 1
            got_re = np.array([t[1] for t in got])
            got_im = np.array([t[2] for t in got])
            bad = np.nonzero((got_re != z_re) | (got_im != z_im))[0]
            if bad.size:
                k = bad[0]
                errors.append(f"port {p} symbol {s} version {version}: {bad.size} tones differ, "
                              f"k {k} got {got_re[k]} {got_im[k]} want {z_re[k]} {z_im[k]}")
        for s in range(1, LAST_CHECKED):
            if reset_symbol is not None and reset_symbol - 2 <= s <= reset_symbol + 1:
                continue
            own = present_bits(rows, s)[p]
            if own and s not in seen:
                errors.append(f"port {p}: no frame for symbol {s}")
            if not own and s in seen:
                errors.append(f"port {p}: frame for absent symbol {s}")

    for version in range(1, len(sets)):
        if version not in first_use:
            errors.append(f"set {version} never used")
            continue
        delay = first_use[version] - run_end[version - 1]
        if not SWAP_WINDOW[0] <= delay <= SWAP_WINDOW[1]:
            errors.append(f"set {version} first used {delay} symbols after its run")

    for port, resp, bank, addr, got_re, got_im in reads:
        version = 1 if bank == 1 else 2
        want = sets[version][port]
        if (got_re, got_im) != (want[0][resp][addr], want[1][resp][addr]):
            errors.append(f"host read port {port} resp {resp} bank {bank} addr {addr}: "
                          f"{got_re} {got_im}, want {want[0][resp][addr]} {want[1][resp][addr]}")
    if not reads:
        errors.append("no host reads")

    # With a core reset, one read in the last clock of the units' reset must
    # go unanswered and one in the next clock must be served.
    want_reads = HOST_READS
    if reset_symbol is not None:
        want_reads += 1
        want_acks = 2 if wrong == "probe" else 1
        if reset_acks is None:
            errors.append("no record of the reads at the end of the core reset")
        elif reset_acks != want_acks:
            errors.append(f"reads at the end of the core reset: {reset_acks} acks, want {want_acks}")
    if len(reads) != want_reads:
        errors.append(f"{len(reads)} host reads answered, want {want_reads}")

    want_count, want_restart = expected_counts(first_use, reset_symbol)
    if wrong == "counts":
        want_count[0] += 1
    if status is None:
        errors.append("no update counts in the output")
    elif status != (want_count, 0, want_restart):
        errors.append(f"update counts, AVG_SHIFT and restart flags {status}, "
                      f"want {(want_count, 0, want_restart)}")

    frames = sum(len(v) for v in headers.values())
    print(f"core check: {frames} frames, sets first used at symbols "
          f"{[first_use.get(v) for v in range(len(sets))]}, {len(reads)} host reads, "
          f"latency in clocks (bin to tx, last sample to last tone) {latency}, "
          f"update counts {status[0] if status else None}")
    for line in errors[:20]:
        print(line)
    if errors:
        print(f"core check FAILED with {len(errors)} errors")
        return 1
    print("core check PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--units", choices=["standin", "real"], default="standin",
                        help="FFT and denoiser inside the core under test")
    parser.add_argument("--reset-symbol", type=int,
                        help="symbol in which the testbench reset the core")
    parser.add_argument("--break", dest="wrong", choices=["tone", "counts", "probe"],
                        help="expect one wrong tone, count or reset ack, to show that the check can fail")
    args = parser.parse_args()
    out = Path(args.dir)
    if args.command == "write":
        write_case(out, args.seed, args.units == "real")
        return 0
    return check(out, args.seed, args.units == "real", args.wrong, args.reset_symbol)


if __name__ == "__main__":
    sys.exit(main())
