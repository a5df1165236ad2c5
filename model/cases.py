import argparse
from pathlib import Path

import numpy as np
import yaml

from model import channel, fixed, host_data, lanes
from model.fixed import PREFIX, SYMBOL
from model.subsystem import Subsystem

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def load(name):
    path = CASE_DIR / f"{name}.yaml"
    if not path.exists():
        raise SystemExit(f"no case {path}")
    with open(path) as source:
        config = yaml.safe_load(source)
    config.setdefault("tail_symbols", 2)
    config.setdefault("training", [])
    config.setdefault("ports_down", [])
    config.setdefault("events", [])
    config.setdefault("clocks", {})
    config.setdefault("train_len_writes", [])
    config.setdefault("held", [])
    config.setdefault("avg_shift", 0)
    config.setdefault("avg_shift_writes", [])
    config.setdefault("restarts", [])
    config.setdefault("coef_clears", [])
    config.setdefault("change_gain", fixed.CHANGE_GAIN_DEFAULT)
    config.setdefault("change_gain_writes", [])
    config.setdefault("channel_steps", [])
    config.setdefault("far_end_db", channel.FAR_END_DB)
    config["name"] = name
    return config


def training_schedule(config, count):
    schedule = [(0, 0)] * count
    for block in config["training"]:
        length = block.get("train_len", config["train_len"])
        for offset in range(block["count"]):
            s = block["first"] + offset
            if s < count:
                schedule[s] = (1, offset % length)
    return schedule


def train_len_per_symbol(config, count):
    """TRAIN_LEN in force at each symbol. A host write listed from symbol s on
    takes effect for a run that opens at s or later."""
    lens = [config["train_len"]] * count
    for write in sorted(config["train_len_writes"], key=lambda item: item["symbol"]):
        for s in range(write["symbol"], count):
            lens[s] = write["value"]
    return lens


def avg_shift_per_symbol(config, count):
    """AVG_SHIFT in force after the tag of each symbol. A write listed at symbol s
    applies to every denoiser start after that tag."""
    shifts = [config["avg_shift"]] * count
    for write in sorted(config["avg_shift_writes"], key=lambda item: item["symbol"]):
        for s in range(write["symbol"], count):
            shifts[s] = write["value"]
    return shifts


def change_gain_per_symbol(config, count):
    """CHANGE_GAIN in force after the tag of each symbol, by the rule of AVG_SHIFT."""
    gains = [config["change_gain"]] * count
    for write in sorted(config["change_gain_writes"], key=lambda item: item["symbol"]):
        for s in range(write["symbol"], count):
            gains[s] = write["value"]
    return gains


def board_steps(config):
    """Channel steps on the board's symbols, which start one pre-roll symbol ahead
    of symbol 0."""
    return [dict(step, symbol=step["symbol"] + 1) for step in config["channel_steps"]]


def running_masks(config, count):
    masks = [0b111] * count
    for down in config["ports_down"]:
        for s in range(down["first"], down["last"] + 1):
            if s < count:
                masks[s] &= ~(1 << down["port"]) & 0b111
    return masks


# LANE STREAM

def char_of_sample(sample):
    """Index of the character holding the high byte of stream sample i."""
    frame, word = divmod(sample, lanes.FRAME_WORDS)
    return lanes.FRAME_CHARS * frame + 4 + 2 * word


def lane_streams(config, stream, count_sent):
    """Word streams of the twelve lanes starting lead samples before symbol 0.
    stream holds one pre-roll symbol ahead of symbol 0 and one spare symbol after."""
    lead = config["lead_samples"]
    begin = SYMBOL - lead
    total = lead + count_sent * SYMBOL
    total += -total % lanes.FRAME_WORDS

    words = np.zeros((12, total), dtype=np.int64)
    for p in range(3):
        y = stream["y"][:, p, :].reshape(-1)[begin:begin + total]
        slots = np.zeros((stream["tones"].shape[0], 2, SYMBOL), dtype=np.int64)
        slots[:, :, PREFIX:] = stream["tones"][:, :, p, :]
        slots = slots.transpose(1, 0, 2).reshape(2, -1)[:, begin:begin + total]
        words[4 * p + 0] = np.real(y).astype(np.int64)
        words[4 * p + 1] = np.imag(y).astype(np.int64)
        words[4 * p + 2] = slots[0]
        words[4 * p + 3] = slots[1]
    return words


def encode_lanes(config, words, schedule):
    lead = config["lead_samples"]
    symbols = {s: entry for s, entry in enumerate(schedule)}
    frames = words.shape[1] // lanes.FRAME_WORDS
    headers = []
    for frame in range(frames):
        start, train, m = lanes.frame_fields(frame * lanes.FRAME_WORDS, lead, symbols)
        headers.append((start, train, m, frame % 8))

    table = lanes.ENCODE
    codes = np.zeros((frames * lanes.FRAME_CHARS, 12), dtype=np.int64)
    for lane in range(12):
        port, index = divmod(lane, 4)
        data = words[lane] & 0xFFFF
        rd = -1
        column = []
        for frame, (start, train, m, sequence) in enumerate(headers):
            chunk = data[frame * 10:(frame + 1) * 10]
            chars = [(lanes.K28_5, True)]
            chars += [(byte, False) for byte in lanes.input_header(port, index, start, train, m, sequence)]
            for word in chunk.tolist():
                chars.append((word >> 8, False))
                chars.append((word & 0xFF, False))
            for value, control in chars:
                code, rd = table[(value, control, rd)]
                column.append(code)
        codes[:, lane] = column
    return codes


# CASE FILES

def run_case(config):
    """Board stream and model result of a case, over the checked and tail symbols."""
    sent = config["symbols"] + config["tail_symbols"]
    schedule = training_schedule(config, sent)
    running = running_masks(config, sent)
    board = [(0, 0)] + schedule + [(0, 0)]
    stream = channel.make_stream(config["seed"], config["channel_set"], board, far_end_db=config["far_end_db"],
                                 steps=board_steps(config))

    model = Subsystem(train_len_per_symbol(config, sent), avg_shift_per_symbol(config, sent),
                      change_gain_per_symbol(config, sent))
    held = {item["version"]: item["until_symbol"] for item in config["held"]}
    restarts = [item["symbol"] for item in config["restarts"]]
    clears = [item["symbol"] for item in config["coef_clears"]]
    result = model.run(schedule, stream["y"][1:sent + 1], stream["tones"][1:sent + 1], running, held,
                       restarts, clears)
    return schedule, running, stream, result


def write_expected(path, result, count):
    with open(path, "w") as text:
        for s in range(count):
            for p, per_set in result["outputs"][s].items():
                for version, value in per_set.items():
                    if value is None:
                        continue
                    zi, zq = value
                    text.write("".join(f"{s} {p} {version} {k} {a} {b}\n"
                                       for k, (a, b) in enumerate(zip(zi.tolist(), zq.tolist()))))


def write_counts(path, result, count):
    """Shifts and counts after the swap of each set, then the restart flags and
    counts during the last checked symbol, - where unknown."""
    def field(value):
        return "-" if value is None else str(value)

    with open(path, "w") as text:
        for entry in result["sets"]:
            text.write(f"{entry['version']} " + " ".join(field(value) for value in entry["shifts"] + entry["counts"])
                       + "\n")
        state = result["states"][count - 1]
        text.write(f"restart {count - 1} " + " ".join(field(value) for value in state["flags"] + state["counts"])
                   + "\n")


def write_changes(path, result, count):
    """Change decisions and sums of each set, then the change counts and held sums
    during the last checked symbol, - where unknown."""
    def field(value):
        return "-" if value is None else str(int(value))

    with open(path, "w") as text:
        for entry in result["sets"]:
            values = entry["change"] + entry["dist"] + entry["noise"] + entry["ref"]
            text.write(f"{entry['version']} " + " ".join(field(value) for value in values) + "\n")
        state = result["states"][count - 1]
        sums = state["sums"]
        values = state["change_counts"] + (sums["dist"] + sums["noise"] + sums["ref"] if sums else (None,) * 9)
        text.write(f"change {count - 1} " + " ".join(field(value) for value in values) + "\n")


def write_case(config, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    count = config["symbols"]
    sent = count + config["tail_symbols"]
    if not 0 < config["lead_samples"] < SYMBOL:
        raise SystemExit("lead_samples must lie within one symbol")
    schedule, running, stream, result = run_case(config)

    words = lane_streams(config, stream, sent)
    codes = encode_lanes(config, words, schedule)
    np.savetxt(out / "lanes.hex", codes, fmt="%03x")

    lead = config["lead_samples"]
    with open(out / "symbols.txt", "w") as text:
        for s in range(count):
            first = lead + s * SYMBOL
            train, m = schedule[s]
            text.write(f"{s} {char_of_sample(first)} {char_of_sample(first + SYMBOL - 1) + 1} {train} {m}\n")

    write_expected(out / "expected.txt", result, count)

    with open(out / "sets.txt", "w") as text:
        for entry in result["sets"]:
            text.write(f"{entry['version']} {entry['first']} {entry['last']} "
                       f"{entry['earliest']} {entry['latest']}\n")

    write_counts(out / "counts.txt", result, count)
    write_changes(out / "changes.txt", result, count)

    if "host" in config:
        host_data.write_coefficients(out / "coefficients.txt", result["sets"])
        ports = config["host"].get("trace_ports", [0, 1, 2])
        host_data.write_trace(out / "trace.txt", result, stream["y"][1:sent + 1][:count],
                              stream["tones"][1:sent + 1][:count], running, ports, Subsystem.candidates)

    clocks = config["clocks"]
    lines = [
        ("name", config["name"]),
        ("seed", config["seed"]),
        ("symbols", count),
        ("tail_symbols", config["tail_symbols"]),
        ("train_len", config["train_len"]),
        ("channel_set", config["channel_set"]),
        ("lead_samples", lead),
        ("first_start_word", lead % lanes.FRAME_WORDS),
        ("lane_chars", codes.shape[0]),
        ("sets", len(result["sets"])),
        ("discarded_runs", len(result["discarded"])),
        ("rx_ppm", clocks.get("rx_ppm", 0)),
        ("tx_ppm", clocks.get("tx_ppm", 0)),
        ("drift_ppm_per_ms", clocks.get("drift_ppm_per_ms", 0)),
    ]
    for write in config["train_len_writes"]:
        lines.append(("train_len_write", f"{write['symbol']} {write['value']}"))
    for item in config["held"]:
        lines.append(("held", f"{item['version']} {item['until_symbol']}"))
    if config["avg_shift"]:
        lines.append(("avg_shift", config["avg_shift"]))
    for write in config["avg_shift_writes"]:
        lines.append(("avg_shift_write", f"{write['symbol']} {write['value']}"))
    if config["change_gain"] != fixed.CHANGE_GAIN_DEFAULT:
        lines.append(("change_gain", config["change_gain"]))
    for write in config["change_gain_writes"]:
        lines.append(("change_gain_write", f"{write['symbol']} {write['value']}"))
    for item in config["restarts"]:
        lines.append(("restart", item["symbol"]))
    for item in config["coef_clears"]:
        lines.append(("coef_clear", item["symbol"]))
    for down in config["ports_down"]:
        lines.append(("port_down", f"{down['port']} {down['first']} {down['last']}"))
    for event in config["events"]:
        lines.append(("event", " ".join(f"{key}={value}" for key, value in event.items())))
    with open(out / "case.txt", "w") as text:
        text.write("".join(f"{key} {value}\n" for key, value in lines))
    return result


def main():
    parser = argparse.ArgumentParser(description="write one top-level test case")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    write_case(load(args.case), args.out)


if __name__ == "__main__":
    main()
