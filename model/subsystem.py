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


COUNT_LIMIT = (1 << 32) - 1

# EVENT ORDER
# Gap g lies between the tags of symbols g - 1 and g. Core restarts, COEF_CLEAR,
# denoiser starts and swaps fall in gaps, a port restart at tone 0 of its symbol.
# The model puts them on one axis, gap g at 2g and the tag of symbol s at 2s + 1.
# Two events in the same gap have no single order. Nor have a swap in gap s and
# the tag of s, because a swap requested in the last clock of the gap takes the
# flags after coef_ctrl has seen that tag. A denoiser start that waits for a swap
# comes two clocks after it, so it can follow the tag as well.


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


def avg_shifts(avg_shift, count):
    """AVG_SHIFT per symbol from one value or a list with one value a symbol."""
    shifts = [avg_shift] * count if isinstance(avg_shift, int) else list(avg_shift)
    if len(shifts) < count or any(value not in range(8) for value in shifts):
        raise ValueError("AVG_SHIFT must be 0 to 7 for every symbol")
    return shifts


def change_gains(change_gain, count):
    """CHANGE_GAIN per symbol from one value or a list with one value a symbol."""
    gains = [change_gain] * count if isinstance(change_gain, int) else list(change_gain)
    if len(gains) < count or any(value not in range(1 << fixed.GAIN_BITS) for value in gains):
        raise ValueError("CHANGE_GAIN must be 0 to 511 for every symbol")
    return gains


def port_shift(count, avg_shift):
    """min(S, floor(log2(n + 1))), by comparing n with 2^k - 1 as the RTL does."""
    return min(avg_shift, sum(count >= (1 << k) - 1 for k in range(1, 8)))


# TRAINING AND HANDOVER

def assign_version(record, version, held, held_versions):
    if version in held:
        if version in held_versions:
            raise ScheduleError(f"HOLD names version {version}, which two sets carry")
        held_versions.add(version)
        # A held set swaps at the first gap after HOLD clears.
        record["latest"] = max(record["latest"], held[version] + 2)
    record["version"] = version
    return version + 1


def control(schedule, running, train_len, restarts=(), clears=(), held=None):
    """The training state machine, shadow handover and version register of the
    coefficient controller at symbol level.

    schedule holds (train, m) per symbol and running the port-running mask per
    symbol. train_len is M, or a list of the TRAIN_LEN value at each symbol, of
    which a run keeps the one at its opening symbol. restarts and clears are the
    gaps of core restarts and COEF_CLEAR writes, held maps a set version to the
    last symbol that HOLD may keep it from the subtractor.

    Returns the completed runs as (first_symbol, last_symbol), the discarded runs
    as (first_symbol, symbol_that_broke_it) and a record per completed run with
    its denoiser start gaps, use window, version, the COEF_CLEAR that follows its
    swap and whether a core restart lost it."""
    lens = train_lens(train_len, len(schedule))
    restarts, clears, held = set(restarts), set(clears), held or {}
    if any(not 0 <= g < len(schedule) for g in restarts | clears):
        raise ValueError("core restarts and COEF_CLEAR must fall between symbols of the schedule")
    runs, discarded, records = [], [], []
    held_versions = set()
    state = "free"
    first = expected = None
    last = None               # record of the last completed run
    pending = None            # its set, while the swap may still be ahead
    version = 1

    for s, ((train, m), mask) in enumerate(zip(schedule, running)):
        # GAP BEFORE SYMBOL s
        if pending and s > pending["latest"]:
            pending = None
        if pending and s == pending["earliest"]:
            version = assign_version(pending, version, held, held_versions)

        if s in restarts or s in clears:
            kind = "COEF_CLEAR" if s in clears else "core restart"
            if last and last["latch"][0] <= s <= last["latch"][1]:
                raise ScheduleError(f"{kind} at gap {s} may come before or after the denoiser start "
                                    f"of the run ending at symbol {last['last']}")
            # While HOLD keeps a set from the swap, a core restart drops it for certain.
            dropped_under_hold = (kind == "core restart" and pending is not None
                                  and pending["version"] in held and s <= held[pending["version"]])
            if pending and s >= pending["earliest"] and not dropped_under_hold:
                raise ScheduleError(f"{kind} at gap {s} falls inside the swap window of the set "
                                    f"from the run ending at symbol {pending['last']}")

        if s in clears:
            version = 1
            swapped = [record for record in records if not record["lost"] and record["latest"] < s]
            if swapped and swapped[-1]["clear"] is None:
                swapped[-1]["clear"] = s

        if s in restarts:
            if state == "run":
                discarded.append((first, s))
            if pending:
                pending["lost"] = True
                pending["lost_at"] = s
                # A set dropped after its version was given hands the version on.
                if pending["version"] is not None:
                    version = pending["version"]
                    held_versions.discard(version)
                    pending["version"] = None
                pending = None
            # The core reset also frees the correlators.
            state = "free"

        # TAG OF SYMBOL s
        if last and last["waits"] and last["latch"][0] <= s <= last["latch"][1] and not all_running(mask):
            raise ScheduleError(f"port restart at symbol {s} may come before or after the denoiser "
                                f"start of the run ending at symbol {last['last']}")

        if state == "run":
            if train and m == expected and all_running(mask):
                if m == lens[first] - 1:
                    if pending and s + 1 < pending["last"] + LATEST_USE:
                        raise ScheduleError(f"run ending at symbol {s} may find the previous set "
                                            "not yet swapped, so the denoiser start has no single time")
                    # A start that waits for the previous swap follows it.
                    waits = bool(pending) and pending["latest"] >= s + 1
                    latch = (s + 1, pending["latest"] if waits else s + 1)
                    last = {"first": first, "last": s, "latch": latch, "waits": waits,
                            "earliest": latch[0] - 1 + EARLIEST_USE,
                            "latest": latch[1] - 1 + LATEST_USE,
                            "version": None, "clear": None, "lost": False}
                    records.append(last)
                    runs.append((first, s))
                    pending = last
                    state = "busy"
                else:
                    expected += 1
                continue
            discarded.append((first, s))
            state = "free"

        if not (train and m == 0 and all_running(mask)):
            continue
        if state == "busy":
            gap = s - (last["latch"][0] - 1)
            if gap <= BUSY_CERTAIN:
                continue
            if s - (last["latch"][1] - 1) < FREE_CERTAIN:
                raise ScheduleError(f"run start at symbol {s} is {gap} symbols after the last "
                                    "run ended, so the correlators may or may not be free")
        state = "run"
        first, expected = s, 1

    if pending and pending["version"] is None:
        assign_version(pending, version, held, held_versions)
    return {"runs": runs, "discarded": discarded, "records": records}


def run_training(schedule, running, train_len):
    """Completed and discarded runs of the training state machine."""
    flow = control(schedule, running, train_len)
    return flow["runs"], flow["discarded"]


# RESTART FLAGS AND UPDATE COUNTS

# The change decision follows the last store of a run, 8.0 to 8.9 symbols after
# its latch, so it falls between the tag of the earliest use (latch + 7) and the
# tag of latch + 9, always before the swap.
DECISION_LAST = 9


def track_counts(records, running, restarts, clears, shifts, gains=None, decide=None):
    """Restart flags, update counts and change counts through the schedule in
    event order.

    Each record gains its AVG_SHIFT and CHANGE_GAIN, latched flags and port
    shifts, the change of each port and the counts after its swap, with None for
    a port whose restart may fall before or after the swap. decide(record) is
    called at the decision of every stored set, in order and after its latch,
    and returns a dict with the set's "change", "dist", "noise" and "ref". A
    change sets the port's restart flag, so the count reads 0 after that swap.
    Without decide the detector is off.

    Returns per symbol the flags, counts, change counts and the held sums of the
    last stored set in the middle of the symbol, None where they have no single
    value."""
    count = len(running)
    gains = gains or [0] * count
    events = []
    for s, mask in enumerate(running):
        if not all_running(mask):
            events.append((2 * s + 1, "restart", ~mask & 0b111))
        events.append((2 * s + 1.5, "probe", s))
    events += [(2 * g, "restart", 0b111) for g in restarts]
    events += [(2 * g, "clear", 0b111) for g in clears]
    for record in records:
        low, high = record["latch"]
        for key, name, values in (("avg_shift", "AVG_SHIFT", shifts), ("change_gain", "CHANGE_GAIN", gains)):
            latched = {values[min(s, count - 1)] for s in range(low - 1, high + record["waits"])}
            if len(latched) > 1:
                raise ScheduleError(f"{name} changes while the run ending at symbol {record['last']} "
                                    "waits for its denoiser start")
            record[key] = latched.pop()
        events.append((2 * high + (1.4 if record["waits"] else 0.75), "latch", record))

        # A core restart before the decision loses the set unseen, one after it
        # loses a set that was already decided.
        record["decision"] = (2 * record["earliest"] + 1, 2 * (high + DECISION_LAST) + 1)
        lost_at = 2 * record.get("lost_at", 0)
        if decide and (not record["lost"] or lost_at > record["decision"][0]):
            events.append((record["decision"][0] + 0.25, "decide", record))
        if not record["lost"]:
            events.append((2 * record["latest"] + 1.25, "swap", record))
    events.sort(key=lambda event: event[0])

    unsure_flags, unsure_counts = [False] * count, [False] * count
    for record in records:
        for s in range(record["latch"][0], min(record["latch"][1], count)):
            unsure_flags[s] = True
        for s in range(record["earliest"], min(record["latest"], count)):
            unsure_counts[s] = unsure_counts[s] or not record["lost"]

    flags, counts = [1, 1, 1], [0, 0, 0]
    since = [[], [], []]            # restart times since the last latch
    changed = [False] * 3           # a change since the last latch
    change_counts = [0, 0, 0]
    tentative = [None] * 3          # end of a decision window with a change of that port
    flag_open = [False] * 3         # its flag was clear before that decision
    sums = {"dist": (0,) * 3, "noise": (0,) * 3, "ref": (0,) * 3}
    sums_until = None               # end of the decision window of the held sums
    states = [None] * count
    for time, kind, item in events:
        if kind in ("restart", "clear"):
            for p in range(3):
                if item >> p & 1:
                    flags[p] = 1
                    flag_open[p] = False
                    since[p].append(time)
            if kind == "clear":
                counts = [0, 0, 0]
                for p in range(3):
                    unsure = tentative[p] is not None and time < tentative[p]
                    change_counts[p] = None if unsure else 0

        elif kind == "latch":
            if any(counts[p] is None and not flags[p] for p in range(3)):
                raise AssertionError("unknown count reached a latch without a restart")
            item["latched"] = tuple(flags)
            item["shifts"] = tuple(0 if flags[p] else port_shift(counts[p], item["avg_shift"])
                                   for p in range(3))
            flags, since, changed = [0, 0, 0], [[], [], []], [False] * 3

        elif kind == "decide":
            outcome = decide(item)
            item["change"] = tuple(bool(value) for value in outcome["change"])
            sums = {key: tuple(outcome[key]) for key in ("dist", "noise", "ref")}
            sums_until = item["decision"][1]
            # A core restart inside the window may come before the decision or after it.
            unseen = item["lost"] and 2 * item["lost_at"] < sums_until
            if unseen:
                sums = None
            for p in range(3):
                if item["change"][p]:
                    tentative[p] = sums_until
                    flag_open[p] = not flags[p]
                    flags[p] = 1
                    changed[p] = True
                    if change_counts[p] is not None:
                        change_counts[p] = None if unseen else min(change_counts[p] + 1, COUNT_LIMIT)

        elif kind == "swap":
            start = 2 * item["earliest"]
            for p in range(3):
                if changed[p] or any(t < start for t in since[p]):
                    counts[p] = 0
                elif since[p]:
                    counts[p] = None
                elif item["latched"][p]:
                    counts[p] = 1
                elif counts[p] is not None:
                    counts[p] = min(counts[p] + 1, COUNT_LIMIT)
            item["counts"] = tuple(counts)

        else:
            in_window = sums_until is not None and time < sums_until
            open_change = [tentative[p] is not None and time < tentative[p] for p in range(3)]
            states[item] = {
                "flags": (None,) * 3 if unsure_flags[item] else
                tuple(None if open_change[p] and flag_open[p] else flags[p] for p in range(3)),
                "counts": (None,) * 3 if unsure_counts[item] else tuple(counts),
                "change_counts": tuple(None if open_change[p] else change_counts[p] for p in range(3)),
                "sums": None if in_window else sums}
    return states


def average_set(active, new, shifts):
    """The new responses of port p averaged into the active ones with shift s_p."""
    re, im = np.empty_like(new[0]), np.empty_like(new[1])
    for p in range(3):
        if shifts[p] and active is None:
            raise AssertionError("averaging without an active set")
        old_re, old_im = (None, None) if active is None else (active[0][p], active[1][p])
        re[p] = fixed.average(old_re, new[0][p], shifts[p])
        im[p] = fixed.average(old_im, new[1][p], shifts[p])
    return re, im


def estimate(acc):
    """Denoiser of one run: the new responses (re, im), each shaped (3, 3, 1024),
    and the noise sum E_p of each port from its three IFFT frames."""
    acc_re, acc_im = (np.asarray(part).reshape(9, POINTS) for part in acc)
    h_re, h_im = fixed.denoise_inverse(acc_re, acc_im)
    noise = tuple(fixed.noise_sum(h_re[3 * p:3 * p + 3], h_im[3 * p:3 * p + 3]) for p in range(3))
    new_re, new_im = fixed.denoise_forward(h_re, h_im)
    return (new_re.reshape(3, 3, POINTS), new_im.reshape(3, 3, POINTS)), noise


def store_set(active, new, noise, shifts, gain):
    """The stored set of a run with the distance and reference sums over its words
    and the change decision of each port."""
    dist, ref, change = [], [], []
    for p in range(3):
        old = None if active is None else (active[0][p], active[1][p])
        distance, reference = fixed.distance_sums(old, (new[0][p], new[1][p]), shifts[p])
        dist.append(distance)
        ref.append(reference)
        change.append(fixed.change_decision(distance, noise[p], gain, shifts[p]))
    return {"coef": average_set(active, new, shifts), "dist": tuple(dist), "noise": tuple(noise),
            "ref": tuple(ref), "change": tuple(change)}


def find_set(sets, s, version):
    """The set that carries version at symbol s. Versions repeat after COEF_CLEAR."""
    found = [entry for entry in sets if entry["version"] == version and entry["earliest"] <= s]
    return found[-1]


class Subsystem:
    """Symbol-level model of the core: receive FFTs, correlators, denoiser,
    averaging, set handover and subtractors."""

    def __init__(self, train_len=16, avg_shift=0, change_gain=fixed.CHANGE_GAIN_DEFAULT):
        if isinstance(train_len, int) and train_len not in (4, 8, 16):
            raise ValueError("TRAIN_LEN must be 4, 8 or 16")
        if isinstance(avg_shift, int) and avg_shift not in range(8):
            raise ValueError("AVG_SHIFT must be 0 to 7")
        if isinstance(change_gain, int) and change_gain not in range(1 << fixed.GAIN_BITS):
            raise ValueError("CHANGE_GAIN must be 0 to 511")
        self.train_len = train_len
        self.avg_shift = avg_shift
        self.change_gain = change_gain

    def run(self, schedule, y, tones, running, held=None, restarts=(), clears=()):
        """schedule: (train, m) per symbol; y: complex 16-bit samples (symbols, 3, 1152);
        tones: X (symbols, 2, 3, 1024); running: port mask per symbol; held maps a
        set version to the last symbol that HOLD may keep it from the subtractor;
        restarts and clears are the gaps of core restarts and COEF_CLEAR writes, gap
        g lying between the tags of symbols g - 1 and g.

        Returns bins, sets (with coefficients, shifts, counts, use window, the
        channel-change sums and decisions) and the outputs per symbol: outputs[s][p]
        maps a set version to (zi, zq), and the key 0 stands for the NO_COEF idle
        frame. The sets are computed in order, because a change decision on one
        set decides the shifts of the next."""
        count = len(schedule)
        y_re = np.real(y).astype(np.int64)
        y_im = np.imag(y).astype(np.int64)
        bins = fixed.fft_rx(y_re[..., PREFIX:], y_im[..., PREFIX:])

        lens = train_lens(self.train_len, count)
        shifts = avg_shifts(self.avg_shift, count)
        gains = change_gains(self.change_gain, count)
        flow = control(schedule, running, lens, restarts, clears, held)
        sets = []

        def decide(record):
            first, last = record["first"], record["last"]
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
            new, noise = estimate((acc_re, acc_im))

            # The active bank at the denoiser start holds the last set stored and swapped.
            active = sets[-1]["coef"] if sets else None
            stored = store_set(active, new, noise, record["shifts"], record["change_gain"])
            if not record["lost"]:
                record["set"] = {"version": record["version"], "first": first, "last": last,
                                 "train_len": train_len, "earliest": record["earliest"],
                                 "latest": record["latest"], "clear": record["clear"],
                                 "acc": (acc_re, acc_im), "new": new, "avg_shift": record["avg_shift"],
                                 "change_gain": record["change_gain"], "latched": record["latched"],
                                 "shifts": record["shifts"], **stored}
                sets.append(record["set"])
            return stored

        states = track_counts(flow["records"], running, restarts, clears, shifts, gains, decide)
        for record in flow["records"]:
            if not record["lost"]:
                record["set"]["counts"] = record["counts"]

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
                    coef = find_set(sets, s, version)["coef"]
                    per_port[p][version] = fixed.cancel(
                        (bins[0][s, p], bins[1][s, p]),
                        (coef[0][p], coef[1][p]),
                        (tones[s, 0], tones[s, 1]), present)
            outputs.append(per_port)
        lost = [(record["first"], record["last"]) for record in flow["records"] if record["lost"]]
        return {"bins": bins, "runs": flow["runs"], "discarded": flow["discarded"], "lost": lost,
                "sets": sets, "states": states, "outputs": outputs}

    @staticmethod
    def candidates(s, sets):
        """Set versions that may be active at the subtractor for symbol s, 0 for none."""
        versions = set()
        if not sets or s <= sets[0]["latest"]:
            versions.add(0)
        for index, entry in enumerate(sets):
            later = sets[index + 1] if index + 1 < len(sets) else None
            if later is not None and s > later["latest"]:
                continue
            clear = entry.get("clear")
            if clear is not None and s >= clear:
                versions.add(0)
            elif s >= entry["earliest"]:
                versions.add(entry["version"])
        return sorted(versions)
