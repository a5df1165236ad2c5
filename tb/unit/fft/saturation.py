import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from make_vectors import FLUSH_STEPS, reference  # noqa: E402
from ref_fft import POINTS, rnd, twiddles  # noqa: E402

HIGH = (1 << 17) - 1
LOW = -(1 << 17)
SCALED = 0x3FF
UNSCALED = 0

# A scaled sum lies within [LOW, HIGH] after rounding, and so does a scaled
# difference below zero, so a scaled step can clip only a positive difference.
# A scaled difference can never reach LOW either, so -j and the conjugates clip
# only on unscaled data.
REQUIRED = ([f"stage {s} {kind} unscaled {sign}" for s in range(1, 11)
             for kind in ("sum", "difference") for sign in "+-"] +
            [f"stage {s} difference scaled +" for s in range(1, 11)] +
            [f"twiddle {i} {sign}" for i in range(1, 5) for sign in "+-"] +
            [f"rotate stage {s}" for s in range(1, 11, 2)] +
            ["conjugate input", "conjugate output"])


# MODEL WITH EVENT COUNTS

def clip(value, events, key):
    if value > HIGH:
        events[f"{key} +"] += 1
        return HIGH
    if value < LOW:
        events[f"{key} -"] += 1
        return LOW
    return value


def negate(value, events, key):
    if value == LOW:
        events[key] += 1
        return HIGH
    return -value


def events_of(re_in, im_in, scale_mask, inverse):
    """Every clipping step of one frame, counted per component as the RTL sees it."""
    table = twiddles()
    events = Counter()
    d = [(int(a), negate(int(b), events, "conjugate input") if inverse else int(b))
         for a, b in zip(re_in, im_in)]

    def butterfly(a, b, s, subtract):
        scaled = bool(scale_mask >> (s - 1) & 1)
        kind = "difference" if subtract else "sum"
        key = f"stage {s} {kind} {'scaled' if scaled else 'unscaled'}"
        result = []
        for x, y in zip(a, b):
            value = x - y if subtract else x + y
            result.append(clip(rnd(value, 1) if scaled else value, events, key))
        return tuple(result)

    def rotate(t, s):
        return t[1], negate(t[0], events, f"rotate stage {s}")

    def twiddle(a, e, i):
        wr, wi = table[e]
        key = f"twiddle {i}"
        return (clip(rnd(a[0] * wr - a[1] * wi, 16), events, key),
                clip(rnd(a[0] * wi + a[1] * wr, 16), events, key))

    for i in range(5):
        length = POINTS >> (2 * i)
        quarter = length // 4
        s1, s2 = 2 * i + 1, 2 * i + 2
        for o in range(0, POINTS, length):
            for n in range(quarter):
                x0, x1, x2, x3 = (d[o + n + k * quarter] for k in range(4))
                a0, a2 = butterfly(x0, x2, s1, False), butterfly(x0, x2, s1, True)
                a1 = butterfly(x1, x3, s1, False)
                a3 = rotate(butterfly(x1, x3, s1, True), s1)
                b0, b1 = butterfly(a0, a1, s2, False), butterfly(a0, a1, s2, True)
                b2, b3 = butterfly(a2, a3, s2, False), butterfly(a2, a3, s2, True)
                if i < 4:
                    f = 4 ** i
                    b1 = twiddle(b1, 2 * n * f, i + 1)
                    b2 = twiddle(b2, n * f, i + 1)
                    b3 = twiddle(b3, 3 * n * f, i + 1)
                for k, b in enumerate((b0, b1, b2, b3)):
                    d[o + n + k * quarter] = b
    if inverse:
        d = [(a, negate(b, events, "conjugate output")) for a, b in d]
    return events, [a for a, _ in d], [b for _, b in d]


# FRAMES

def frames(seed):
    """Full-scale frames that clip every step of both signs."""
    rng = np.random.default_rng(seed)
    index = np.arange(POINTS)
    result = [(np.full(POINTS, HIGH), np.full(POINTS, HIGH), UNSCALED, False),
              (np.full(POINTS, LOW), np.full(POINTS, LOW), UNSCALED, False)]

    # Stage s pairs points 512 >> (s - 1) apart. Values that depend on that bit
    # of n alone pass the stages before it unchanged on the sum side and meet
    # there as the largest difference.
    for s in range(1, 11):
        upper = (index >> (10 - s)) & 1 == 0
        pattern = np.where(upper, HIGH, LOW)
        result.append((pattern, pattern, SCALED, False))
        result.append((pattern, pattern, UNSCALED, False))
        flipped = np.where(upper, LOW, HIGH)
        result.append((flipped, flipped, UNSCALED, False))

    for inverse in (False, True):
        for _ in range(2):
            result.append((rng.choice([HIGH, LOW], POINTS), rng.choice([HIGH, LOW], POINTS), UNSCALED, inverse))
    return result


def write(out, seed):
    out.mkdir(parents=True, exist_ok=True)
    total = Counter()
    with open(out / "stim.txt", "w") as stim, open(out / "expect.txt", "w") as expect:
        for re_in, im_in, scale, inverse in frames(seed):
            events, out_re, out_im = events_of(re_in, im_in, scale, inverse)
            want_re, want_im = reference(re_in, im_in, scale, inverse)
            if list(want_re) != out_re or list(want_im) != out_im:
                sys.exit("saturation: the counting model departs from model.fixed")
            total += events
            for n in range(POINTS):
                stim.write(f"{int(n == 0)} {scale} {int(inverse)} {re_in[n]} {im_in[n]}\n")
            for j in range(POINTS):
                expect.write(f"{int(inverse)} {want_re[j]} {want_im[j]}\n")
        for _ in range(FLUSH_STEPS):
            stim.write("0 0 0 0 0\n")
    missing = [key for key in REQUIRED if not total[key]]
    if missing:
        sys.exit(f"saturation: the frames clip no {', '.join(missing)}")
    with open(out / "events.txt", "w") as handle:
        for key in sorted(total):
            handle.write(f"{key}: {total[key]}\n")


def check(out, log):
    want = {}
    for line in (out / "events.txt").read_text().splitlines():
        key, count = line.rsplit(":", 1)
        want[key] = int(count)
    got = {}
    for line in log.read_text().splitlines():
        match = re.match(r"SAT (.+): (\d+)$", line)
        if match:
            got[match[1]] = int(match[2])
    if not got:
        print(f"saturation: no SAT lines in {log}")
        return 1
    problems = [f"{key}: RTL {got.get(key, 0)}, model {want.get(key, 0)}"
                for key in sorted(set(want) | set(got)) if got.get(key, 0) != want.get(key, 0)]
    problems += [f"{key}: never clipped" for key in REQUIRED if not got.get(key, 0)]
    for text in problems:
        print("saturation:", text)
    if problems:
        print("saturation: FAIL")
        return 1
    print(f"saturation: pass, {len(got)} clipping steps, {sum(got.values())} clips, all as in the model")
    return 0


def main():
    parser = argparse.ArgumentParser(description="clipping frames for tb_fft_sdf and the check of its counts")
    parser.add_argument("command", choices=("write", "check"))
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", type=Path)
    args = parser.parse_args()
    if args.command == "write":
        write(args.out, args.seed)
        return 0
    return check(args.out, args.log)


if __name__ == "__main__":
    sys.exit(main())
