import math

import numpy as np

from model import fixed
from model.fixed import POINTS, PREFIX

SYMBOL_US = 46.08

# TIMING OF A RUN
# Symbol e is the last training symbol of a run, and symbol times count from its end.
# Its last bin reaches the correlator 87.0 us later (1.89 symbols). The denoiser
# reads and writes 9 x 2 passes of 1,024 points at one point a clock, at least
# 18,432 clocks (8.0 symbols) and about 20,500 clocks (8.9 symbols) with its
# pipeline. Tone 0 of symbol s reaches the subtractor and the correlators
# 46.1 us (1.0 symbol) after the end of s, that is s - e + 1.0 symbols.
#
# Earliest use: 1.89 + 8.0 = 9.89, so s - e + 1.0 > 9.89 gives s >= e + 9 at the
# very least. We check from e + 8 to leave one symbol of margin.
# Latest use: the last write comes 1.89 + 8.9 = 10.8 symbols after the end of e
# and the swap takes the next gap, so s >= e + 10 uses the set at nominal timing.
# The window ends at e + 2 + ceil((410 + 46) / 46.08) + 2 = e + 14, which leaves
# four symbols for the denoiser's scheduling and the swap wait.
EARLIEST_USE = 8
LATEST_USE = 2 + math.ceil((410.0 + 46.0) / SYMBOL_US) + 2

# The correlators are freed after the ninth read, between 1.89 + 9,216 clocks
# (5.9 symbols) and 1.89 + 8.9 symbols (10.8 symbols) after the end of e.
# A run starting at m = 0 symbol s needs them at s - e + 1.0 symbols, so
# s <= e + 4 always finds them busy and s >= e + 10 always finds them free.
# A schedule with a candidate start in between has no single answer.
BUSY_CERTAIN = 4
FREE_CERTAIN = 10


class ScheduleError(Exception):
    pass


def all_running(mask):
    return mask == 0b111


def train_lens(train_len, count):
    """TRAIN_LEN per symbol from one value or a list with one value a symbol."""
    lens = [train_len] * count if isinstance(train_len, int) else list(train_len)
    if len(lens) < count or any(value not in (4, 8, 16) for value in lens):
        raise ValueError("TRAIN_LEN must be 4, 8 or 16 for every symbol")
    return lens


def run_training(schedule, running, train_len):
    """The training state machine of the coefficient controller at symbol level.

    schedule holds (train, m) per symbol and running the port-running mask per
    symbol. train_len is M, or a list of the TRAIN_LEN value at each symbol, of
    which a run keeps the one at its opening symbol. Returns the completed runs
    as (first_symbol, last_symbol) and the discarded runs as (first_symbol,
    symbol_that_broke_it)."""
    lens = train_lens(train_len, len(schedule))
    runs, discarded = [], []
    state = "free"
    first = expected = None
    last_end = None

    for s, ((train, m), mask) in enumerate(zip(schedule, running)):
        if state == "run":
            if train and m == expected and all_running(mask):
                if m == lens[first] - 1:
                    if runs and s + 1 < runs[-1][1] + LATEST_USE:
                        raise ScheduleError(f"run ending at symbol {s} may find the previous set "
                                            "not yet swapped, so the denoiser start has no single time")
                    runs.append((first, s))
                    last_end = s
                    state = "busy"
                else:
                    expected += 1
                continue
            discarded.append((first, s))
            state = "free"

        if not (train and m == 0 and all_running(mask)):
            continue
        if state == "busy":
            gap = s - last_end
            if gap <= BUSY_CERTAIN:
                continue
            if gap < FREE_CERTAIN:
                raise ScheduleError(f"run start at symbol {s} is {gap} symbols after the last "
                                    "run ended, so the correlators may or may not be free")
        state = "run"
        first, expected = s, 1
    return runs, discarded


def set_window(last_symbol):
    return last_symbol + EARLIEST_USE, last_symbol + LATEST_USE


class Subsystem:
    """Symbol-level model of the core: receive FFTs, correlators, denoiser,
    set handover and subtractors."""

    def __init__(self, train_len=16):
        if isinstance(train_len, int) and train_len not in (4, 8, 16):
            raise ValueError("TRAIN_LEN must be 4, 8 or 16")
        self.train_len = train_len

    def run(self, schedule, y, tones, running, held=None):
        """schedule: (train, m) per symbol; y: complex 16-bit samples (symbols, 3, 1152);
        tones: X (symbols, 2, 3, 1024); running: port mask per symbol; held maps a
        set version to the last symbol that HOLD may keep it from the subtractor.

        Returns bins, sets (with coefficients and use window) and the outputs
        per symbol: outputs[s][p] maps a set version to (zi, zq), and the key 0
        stands for the NO_COEF idle frame."""
        count = len(schedule)
        y_re = np.real(y).astype(np.int64)
        y_im = np.imag(y).astype(np.int64)
        bins = fixed.fft_rx(y_re[..., PREFIX:], y_im[..., PREFIX:])

        lens = train_lens(self.train_len, count)
        runs, discarded = run_training(schedule, running, lens)
        sets = []
        for first, last in runs:
            train_len = lens[first]
            acc_re = np.zeros((3, 3, POINTS), dtype=np.int64)
            acc_im = np.zeros((3, 3, POINTS), dtype=np.int64)
            for s in range(first, last + 1):
                m = schedule[s][1]
                for p in range(3):
                    acc_re[p], acc_im[p] = fixed.correlate(
                        (bins[0][s, p], bins[1][s, p]),
                        (tones[s, 0, 0], tones[s, 1, 0]), m, train_len,
                        (acc_re[p], acc_im[p]))
            coef = fixed.denoise((acc_re.reshape(9, POINTS), acc_im.reshape(9, POINTS)))
            earliest, latest = set_window(last)
            # A held set swaps at the first gap after HOLD clears.
            latest = max(latest, (held or {}).get(len(sets) + 1, -1) + 2)
            sets.append({"version": len(sets) + 1, "first": first, "last": last, "train_len": train_len,
                         "earliest": earliest, "latest": latest,
                         "acc": (acc_re, acc_im),
                         "coef": (coef[0].reshape(3, 3, POINTS), coef[1].reshape(3, 3, POINTS))})

        outputs = []
        for s in range(count):
            mask = running[s]
            candidates = self.candidates(s, sets)
            per_port = {}
            for p in range(3):
                if not mask >> p & 1:
                    continue
                present = [bool(mask >> q & 1) for q in range(3)]
                per_port[p] = {}
                for version in candidates:
                    if version == 0:
                        per_port[p][0] = None
                        continue
                    coef = sets[version - 1]["coef"]
                    per_port[p][version] = fixed.cancel(
                        (bins[0][s, p], bins[1][s, p]),
                        (coef[0][p], coef[1][p]),
                        (tones[s, 0], tones[s, 1]), present)
            outputs.append(per_port)
        return {"bins": bins, "runs": runs, "discarded": discarded, "sets": sets, "outputs": outputs}

    @staticmethod
    def candidates(s, sets):
        """Set versions that may be active at the subtractor for symbol s."""
        versions = []
        if not sets or s <= sets[0]["latest"]:
            versions.append(0)
        for index, entry in enumerate(sets):
            later = sets[index + 1] if index + 1 < len(sets) else None
            if s >= entry["earliest"] and (later is None or s <= later["latest"]):
                versions.append(entry["version"])
        return versions
