import argparse
import multiprocessing
import os
import time

import numpy as np

from model import channel, fixed
from model.fixed import POINTS, PREFIX, WINDOW_LEN
from model.subsystem import SYMBOL_US, Subsystem, average_set, control, store_set, track_counts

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

def estimate_job(channel_seed, seed, train_len=TRAIN_LEN, far_end_db=channel.FAR_END_DB, steps=()):
    return (channel_seed, seed, train_len, far_end_db, tuple(steps))


def new_estimate(job):
    """Denoiser output of one run on a channel set, with steps at symbol 0 for a
    changed channel: the new set and the noise sums E_p. A pair
    (channel_seed, seed) stands for an M = 16 run on the set as it is."""
    channel_seed, seed, train_len, far_end_db, steps = job if len(job) == 5 else estimate_job(*job)
    schedule = [(1, m) for m in range(train_len)]
    stream = channel.make_stream(seed, channel_seed, schedule, far_end_db, steps=steps)
    result = Subsystem(train_len).run(schedule, stream["y"], stream["tones"], [0b111] * train_len)
    entry = result["sets"][0]
    # Stored as 32 bits to halve the memory of the thousands of runs kept
    return (entry["new"][0].astype(np.int32), entry["new"][1].astype(np.int32)), entry["noise"]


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


def data_symbols(channel_seed, seed, steps=()):
    """Data symbols on which a set is measured, with the float parts of their bins."""
    stream = channel.make_stream(seed, channel_seed, [(0, 0)] * MEASURED, steps=steps)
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
    estimates, before_data, after_data = job
    news = [new for new, _ in estimates]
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
    for index, plan in enumerate(plans):
        plan["news"] = news[index * updates:(index + 1) * updates]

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
    return plans


# CHANNEL-CHANGE RESTART

CHANGE_SHIFTS = (2, 4, 6)
STATIC_LENS = (4, 8, 16)
STRONG_FAR_END_DB = channel.FAR_END_DB + 6
REDRAW_UPDATES = 16          # updates followed after one response is redrawn
SWEEP_UPDATES = 128          # updates followed after a step of one echo
ECHO_STEPS_DB = (-0.01, -0.02, -0.03, -0.05, -0.07, -0.1, -0.2, -0.5, -1.0, -3.0)
RESTART_UPDATES = 2          # a detected change must be back at 40 dB this soon after its run


def tracked_sets(estimates, avg_shift, gain, train_len=TRAIN_LEN):
    """The sets stored from a list of (new, noise), one run every 32 symbols from
    power-on, with the restart flags, counts and change decisions of the
    subsystem, each with its shifts."""
    updates = len(estimates)
    total = updates * UPDATE_SYMBOLS
    schedule = [(1, s % UPDATE_SYMBOLS) if s % UPDATE_SYMBOLS < train_len else (0, 0) for s in range(total)]
    running = [0b111] * total
    records = control(schedule, running, train_len)["records"]
    if len(records) != updates:
        raise RuntimeError(f"expected {updates} runs, the model made {len(records)}")
    stored = []

    def decide(record):
        new, noise = estimates[len(stored)]
        new = (new[0].astype(np.int64), new[1].astype(np.int64))
        active = stored[-1]["coef"] if stored else None
        stored.append(store_set(active, new, noise, record["shifts"], record["change_gain"]))
        stored[-1]["shifts"] = record["shifts"]
        return stored[-1]

    track_counts(records, running, [], [], [avg_shift] * total, [gain] * total, decide)
    return stored


def static_ratios(job):
    """Change decisions and D_p / E_p of every set with s_p >= 2, per shift."""
    estimates, train_len = job
    found = {}
    for avg_shift in CHANGE_SHIFTS:
        entries = tracked_sets(estimates, avg_shift, fixed.CHANGE_GAIN_DEFAULT, train_len)
        found[avg_shift] = {
            "restarts": sum(sum(entry["change"]) for entry in entries),
            "ratios": [entry["dist"][p] / entry["noise"][p] for entry in entries for p in range(3)
                       if entry["shifts"][p] >= 2]}
    return found


def step_curves(job):
    """After a step at update SETTLE_UPDATES: the changes of every set and the
    suppression of every port after the step, per shift and gain."""
    estimates, data, gains = job
    found = {}
    for avg_shift in CHANGE_SHIFTS:
        for gain in gains:
            entries = tracked_sets(estimates, avg_shift, gain)
            found[avg_shift, gain] = {
                "changes": [entry["change"] for entry in entries],
                "suppression": np.array([set_suppression(data, entry["coef"])
                                         for entry in entries[SETTLE_UPDATES:]])}
    return found


def step_outcome(curve, ports):
    """Run that detects the step and updates to 40 dB, both counted from the step,
    None where it does not happen, and whether a port outside ports restarted."""
    changes = curve["changes"][SETTLE_UPDATES:]
    detected = next((k + 1 for k, change in enumerate(changes) if any(change[p] for p in ports)), None)
    worst = curve["suppression"].min(axis=1)
    met = np.flatnonzero(worst >= TARGET_DB)
    stray = any(change[p] for change in curve["changes"] for p in range(3) if p not in ports)
    return detected, int(met[0]) + 1 if met.size else None, stray


def change_report(sets, seed, jobs, plans):
    """Restarts on static channels, the margin of CHANGE_GAIN, and the detection
    and recovery after redraws and echo steps."""
    gain = fixed.CHANGE_GAIN_DEFAULT
    failures = []

    # Static channels at every M and with a stronger far end. The M = 16 runs at the
    # nominal far end are the first SETTLE_UPDATES runs of the averaging table.
    static = []
    for channel_seed, plan in zip(range(1, sets + 1), plans):
        base = 100000 * (seed + channel_seed)
        for index, (train_len, far_end_db) in enumerate((m, far) for m in STATIC_LENS
                                                        for far in (channel.FAR_END_DB, STRONG_FAR_END_DB)):
            runs = None
            if train_len != TRAIN_LEN or far_end_db != channel.FAR_END_DB:
                runs = [estimate_job(channel_seed, base + 1000 * (index + 1) + k, train_len, far_end_db)
                        for k in range(SETTLE_UPDATES)]
            static.append({"channel": channel_seed, "train_len": train_len, "far_end_db": far_end_db,
                           "jobs": runs, "plan": plan})

    # Redraws of one echo and one crosstalk response (set c takes them from set c + N),
    # and steps of one echo
    redraws, sweeps = [], []
    for channel_seed, plan in zip(range(1, sets + 1), plans):
        base = 100000 * (seed + channel_seed)
        p = (channel_seed - 1) % 3
        after = channel_seed + sets
        redraws.append({"channel": channel_seed, "kind": "all nine", "ports": (0, 1, 2), "jobs": None,
                        "step": {"channel_set": after}, "plan": plan, "data": plan["data"][1]})
        for kind, source in (("echo", p), ("crosstalk", (p + 1) % 3)):
            step = {"port": p, "source": source, "channel_set": after}
            steps = [dict(step, symbol=0)]
            redraws.append({"channel": channel_seed, "kind": f"{kind} {'ABC'[p]}{'ABC'[source]}", "ports": (p,),
                            "step": step, "plan": plan, "data": data_symbols(channel_seed, base + 90002 + source, steps),
                            "jobs": [estimate_job(channel_seed, base + 30000 + 1000 * source + k, steps=steps)
                                     for k in range(REDRAW_UPDATES)]})
        for step_db in ECHO_STEPS_DB:
            steps = [{"symbol": 0, "port": p, "source": p, "scale_db": step_db}]
            # Every size uses the same seeds, so the sweep differs only in the step
            sweeps.append({"channel": channel_seed, "step_db": step_db, "ports": (p,), "plan": plan,
                           "data": data_symbols(channel_seed, base + 90010, steps),
                           "jobs": [estimate_job(channel_seed, base + 40000 + k, steps=steps)
                                    for k in range(SWEEP_UPDATES)]})

    groups = [item for item in static + redraws + sweeps if item["jobs"]]
    with multiprocessing.Pool(jobs) as pool:
        flat = pool.map(new_estimate, [job for item in groups for job in item["jobs"]], chunksize=8)
        start = 0
        for item in groups:
            item["estimates"] = flat[start:start + len(item["jobs"])]
            start += len(item["jobs"])
        for item in static:
            if not item["jobs"]:
                item["estimates"] = item["plan"]["news"][:SETTLE_UPDATES]
        for item in redraws:
            if not item["jobs"]:
                item["estimates"] = item["plan"]["news"][SETTLE_UPDATES:SETTLE_UPDATES + REDRAW_UPDATES]
        found = pool.map(static_ratios, [(item["estimates"], item["train_len"]) for item in static])
        work = [(item["plan"]["news"][:SETTLE_UPDATES] + item["estimates"], item["data"], (gain,))
                for item in redraws]
        work += [(item["plan"]["news"][:SETTLE_UPDATES] + item["estimates"], item["data"], (gain, 0))
                 for item in sweeps]
        curves = pool.map(step_curves, work)
    redraw_curves, sweep_curves = curves[:len(redraws)], curves[len(redraws):]

    print(f"| M | Far end (dB) | S | Restarts | Largest D/E | Margin to G = {gain / 16:.1f} (dB) | Mean D/E |")
    print("|---|---|---|---|---|---|---|")
    largest = {}
    for train_len in STATIC_LENS:
        for far_end_db in (channel.FAR_END_DB, STRONG_FAR_END_DB):
            rows = [result for item, result in zip(static, found)
                    if item["train_len"] == train_len and item["far_end_db"] == far_end_db]
            for avg_shift in CHANGE_SHIFTS:
                restarts = sum(row[avg_shift]["restarts"] for row in rows)
                ratios = [ratio for row in rows for ratio in row[avg_shift]["ratios"]]
                largest.setdefault(avg_shift, []).extend(ratios)
                top = max(ratios)
                print(f"| {train_len} | {far_end_db:.0f} | {avg_shift} | {restarts} | {top:.2f} "
                      f"| {20 * np.log10(gain / 16 / top):.2f} | {np.mean(ratios):.2f} |")
                if restarts:
                    failures.append(f"{restarts} restarts on static channels at M = {train_len}, "
                                    f"far end {far_end_db:.0f} dB, S = {avg_shift}")
    print()
    for avg_shift in CHANGE_SHIFTS:
        top = max(largest[avg_shift])
        print(f"S = {avg_shift}: largest static D/E {top:.2f}, margin {20 * np.log10(gain / 16 / top):.2f} dB, "
              f"mean {np.mean(largest[avg_shift]):.2f} over {len(largest[avg_shift])} port sets")
    print()

    print("| Channel set | Redrawn | " + " | ".join(f"S = {s}, detected / 40 dB (update after the step)"
                                                    for s in CHANGE_SHIFTS) + " |")
    print("|---|---|" + "---|" * len(CHANGE_SHIFTS))
    for item, curve in zip(redraws, redraw_curves):
        cells = []
        for avg_shift in CHANGE_SHIFTS:
            detected, met, stray = step_outcome(curve[avg_shift, gain], item["ports"])
            cells.append(f"{detected or '-'} / {met or '-'}" + (" (another port restarted)" if stray else ""))
            if detected != 1 or met is None or met > detected + RESTART_UPDATES or stray:
                failures.append(f"set {item['channel']}, {item['kind']} redrawn, S = {avg_shift}: detected in "
                                f"{detected}, 40 dB in {met}" + (", another port restarted" if stray else ""))
        print(f"| {item['channel']} | {item['kind']} | " + " | ".join(cells) + " |")
    print()

    print("| Echo step (dB) | Change to echo (dB) | S | Detected (sets) | Lowest after the step, G = 0 (dB) "
          "| Updates to 40 dB, detector on | Updates to 40 dB, G = 0 |")
    print("|---|---|---|---|---|---|---|")
    summary = {}
    for step_db in ECHO_STEPS_DB:
        for avg_shift in CHANGE_SHIFTS:
            rows = [(item, curve) for item, curve in zip(sweeps, sweep_curves) if item["step_db"] == step_db]
            detected, on, off, lowest = 0, [], [], []
            for item, curve in rows:
                found_on = step_outcome(curve[avg_shift, gain], item["ports"])
                found_off = step_outcome(curve[avg_shift, 0], item["ports"])
                detected += found_on[0] == 1
                if found_on[2]:
                    failures.append(f"echo step {step_db} dB on set {item['channel']}: another port restarted")
                on.append(found_on[1])
                off.append(found_off[1])
                lowest.append(curve[avg_shift, 0]["suppression"].min())
            summary[step_db, avg_shift] = (detected, len(rows), off, min(lowest))

            def worst(values):
                return f"> {SWEEP_UPDATES}" if None in values else str(max(values))
            level = 20 * np.log10(1 - 10 ** (step_db / 20))
            print(f"| {step_db} | {level:.1f} | {avg_shift} | {detected} of {len(rows)} | {min(lowest):.1f} "
                  f"| {worst(on)} | {worst(off)} |")
    print()
    for avg_shift in CHANGE_SHIFTS:
        always = [step for step in ECHO_STEPS_DB if summary[step, avg_shift][0] == summary[step, avg_shift][1]]
        # The smallest step of the sweep above which every step is detected on every set
        smallest = None
        for step in sorted(ECHO_STEPS_DB):
            if step not in always:
                break
            smallest = step
        below = [step for step in ECHO_STEPS_DB if smallest is None or step > smallest]
        recovery = [value for step in below for value in summary[step, avg_shift][2]]
        slowest = f"more than {SWEEP_UPDATES}" if None in recovery else str(max(recovery, default=1))
        if not below:
            print(f"S = {avg_shift}: every echo step of the sweep detected on every set")
            continue
        lowest = min(summary[step, avg_shift][3] for step in below)
        recovered = "" if lowest >= TARGET_DB else f" and regain 40 dB within {slowest} updates"
        print(f"S = {avg_shift}: every echo step of {smallest} dB or more detected on every set; "
              f"the smaller steps leave every port at {lowest:.1f} dB or more without the detector{recovered}")
    print()
    return failures, redraws


# STEPS INSIDE A RUN
INSIDE_SYMBOLS = (1, TRAIN_LEN // 2, TRAIN_LEN - 1)
INSIDE_SHIFT = 4             # the shift of the per-port table


def inside_outcome(curve, ports):
    """step_outcome of a step inside the first run after SETTLE_UPDATES, with the
    failure of the detection rule: the change must restart its ports in that
    run or the next, 40 dB must be back within RESTART_UPDATES after the run
    that restarts, and no other port may restart."""
    detected, met, stray = step_outcome(curve, ports)
    failed = detected not in (1, 2) or met is None or met > detected + RESTART_UPDATES or stray
    return detected, met, stray, failed


def inside_report(seed, jobs, redraws):
    """A redraw of the report's redraw table that lands inside the training run
    after update SETTLE_UPDATES, from training symbol k on, so the run sees k
    symbols of the old channel and the rest of the new one. The runs after it
    are those of the redraw table."""
    gain = fixed.CHANGE_GAIN_DEFAULT
    failures = []
    items = []
    for index, item in enumerate(redraws):
        base = 100000 * (seed + item["channel"]) + 70000 + 1000 * (index % 3)
        for symbol in INSIDE_SYMBOLS:
            job = estimate_job(item["channel"], base + symbol, steps=[dict(item["step"], symbol=symbol)])
            items.append({"redraw": item, "symbol": symbol, "job": job})

    with multiprocessing.Pool(jobs) as pool:
        straddled = pool.map(new_estimate, [entry["job"] for entry in items])
        work = [(entry["redraw"]["plan"]["news"][:SETTLE_UPDATES] + [run]
                 + entry["redraw"]["estimates"][1:REDRAW_UPDATES], entry["redraw"]["data"], (gain, 0))
                for entry, run in zip(items, straddled)]
        curves = pool.map(step_curves, work)

    def kind(entry):
        return entry["redraw"]["kind"].split()[0]

    print(f"| Redrawn | New from training symbol | S | Restart in update | "
          + " | ".join(f"Worst port, update {k} (dB)" for k in (1, 2, 3))
          + " | Updates to 40 dB, detector on | Updates to 40 dB, G = 0 |")
    print("|---|---|---|---|" + "---|" * 3 + "---|---|")
    for name in dict.fromkeys(kind(entry) for entry in items):
        for symbol in INSIDE_SYMBOLS:
            for avg_shift in CHANGE_SHIFTS:
                chosen = [(entry, curve) for entry, curve in zip(items, curves)
                          if kind(entry) == name and entry["symbol"] == symbol]
                detected, on, off, worst = [], [], [], []
                for entry, curve in chosen:
                    ports = entry["redraw"]["ports"]
                    found = inside_outcome(curve[avg_shift, gain], ports)
                    detected.append(found[0])
                    on.append(found[1])
                    off.append(step_outcome(curve[avg_shift, 0], ports)[1])
                    worst.append(curve[avg_shift, gain]["suppression"][:3].min(axis=1))
                    if found[3]:
                        failures.append(f"set {entry['redraw']['channel']}, {entry['redraw']['kind']} redrawn "
                                        f"from training symbol {symbol}, S = {avg_shift}: detected in "
                                        f"{found[0]}, 40 dB in {found[1]}"
                                        + (", another port restarted" if found[2] else ""))
                worst = np.min(worst, axis=0)

                def slowest(values):
                    return f"> {REDRAW_UPDATES}" if None in values else str(max(values))
                print(f"| {name} | {symbol} | {avg_shift} | {', '.join(str(value or '-') for value in detected)} | "
                      + " | ".join(f"{value:.1f}" for value in worst) + f" | {slowest(on)} | {slowest(off)} |")
    print()

    print(f"| Channel set | Redrawn | New from training symbol | Restart in update, S = {INSIDE_SHIFT} | "
          + " | ".join(f"Update {k}, A / B / C (dB)" for k in (1, 2, 3, 4)) + " |")
    print("|---|---|---|---|" + "---|" * 4)
    for entry, curve in zip(items, curves):
        chosen = curve[INSIDE_SHIFT, gain]
        restarted = [f"{k + 1} ({''.join('ABC'[p] for p in range(3) if change[p])})"
                     for k, change in enumerate(chosen["changes"][SETTLE_UPDATES:]) if any(change)]
        print(f"| {entry['redraw']['channel']} | {entry['redraw']['kind']} | {entry['symbol']} | "
              + (", ".join(restarted) or "-") + " | "
              + " | ".join(" / ".join(f"{value:.1f}" for value in row) for row in chosen["suppression"][:4]) + " |")
    print()
    return failures


# FIRST SETS AFTER A RESTART
# Channel seeds and far-end levels apart from those of the tables above (sets
# 1 to 2N, far end -35 and -29 dB), so the sample does not share a draw with
# the runs that set CHANGE_GAIN.
FIRST_SET_CHANNELS = 1001
FIRST_SET_FAR_ENDS_DB = (-41.0, -38.0, -32.0, -26.0)
FIRST_SET_RUNS = 4           # set 4 after a restart is the first with s_p = 2
RATIO_BINS = np.arange(13.0, 18.5, 0.5)
PERCENTILES = (50, 90, 99)


def first_set_job(index, seed):
    """Runs from a restart on channel set FIRST_SET_CHANNELS + index. M and the
    far-end level are cycled so that every pair of them gets its share."""
    channel_seed = FIRST_SET_CHANNELS + index
    train_len = STATIC_LENS[index % len(STATIC_LENS)]
    far_end_db = FIRST_SET_FAR_ENDS_DB[index // len(STATIC_LENS) % len(FIRST_SET_FAR_ENDS_DB)]
    base = 100000 * (seed + channel_seed) + 60000
    return [estimate_job(channel_seed, base + k, train_len, far_end_db) for k in range(FIRST_SET_RUNS)]


def first_set_ratios(job):
    """D_p / E_p of the first set with s_p = 2 after a restart, and the restarts
    of the runs up to it at each shift. The shifts of these runs do not depend
    on S >= 2, so the ratios must agree."""
    estimates, train_len = job
    ratios, restarts = None, {}
    for avg_shift in CHANGE_SHIFTS:
        entries = tracked_sets(estimates, avg_shift, fixed.CHANGE_GAIN_DEFAULT, train_len)
        last = entries[-1]
        if last["shifts"] != (2, 2, 2):
            raise RuntimeError(f"set {len(entries)} after a restart has shifts {last['shifts']}, not 2")
        found = [last["dist"][p] / last["noise"][p] for p in range(3)]
        if ratios is not None and found != ratios:
            raise RuntimeError(f"first-set ratios differ between shifts at S = {avg_shift}")
        ratios = found
        restarts[avg_shift] = sum(sum(entry["change"]) for entry in entries)
    return ratios, restarts


def ratio_histogram(ratios, edges=RATIO_BINS):
    """Counts of ratios per bin [edges[i], edges[i + 1]), with everything below
    the first edge in the first bin and everything from the last edge on in an
    open bin of its own."""
    ratios = np.asarray(ratios, dtype=float)
    below = ratios[ratios < edges[-1]]
    inner = np.histogram(np.clip(below, edges[0], None), bins=edges)[0]
    return [int(number) for number in inner] + [len(ratios) - len(below)]


def first_set_report(count, seed, jobs):
    gain = fixed.CHANGE_GAIN_DEFAULT
    threshold = gain / 16
    plans = [first_set_job(index, seed) for index in range(count)]
    with multiprocessing.Pool(jobs) as pool:
        flat = pool.map(new_estimate, [job for plan in plans for job in plan], chunksize=8)
        work = [(flat[index * FIRST_SET_RUNS:(index + 1) * FIRST_SET_RUNS], plan[0][2])
                for index, plan in enumerate(plans)]
        found = pool.map(first_set_ratios, work, chunksize=8)

    failures = []
    rows = [(plan[0][2], plan[0][3], ratio) for plan, (ratios, _) in zip(plans, found) for ratio in ratios]
    ratios = np.array([ratio for _, _, ratio in rows])

    print(f"| M | Far end (dB) | Port sets | Mean D/E | Standard deviation | {' | '.join(f'{q}th pct.' for q in PERCENTILES)} "
          f"| Largest D/E | Margin to G = {threshold:.1f} (dB) |")
    print("|---|---|---|---|---|" + "---|" * len(PERCENTILES) + "---|---|")
    groups = [(m, far) for m in STATIC_LENS for far in FIRST_SET_FAR_ENDS_DB] + [(None, None)]
    for train_len, far_end_db in groups:
        chosen = np.array([ratio for m, far, ratio in rows
                           if train_len is None or (m == train_len and far == far_end_db)])
        if not chosen.size:
            continue
        top = chosen.max()
        label = ("all", "all") if train_len is None else (str(train_len), f"{far_end_db:.0f}")
        print(f"| {label[0]} | {label[1]} | {len(chosen)} | {chosen.mean():.2f} | {chosen.std(ddof=1):.2f} | "
              + " | ".join(f"{np.percentile(chosen, q):.2f}" for q in PERCENTILES)
              + f" | {top:.2f} | {20 * np.log10(threshold / top):.2f} |")
    print()

    counts = ratio_histogram(ratios)
    print("| D/E | Port sets |")
    print("|---|---|")
    print(f"| below {RATIO_BINS[1]:.1f} | {counts[0]} |")
    for low, high, number in zip(RATIO_BINS[1:-1], RATIO_BINS[2:], counts[1:-1]):
        print(f"| {low:.1f} to {high:.1f} | {number} |")
    print(f"| {RATIO_BINS[-1]:.1f} and above | {counts[-1]} |")
    print()

    top = ratios.max()
    spread = (threshold - ratios.mean()) / ratios.std(ddof=1)
    print(f"first sets with s_p = 2: {count} sets, {len(ratios)} port sets, largest D/E {top:.2f}, "
          f"margin {20 * np.log10(threshold / top):.2f} dB to G = {threshold:.1f}, "
          f"G lies {spread:.1f} standard deviations above the mean {ratios.mean():.2f}")
    for avg_shift in CHANGE_SHIFTS:
        restarts = sum(result[avg_shift] for _, result in found)
        print(f"S = {avg_shift}: {restarts} static restarts over {len(ratios)} port decisions")
        if restarts:
            failures.append(f"{restarts} restarts on the first sets after a restart at S = {avg_shift}")
    above = np.count_nonzero(ratios > threshold)
    if above:
        failures.append(f"{above} first-set ratios above G = {threshold:.1f}, CHANGE_GAIN must be derived again")
    print()
    return failures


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
    parser.add_argument("--first-sets", type=int, default=1000,
                        help="static first sets with s_p = 2 after a restart")
    args = parser.parse_args()
    if args.first_sets < 1:
        parser.error("--first-sets must be at least 1")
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

    plans = averaging_report(args.sets, args.seed, args.jobs)
    failures, redraws = change_report(args.sets, args.seed, args.jobs, plans)
    failures += inside_report(args.seed, args.jobs, redraws)
    failures += first_set_report(args.first_sets, args.seed, args.jobs)

    for failure in failures:
        print(f"FAILED: {failure}")
    print(f"worst bit-exact suppression {worst:.1f} dB, target 40.0 dB: {'met' if worst >= 40 else 'NOT MET'}")
    print(f"run time {time.monotonic() - start:.0f} s with {args.jobs} processes")
    return 0 if worst >= 40 and not failures else 1


if __name__ == "__main__":
    raise SystemExit(main())
