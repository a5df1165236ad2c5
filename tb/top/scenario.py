import argparse
import json
import math
from pathlib import Path

import yaml

import host_script

ROOT = Path(__file__).resolve().parents[2]
US = 1_000_000
BIT_PS = 1e6 / 600
SYMBOL_PS = 46_080_000
START_PS = 200_000                # first input bit, as in tb_top

# Scenario name to case file. Cases of the model team keep their names, the
# testbench's own cases are named tb_*.
CASES = {
    "smoke": "smoke",
    "start_word8": "start_word8",
    "full": "full",
    "skew": "tb_skew",
    "ppm": "tb_ppm",
    "resets": "tb_resets",
    "clockloss": "tb_clockloss",
    "portdown": "tb_portdown",
    "swapreset": "tb_swapreset",
    "stopboundary": "tb_stopboundary",
    "skewlimit": "tb_skewlimit",
    "host_regs": "host_regs",
    "host_coef": "host_coef",
    "host_trace": "host_trace",
    "host_resets": "host_resets",
    "host_first": "host_first",
    "host_corners": "host_corners",
    "host_train_len": "host_train_len",
    "host_trace_long": "host_trace_long",
    "avg_train": "avg_train",
    "gate_avg": "gate_avg",
    "avg_restarts": "avg_restarts",
    "avg_host": "avg_host",
    "avg_long": "avg_long",
    "avg_swapreset": "avg_swapreset",
    "avg_gap": "avg_gap",
    "chg_step": "chg_step",
    "chg_static": "chg_static",
    "chg_inside": "chg_inside",
    "chg_gap": "chg_gap",
    "chg_reset": "chg_reset",
    "chg_clear": "chg_clear",
    "cosim_ci": "cosim_ci",
    "cosim_coef": "cosim_coef",
    "cosim_trace": "cosim_trace",
    "cosim_readout": "cosim_readout",
    "cosim_suppression": "cosim_suppression",
    "cosim_clear": "cosim_clear",
    "host_lockloss": "host_lockloss",
}

# Recovery after each kind of event, in symbols, and what the checker tolerates meanwhile.
RECOVERY = {
    "rx": (3, {"abort", "idle", "missing", "count_change", "late_swap"}),
    "core": (3, {"abort", "idle", "missing", "count_change", "late_swap"}),
    "tx": (2, {"abort", "idle", "missing", "line_errors"}),
    "clock_stop": (3, {"abort", "idle", "missing", "count_change", "late_swap"}),
    "lane_dead": (3, {"abort", "idle", "missing", "count_change", "late_swap"}),
    "eth": (0, set()),
    "sdram": (0, set()),
    "eth_rx": (0, set()),
}
DOMAINS = {"rx": 0, "core": 1, "tx": 2, "eth": 3, "sdram": 4, "eth_rx": 5}
# A reference step resets the domains of PLL_TX and PLL_ETH until the PLLs have seen
# 10 us of steady input again, and tx until its gearing sequence (1.8 us) has run.
REF_STEP_DOMAINS = ("tx", "sdram", "eth")
RELOCK_US = 12.0
DECISION_ACTIONS = {"core_reset": 1, "coef_clear": 2}


def load_yaml(case):
    path = ROOT / "tests" / "cases" / f"{case}.yaml"
    with open(path) as source:
        return yaml.safe_load(source)


def read_case_dir(case_dir):
    settings = {}
    for line in open(case_dir / "case.txt"):
        key, _, value = line.strip().partition(" ")
        settings.setdefault(key, value)
    last_chars = []
    for line in open(case_dir / "symbols.txt"):
        fields = line.split()
        last_chars.append(int(fields[2]))
    return settings, last_chars


def swap_symbol(run_dir):
    """First symbol that the smoke run of the same design shows with set 1."""
    summary = run_dir.parents[1] / "smoke" / "summary.json"
    if not summary.exists():
        raise SystemExit(f"no smoke run at {summary.parent}, run the smoke scenario first")
    with open(summary) as source:
        first_use = json.load(source).get("first_use", {})
    if "1" not in first_use:
        raise SystemExit("the smoke run never used set 1, so the swap cannot be located")
    return int(first_use["1"])


def model_changes(case_dir):
    """Change flags of every set in changes.txt, '-' kept as None."""
    path = case_dir / "changes.txt"
    if not path.exists():
        raise SystemExit(f"no {path}, the model wrote no change decisions")
    flags = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0] == "change":
            continue
        if len(fields) != 13:
            raise SystemExit(f"{path} line {number} cannot be read: {line.strip()!r}")
        flags[number] = [None if field == "-" else int(field) for field in fields[1:4]]
    return flags


def prepare(name, case_dir, run_dir, offset_ns=None):
    case = CASES[name]
    config = load_yaml(case)
    bench = config.get("testbench", {}) or {}
    # The offsets of a case with host variants pick the variant and move no event.
    variant = None
    if "host_variants" in bench and offset_ns is not None:
        variant = int(offset_ns)
        offset_ns = None
    clocks = config.get("clocks", {}) or {}
    settings, last_chars = read_case_dir(case_dir)
    run_dir.mkdir(parents=True, exist_ok=True)

    # A static channel must never look changed to the detector, so a case
    # without channel steps fails when the model finds a change in any set.
    static = not config.get("channel_steps")
    if static:
        for number, flags in model_changes(case_dir).items():
            if any(flag != 0 for flag in flags):
                raise SystemExit(f"{name}: the model finds a change {flags} in set {number} of a static channel")

    rx_ppm = float(clocks.get("rx_ppm", 0))
    ref_ppm = float(clocks.get("tx_ppm", 0))
    drift = float(clocks.get("drift_ppm_per_ms", 0))

    def symbol_end(s):
        """Nominal time at which symbol s has left the input pins."""
        return START_PS + (last_chars[s] + 1) * 10 * BIT_PS / (1 + rx_ppm * 1e-6)

    # PLUSARGS
    plusargs = [f"+case={case_dir}", f"+out={run_dir}", f"+events={run_dir / 'events.txt'}",
                f"+lane_chars={settings['lane_chars']}",
                f"+rx_ppm={rx_ppm}", f"+ref_ppm={ref_ppm}",
                f"+rx_ramp_ppm_ms={drift}", f"+ref_ramp_ppm_ms={-drift}",
                f"+rx_drift_ppm={bench.get('rx_sine_ppm', 0)}",
                f"+ref_drift_ppm={bench.get('ref_sine_ppm', 0)}",
                f"+rx_drift_us={bench.get('sine_us', 1000)}",
                f"+ref_drift_us={bench.get('sine_us', 1000)}"]
    for lane, skew in enumerate(bench.get("skew_ui", [])):
        plusargs.append(f"+skew{lane}={skew}")
    for lane, delay in enumerate(bench.get("delay_bits", [])):
        plusargs.append(f"+delay{lane}={delay}")
    plusargs.append(f"+verilator+seed+{int(config.get('seed', 1))}")
    plusargs.append("+verilator+rand+reset+2")

    # EVENTS
    events = [(0, "rst_n", 0, 0), (int(bench.get("reset_us", 1) * US), "rst_n", 1, 0)]
    windows = []
    losses = []
    items = [dict(item) for item in config.get("events", []) or []]
    # The testbench holds a reset from 2 us before the reads of a first_access step,
    # and arms the cut of a cut_access step from 2 us before its access.
    for step in (config.get("host") or {}).get("steps", []):
        kind, params = next(iter(step.items()))
        if kind == "first_access":
            items.append({"kind": "first_clock", "domain": params["domain"], "symbol": params["symbol"],
                          "after_us": params.get("after_us", 0.0) - 2.0, "length_us": params["length_us"],
                          "tries": params["tries"]})
        if kind == "cut_access":
            items.append({"kind": "cut", "domain": params["domain"], "symbol": params["symbol"],
                          "after_us": params.get("after_us", 0.0) - 2.0, "length_us": params.get("armed_us", 40),
                          "hold_us": params.get("hold_us", 5)})
    for item in items:
        if item.get("symbol") == "swap":
            item["symbol"] = swap_symbol(run_dir) - 1
        # The offsets of a decision trigger are core clocks after set_done.
        if item["kind"] == "decision" and offset_ns is not None:
            item["clocks"] = int(offset_ns)
    for down in config.get("ports_down", []):
        items.append({"kind": "lane_dead", "lane": 4 * down["port"] + down.get("lane", 0),
                      "symbol": down["first"] - 1, "after_us": 8.0,
                      "until_symbol": down["last"], "until_us": -25.0, "port_down": True})
    for item in items:
        at = symbol_end(item["symbol"]) + item.get("after_us", 0.0) * US
        if item["kind"] == "soft_reset":
            domain = item["domain"]
            if domain == "core" and offset_ns is not None:
                at += offset_ns * 1000
            stop = at + item.get("length_ns", 1000) * 1000
            events += [(int(at), "soft", DOMAINS[domain], 1), (int(stop), "soft", DOMAINS[domain], 0)]
            kind = domain
        elif item["kind"] == "first_clock":
            domain = item["domain"]
            stop = at + item["length_us"] * US
            events += [(int(at), "first", DOMAINS[domain], item["tries"]), (int(stop), "first_end", DOMAINS[domain], 0)]
            kind = domain
        elif item["kind"] == "cut":
            domain = item["domain"]
            stop = at + item["length_us"] * US
            events += [(int(at), "cut", DOMAINS[domain], int(item["hold_us"] * 1000)),
                       (int(stop), "cut_end", DOMAINS[domain], 0)]
            stop += item["hold_us"] * US
            kind = domain
        elif item["kind"] == "decision":
            # Armed here, the action fires in a core clock counted from the next
            # set_done, and the window runs from the arming on.
            events.append((int(at), "decision", DECISION_ACTIONS[item["action"]], int(item["clocks"])))
            stop = at + item.get("armed_us", 50.0) * US
            kind = "core"
            if item["action"] == "coef_clear":
                continue
        elif item["kind"] == "ref_step":
            stop = at + item["length_us"] * US
            events += [(int(at), "refstep", int(item["ppm"]), 0), (int(stop), "refstep", 0, 0)]
            for domain in REF_STEP_DOMAINS:
                symbols, flags = RECOVERY[domain]
                window = {"kind": domain, "start": int(at),
                          "end": int(stop + RELOCK_US * US + symbols * SYMBOL_PS), "cause": "ref_step"}
                window.update({flag: True for flag in flags})
                windows.append(window)
            continue
        elif item["kind"] == "eth_rxc_stop":
            # The host side of the link has no lane window of its own.
            stop = at + item["length_us"] * US
            events += [(int(at), "ethrxc", 0, 0), (int(stop), "ethrxc", 1, 0)]
            continue
        elif item["kind"] == "clock_stop":
            stop = at + item["length_us"] * US
            events += [(int(at), "rxclk", 0, 0), (int(stop), "rxclk", 1, 0)]
            losses.append({"stop": int(at), "start": int(stop),
                           "expect_abort": item.get("expect_abort", True)})
            kind = "clock_stop"
        elif item["kind"] == "lane_dead":
            if "until_symbol" in item:
                stop = symbol_end(item["until_symbol"]) + item.get("until_us", 0.0) * US
            else:
                stop = at + item["length_us"] * US
            events.append((int(at), "dead", item["lane"], 1))
            if item.get("forever"):
                stop = None
            else:
                events.append((int(stop), "dead", item["lane"], 0))
            kind = "lane_dead"
            if item.get("port_down"):
                continue
        else:
            raise SystemExit(f"unknown event kind {item['kind']}")
        symbols, flags = RECOVERY[kind]
        end = (stop if stop is not None else 1e15) + symbols * SYMBOL_PS
        window = {"kind": kind, "start": int(at), "end": int(end)}
        window.update({flag: True for flag in flags})
        windows.append(window)

    last = len(last_chars) - 1
    finish = symbol_end(last) + 103 * US
    windows.append({"kind": "tail", "start": int(symbol_end(last) + 90 * US), "end": int(finish + US),
                    "abort": True, "idle": True})
    events.append((int(finish), "end", 0, 0))
    events.sort(key=lambda event: event[0])
    with open(run_dir / "events.txt", "w") as out:
        out.write("".join(f"{at} {kind} {a} {b}\n" for at, kind, a, b in events))

    unit = "clk" if any(item["kind"] == "decision" for item in items) else "ns"
    label = name if offset_ns is None else f"{name}{offset_ns:+.0f}{unit}"
    if variant is not None:
        label = f"{name}/{variant}"
    check = {"name": label,
             "windows": windows, "clock_losses": losses,
             "allow_lost_sets": bool(bench.get("allow_lost_sets", False)),
             "expect_nocoef": bool(bench.get("expect_nocoef", True)),
             "min_data_frames": int(bench.get("min_data_frames", 1))}
    with open(run_dir / "config.json", "w") as out:
        json.dump(check, out, indent=1)
    host = config.get("host")
    if host:
        chosen = bench["host_variants"][variant] if variant is not None else None
        script = host_script.build(host, int(config.get("seed", 1)), symbol_end, int(config["train_len"]), static,
                                   chosen)
        (run_dir / "host.txt").write_text(script.text())
        with open(run_dir / "host_expect.json", "w") as out:
            json.dump({"expect": script.expect, "checks": script.checks, "windows": script.windows}, out)
        plusargs.append(f"+host={run_dir / 'host.txt'}")
        plusargs.append(f"+host_timeout_us={host.get('timeout_us', 150)}")
    with open(run_dir / "plusargs.txt", "w") as out:
        out.write("\n".join(plusargs) + "\n")
    return config


def main():
    parser = argparse.ArgumentParser(description="set up one top-level testbench run")
    sub = parser.add_subparsers(dest="command", required=True)
    info = sub.add_parser("info")
    info.add_argument("name")
    setup = sub.add_parser("prepare")
    setup.add_argument("name")
    setup.add_argument("--case-dir", required=True, type=Path)
    setup.add_argument("--run-dir", required=True, type=Path)
    setup.add_argument("--offset-ns", type=float)
    args = parser.parse_args()

    if args.name not in CASES:
        raise SystemExit(f"unknown scenario {args.name}; known: {' '.join(CASES)}")
    if args.command == "info":
        config = load_yaml(CASES[args.name])
        bench = config.get("testbench", {}) or {}
        offsets = bench.get("core_reset_offsets_ns", bench.get("decision_clocks", []))
        if "host_variants" in bench:
            offsets = range(len(bench["host_variants"]))
        holdoff = int(bench.get("start_holdoff", 0))
        if holdoff < 0:
            raise SystemExit(f"start_holdoff of {args.name} must not be negative")
        print(f"{CASES[args.name]} {config['train_len']} {holdoff} {' '.join(str(o) for o in offsets)}")
        return
    prepare(args.name, args.case_dir.resolve(), args.run_dir.resolve(), args.offset_ns)


if __name__ == "__main__":
    main()
