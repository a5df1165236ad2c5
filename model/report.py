import argparse
import multiprocessing
import os
import time

import numpy as np

from model import channel, fixed
from model.fixed import POINTS, PREFIX, WINDOW_LEN
from model.subsystem import SYMBOL_US, Subsystem, average_set, control, track_counts

TRAIN_LEN = 16
MEASURED = 8

AVG_SHIFTS = (0, 2, 4, 6)
STATIC_UPDATES = 32
SETTLE_UPDATES = 64          # S = 6 reaches its full shift at the 64th update
STEP_UPDATES = 512
UPDATE_SYMBOLS = 32          # unbroken M = 16 training
UPDATE_MS = UPDATE_SYMBOLS * SYMBOL_US / 1000
TARGET_DB = 40.0


def db(ratio):
    return 10 * np.log10(ratio)


def suppression(channel_seed, seed, far_end_db=channel.FAR_END_DB, noise_db=channel.NOISE_DB,
                updates=1):
    """Combined echo and crosstalk suppression per port after the given number of
    M = 16 runs of unbroken training (runs start every 32 symbols).

    The interference and the far end plus noise are known apart in the model, so the
    residual is Z minus the far-end and noise part of Y, and both chains are measured on
    the same data symbols that follow the last run."""
    trained = 32 * (updates - 1) + TRAIN_LEN
    schedule = [(0, 0)] + [(1, m % TRAIN_LEN) for m in range(trained)] + [(0, 0)] * MEASURED
    stream = channel.make_stream(seed, channel_seed, schedule, far_end_db, noise_db)
    running = [0b111] * len(schedule)
    result = Subsystem(TRAIN_LEN).run(schedule, stream["y"], stream["tones"], running)
    if len(result["sets"]) != updates:
        raise RuntimeError(f"expected {updates} sets, the model made {len(result['sets'])}")
    last = result["sets"][-1]
    coef = last["coef"]

    start = 1 + trained
    measured = range(start, len(schedule))
    interference = channel.float_bins(stream["interference"])[start:]
    other = channel.float_bins(stream["other"])[start:]

    exact = np.zeros((len(measured), 3, POINTS), dtype=complex)
    bins = result["bins"]
    for row, s in enumerate(measured):
        for p in range(3):
            zi, zq = fixed.cancel((bins[0][s, p], bins[1][s, p]), (coef[0][p], coef[1][p]),
                                  (stream["tones"][s, 0], stream["tones"][s, 1]), [True] * 3)
            exact[row, p] = zi + 1j * zq

    received = channel.float_bins(stream["y"].astype(complex))
    estimate = channel.float_estimate(received, stream["tones"], last["first"], TRAIN_LEN)
    reference = channel.float_cancel(received[start:], estimate, stream["tones"][start:])

    before = np.sum(np.abs(interference) ** 2, axis=(0, 2))
    rows = []
    for p in range(3):
        floor = np.sum(np.abs(other[:, p]) ** 2)
        rows.append({
            "port": p,
            "interference_db": db(before[p] / floor) if floor > 0 else np.inf,
            "exact_db": db(before[p] / np.sum(np.abs(exact[:, p] - other[:, p]) ** 2)),
            "float_db": db(before[p] / np.sum(np.abs(reference[:, p] - other[:, p]) ** 2)),
        })
    return rows


# AVERAGING

def new_estimate(job):
    """Denoiser output of one M = 16 run on a channel set."""
    channel_seed, seed = job
    schedule = [(1, m) for m in range(TRAIN_LEN)]
    stream = channel.make_stream(seed, channel_seed, schedule)
    result = Subsystem(TRAIN_LEN).run(schedule, stream["y"], stream["tones"], [0b111] * TRAIN_LEN)
    return result["sets"][0]["new"]


def update_shifts(updates, avg_shift):
    """Port shifts of each update of unbroken M = 16 training from power-on."""
    total = updates * UPDATE_SYMBOLS
    schedule = [(1, s % TRAIN_LEN) for s in range(total)]
    running = [0b111] * total
    records = control(schedule, running, TRAIN_LEN)["records"]
    track_counts(records, running, [], [], [avg_shift] * total)
    if len(records) != updates:
        raise RuntimeError(f"expected {updates} runs, the model made {len(records)}")
    return [record["shifts"] for record in records]


def stored_sets(news, avg_shift):
    """The set stored after each update, as the averaging stage writes it."""
    active = None
    for new, shifts in zip(news, update_shifts(len(news), avg_shift)):
        active = average_set(active, new, shifts)
        yield active


def data_symbols(channel_seed, seed):
    """Data symbols on which a set is measured, with the float parts of their bins."""
    stream = channel.make_stream(seed, channel_seed, [(0, 0)] * MEASURED)
    y = stream["y"]
    bins = fixed.fft_rx(np.real(y).astype(np.int64)[..., PREFIX:], np.imag(y).astype(np.int64)[..., PREFIX:])
    interference = channel.float_bins(stream["interference"])
    return {"bins": bins,
            "tones": (stream["tones"][:, 0].transpose(1, 0, 2), stream["tones"][:, 1].transpose(1, 0, 2)),
            "before": np.sum(np.abs(interference) ** 2, axis=(0, 2)),
            "other": channel.float_bins(stream["other"])}


def set_suppression(data, coef):
    """Bit-exact suppression per port of one set on the measured data symbols."""
    rows = []
    for p in range(3):
        zi, zq = fixed.cancel((data["bins"][0][:, p], data["bins"][1][:, p]), (coef[0][p], coef[1][p]),
                              data["tones"], [True] * 3)
        residual = np.sum(np.abs(zi + 1j * zq - data["other"][:, p]) ** 2)
        rows.append(db(data["before"][p] / residual))
    return rows


def averaging_curves(job):
    """Suppression per update and port for every shift, on one channel set that
    changes to another after SETTLE_UPDATES updates."""
    news, before_data, after_data = job
    curves = {}
    for avg_shift in AVG_SHIFTS:
        rows = []
        for k, coef in enumerate(stored_sets(news, avg_shift)):
            rows.append(set_suppression(before_data if k < SETTLE_UPDATES else after_data, coef))
        curves[avg_shift] = np.array(rows)
    return curves


def averaging_report(sets, seed, jobs):
    updates = SETTLE_UPDATES + STEP_UPDATES
    plans = []
    for channel_seed in range(1, sets + 1):
        base = 100000 * (seed + channel_seed)
        after = channel_seed + sets
        plans.append({"before": channel_seed, "after": after,
                      "estimates": [(channel_seed if k < SETTLE_UPDATES else after, base + k) for k in range(updates)],
                      "data": (data_symbols(channel_seed, base + 90000), data_symbols(after, base + 90001))})

    with multiprocessing.Pool(jobs) as pool:
        news = pool.map(new_estimate, [job for plan in plans for job in plan["estimates"]], chunksize=8)
        work = [(news[index * updates:(index + 1) * updates],) + plan["data"] for index, plan in enumerate(plans)]
        curves = pool.map(averaging_curves, work)

    print("| Update | " + " | ".join(f"S = {s}, worst port (dB)" for s in AVG_SHIFTS) + " |")
    print("|---|" + "---|" * len(AVG_SHIFTS))
    for k in range(STATIC_UPDATES):
        print(f"| {k + 1} | " + " | ".join(f"{min(curve[s][k].min() for curve in curves):.1f}" for s in AVG_SHIFTS)
              + " |")
    print()

    print("| Channel set | Port | " + " | ".join(f"S = {s}, update {STATIC_UPDATES} (dB)" for s in AVG_SHIFTS) + " |")
    print("|---|---|" + "---|" * len(AVG_SHIFTS))
    for plan, curve in zip(plans, curves):
        for p in range(3):
            print(f"| {plan['before']} | {'ABC'[p]} | "
                  + " | ".join(f"{curve[s][STATIC_UPDATES - 1][p]:.1f}" for s in AVG_SHIFTS) + " |")
    print()

    print("| Channel set change | " + " | ".join(f"S = {s}, updates to {TARGET_DB:.0f} dB" for s in AVG_SHIFTS)
          + " |")
    print("|---|" + "---|" * len(AVG_SHIFTS))
    notes = []
    for plan, curve in zip(plans, curves):
        cells = []
        for s in AVG_SHIFTS:
            worst = curve[s][SETTLE_UPDATES:].min(axis=1)
            met = np.flatnonzero(worst >= TARGET_DB)
            if not met.size:
                cells.append(f"not within {STEP_UPDATES} (worst {worst[-1]:.1f} dB at the end)")
                continue
            cells.append(str(met[0] + 1))
            dips = np.flatnonzero(worst[met[0]:] < TARGET_DB)
            if dips.size:
                notes.append(f"set {plan['before']} to {plan['after']}, S = {s}: {dips.size} later updates below "
                             f"{TARGET_DB:.0f} dB, lowest {worst[met[0]:].min():.1f} dB")
        print(f"| {plan['before']} to {plan['after']} | " + " | ".join(cells) + " |")
    print()
    for note in notes:
        print(note)
    if notes:
        print()

    print("| S | Noise variance factor | Noise reduction (dB) | Time constant (updates) | Time constant (ms) |")
    print("|---|---|---|---|---|")
    for s in range(8):
        factor = 2.0 ** -s / (2 - 2.0 ** -s)
        print(f"| {s} | {factor:.4f} | {db(1 / factor):.1f} | {2 ** s} | {2 ** s * UPDATE_MS:.1f} |")
    print()
    return curves


def estimation_limit(interference_db):
    """Residual from far end and noise in the estimate: three responses, each with the
    noise of M symbols, of which the window keeps WINDOW_LEN / 1024."""
    return interference_db + db(TRAIN_LEN * POINTS / (WINDOW_LEN * 3))


def main():
    parser = argparse.ArgumentParser(description="echo and crosstalk suppression report")
    parser.add_argument("--sets", type=int, default=3, help="channel sets 1..N")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1),
                        help="processes for the averaging runs")
    args = parser.parse_args()
    start = time.monotonic()

    print("| Channel set | Port | Interference to far end + noise (dB) | Estimation limit (dB) "
          "| Bit-exact (dB) | Float (dB) |")
    print("|---|---|---|---|---|---|")
    worst = None
    for channel_seed in range(1, args.sets + 1):
        for row in suppression(channel_seed, args.seed + channel_seed):
            worst = row["exact_db"] if worst is None else min(worst, row["exact_db"])
            print(f"| {channel_seed} | {'ABC'[row['port']]} | {row['interference_db']:.1f} "
                  f"| {estimation_limit(row['interference_db']):.1f} "
                  f"| {row['exact_db']:.1f} | {row['float_db']:.1f} |")
    print()

    print("| Channel set | Port | Second update, bit-exact (dB) | Second update, float (dB) |")
    print("|---|---|---|---|")
    for channel_seed in range(1, args.sets + 1):
        for row in suppression(channel_seed, args.seed + channel_seed, updates=2):
            worst = min(worst, row["exact_db"])
            print(f"| {channel_seed} | {'ABC'[row['port']]} | {row['exact_db']:.1f} | {row['float_db']:.1f} |")
    print()

    print("| Channel set | Port | Bit-exact, far end and noise off (dB) | Float, far end and noise off (dB) |")
    print("|---|---|---|---|")
    for channel_seed in range(1, args.sets + 1):
        for row in suppression(channel_seed, args.seed + channel_seed, None, None):
            print(f"| {channel_seed} | {'ABC'[row['port']]} | {row['exact_db']:.1f} | {row['float_db']:.1f} |")
    print()

    averaging_report(args.sets, args.seed, args.jobs)

    print(f"worst bit-exact suppression {worst:.1f} dB, target 40.0 dB: {'met' if worst >= 40 else 'NOT MET'}")
    print(f"run time {time.monotonic() - start:.0f} s with {args.jobs} processes")
    return 0 if worst >= 40 else 1


if __name__ == "__main__":
    raise SystemExit(main())
