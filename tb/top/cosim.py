import argparse
import json
import os
import shlex
import socket
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TB = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(TB))

import cosim_check                                        # noqa: E402
import scenario                                           # noqa: E402
from model import cases as model_cases                    # noqa: E402
from model import subsystem as model_subsystem            # noqa: E402

US = 1_000_000
POLL_S = 0.05


class Bridge:
    """The bridge's log as the simulation writes it, and its control port."""

    def __init__(self, path, simulation):
        self.path = path
        self.simulation = simulation
        self.offset = 0
        self.now = 0
        self.ports = None
        self.ready = False
        self.go = None
        self.arrivals = 0
        self.end = None
        self.partial = ""
        self.writes = {}
        self.reads = []
        self.control = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)

    def poll(self):
        if not self.path.exists():
            return
        with open(self.path) as source:
            source.seek(self.offset)
            text = source.read()
            self.offset = source.tell()
        text = self.partial + text
        lines = text.split("\n")
        self.partial = lines.pop()
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "open":
                self.ports = (int(fields[2]), int(fields[3]))
            elif kind == "ready":
                self.ready = True
            elif kind == "go":
                self.go = int(fields[2])
            elif kind in ("req", "park"):
                self.arrivals = max(self.arrivals, int(fields[2]) + 1)
                if kind == "req" and fields[5] == "2" and fields[9] == "sent":
                    key = (int(fields[7], 16), int(fields[8], 16))
                    self.writes.setdefault(key, []).append(int(fields[2]))
                if kind == "req" and fields[5] == "1" and fields[9] == "sent":
                    self.reads.append((int(fields[2]), int(fields[7], 16)))
            elif kind == "end":
                self.end = fields[2]
            if len(fields) > 1 and fields[1].isdigit():
                self.now = max(self.now, int(fields[1]))

    def wait(self, condition, limit_s, what):
        deadline = time.monotonic() + limit_s
        while True:
            self.poll()
            if condition():
                return True
            if self.end is not None or self.simulation.poll() is not None:
                raise RunError(f"the simulation ended ({self.end}) while waiting for {what}")
            if time.monotonic() > deadline:
                raise RunError(f"no {what} within {limit_s:.0f} s")
            time.sleep(POLL_S)

    def send(self, text):
        self.control.sendto(text.encode(), ("127.0.0.1", self.ports[1]))


class RunError(Exception):
    pass


def program_command(port, options, arguments, run_dir):
    command = [sys.executable, "-m", "fdxhost", "--address", "127.0.0.1", "--port", str(port)]
    for key in ("timeout", "retries", "reset_wait", "reset_retries"):
        if key in options:
            command += ["--" + key.replace("_", "-"), str(options[key])]
    command += ["--records", str(options.get("records", cosim_check.TRACE_RECORDS))]
    return command + [word.replace("{run}", str(run_dir)) for word in shlex.split(arguments)]


def start_program(index, step, bridge, defaults, run_dir):
    options = dict(defaults)
    options.update(step.get("options", {}))
    command = program_command(bridge.ports[0], options, step["program"], run_dir)
    record = {"index": index, "name": step.get("name", f"step{index}"), "command": command,
              "expect_exit": None if step.get("check") == "shadow" else step.get("exit", 0),
              "check": step.get("check"), "expect": step.get("expect"),
              "trace": step.get("trace"),
              "first_arrival": bridge.arrivals, "started_ps": bridge.now, "out": step.get("out")}
    if record["out"]:
        record["out"] = record["out"].replace("{run}", str(run_dir))
    stem = run_dir / f"program_{index:02d}_{record['name']}"
    record["stdout"], record["stderr"] = str(stem) + ".out", str(stem) + ".err"
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    record["process"] = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=open(record["stdout"], "w"),
                                         stderr=open(record["stderr"], "w"))
    record["wall_start"] = time.monotonic()
    return record


def finish_program(record, bridge, limit_s):
    process = record.pop("process")
    try:
        process.wait(timeout=limit_s)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        record["timed_out"] = True
    record["exit"] = process.returncode
    record["wall_s"] = round(time.monotonic() - record.pop("wall_start"), 2)
    bridge.poll()
    record["last_arrival"] = bridge.arrivals
    record["ended_ps"] = bridge.now
    expected = "from the log" if record["expect_exit"] is None else record["expect_exit"]
    print(f"  {record['name']}: exit {record['exit']} (expected {expected}) in {record['wall_s']} s, "
          f"requests {record['first_arrival']} to {record['last_arrival'] - 1}")


def symbol_time(config, case_dir):
    _, last_chars = scenario.read_case_dir(case_dir)
    rx_ppm = float((config.get("clocks") or {}).get("rx_ppm", 0))

    def end(s):
        return scenario.START_PS + (last_chars[s] + 1) * 10 * scenario.BIT_PS / (1 + rx_ppm * 1e-6)
    return end


# SIMULATION AND PROGRAM STEPS

def simulate(name, binary, case_dir, run_dir):
    config = scenario.load_yaml(scenario.CASES[name])
    plan = config["cosim"]
    scenario.prepare(name, case_dir, run_dir)
    plusargs = [line for line in (run_dir / "plusargs.txt").read_text().split("\n")
                if line and not line.startswith(("+host=", "+host_timeout_us="))]
    for path in ("host.txt", "host_expect.json"):
        (run_dir / path).unlink(missing_ok=True)
    plusargs += ["+cosim", f"+cosim_ready_us={plan.get('ready_us', 150)}"]
    (run_dir / "plusargs.txt").write_text("\n".join(plusargs) + "\n")

    wall_limit = float(plan.get("wall_limit_s", 900))
    sim_log = open(run_dir / "sim.log", "w")
    simulation = subprocess.Popen([str(binary)] + plusargs, stdout=sim_log, stderr=subprocess.STDOUT)
    bridge = Bridge(run_dir / "bridge.log", simulation)
    symbol_end = symbol_time(config, case_dir)
    defaults = plan.get("options", {})
    records, running, problems = [], {}, []
    started = time.monotonic()
    try:
        bridge.wait(lambda: bridge.ports is not None, 60, "bridge port")
        bridge.wait(lambda: bridge.ready, wall_limit, "ready line")
        for index, step in enumerate(plan["steps"]):
            if "go" in step:
                bridge.send("go")
                bridge.wait(lambda: bridge.go is not None, 60, "go")
                print(f"  lanes let go at {bridge.now / US:.1f} us")
            elif "wait" in step and "read_from" in step["wait"]:
                first = int(step["wait"]["read_from"])
                since = bridge.arrivals
                bridge.wait(lambda: any(a >= since and address >= first for a, address in bridge.reads),
                            float(step["wait"].get("limit_s", wall_limit)), f"a READ from {first:#x} on")
            elif "wait" in step and "write" in step["wait"]:
                address, value = step["wait"]["write"]
                since = bridge.arrivals
                bridge.wait(lambda: any(a >= since for a in bridge.writes.get((address, value), [])),
                            float(step["wait"].get("limit_s", wall_limit)), f"a write of {value:#x} to {address:#x}")
                # simulated time after the write, so that a step lands the same under any load
                at = bridge.now + step["wait"].get("then_us", 0.0) * US
                bridge.wait(lambda: bridge.now >= at, wall_limit, f"{at / US:.1f} us")
            elif "wait" in step:
                target = step["wait"]
                at = symbol_end(target["symbol"]) + target.get("after_us", 0.0) * US + bridge.go
                bridge.wait(lambda: bridge.now >= at, wall_limit, f"symbol {target['symbol']}")
            elif "fault" in step and "after_write" in step["fault"]:
                fault = step["fault"]
                address, value = fault["after_write"]
                bridge.send(f"drop_after {address:#x} {value:#x} {int(fault['request'])} {int(fault['count'])}")
            elif "fault" in step:
                kind, offset = step["fault"]["kind"], int(step["fault"]["request"])
                bridge.send(f"{kind} {bridge.arrivals + offset}")
            elif "yield" in step:
                bridge.send("yield")
            elif "reset" in step:
                reset = step["reset"]
                bridge.send(f"reset {reset['domain']} {int(reset.get('length_ns', 1000))} {reset.get('phase_us', '')}")
            elif "join" in step:
                record = running.pop(step["join"])
                finish_program(record, bridge, wall_limit)
                records.append(record)
            elif "program" in step:
                record = start_program(index, step, bridge, defaults, run_dir)
                if step.get("background"):
                    running[record["name"]] = record
                    if "after_s" in step:
                        time.sleep(float(step["after_s"]))
                else:
                    finish_program(record, bridge, wall_limit)
                    records.append(record)
            else:
                raise RunError(f"unknown co-simulation step {step}")
            if time.monotonic() - started > wall_limit:
                raise RunError(f"the steps took more than {wall_limit:.0f} s")
        if running:
            raise RunError(f"programs never joined: {' '.join(running)}")
        bridge.send("finish")
        bridge.wait(lambda: bridge.end is not None, wall_limit, "end of the stimulus")
    except RunError as problem:
        problems.append(str(problem))
        print(f"ERROR: {problem}")
    for record in running.values():
        record["process"].kill()
    try:
        simulation.wait(timeout=120)
    except subprocess.TimeoutExpired:
        simulation.kill()
        simulation.wait()
        problems.append("the simulation did not exit after its end")
    sim_log.close()
    if simulation.returncode != 0:
        problems.append(f"the simulation exited with {simulation.returncode}")
    bridge.poll()
    result = {"name": name, "go_offset_ps": bridge.go, "end": bridge.end, "problems": problems,
              "steps": records, "wall_s": round(time.monotonic() - started, 1)}
    with open(run_dir / "cosim.json", "w") as out:
        json.dump(result, out, indent=1)
    return result


# LANE WINDOWS AND MODEL

def shift_windows(run_dir, offset):
    """Windows of config.json come from symbol times with the lanes started at
    once, so every window after the board reset moves with the stimulus."""
    path = run_dir / "config.json"
    with open(path) as source:
        config = json.load(source)
    for window in config["windows"]:
        if window["start"] > 2 * US:
            window["start"] += offset
            window["end"] += offset
    for loss in config.get("clock_losses", []):
        loss["stop"] += offset
        loss["start"] += offset
    with open(path, "w") as out:
        json.dump(config, out, indent=1)
    return config


def add_windows(run_dir, windows):
    path = run_dir / "config.json"
    with open(path) as source:
        config = json.load(source)
    config["windows"] += windows
    with open(path, "w") as out:
        json.dump(config, out, indent=1)


def model_for_run(name, case_dir, run_dir, placement, times, report):
    """The committed case with the program's writes placed in it, written into
    the run folder when any write changes the model's run."""
    spans = placement.pop("hold_spans", [])
    if not placement and not spans:
        return case_dir
    config = model_cases.load(scenario.CASES[name])
    for key, items in placement.items():
        if key in ("avg_shift", "change_gain"):
            config[key] = items
        else:
            config[key] = list(config.get(key, [])) + items
    out = run_dir / "model"
    held = cosim_check.held_sets(spans, run_dir, times, report)
    config["held"] = held
    try:
        model_cases.write_case(config, out)
    except (SystemExit, ValueError, model_subsystem.ScheduleError) as problem:
        report.fail("place", f"the model refuses the run with the writes placed: {problem}")
        return None
    with open(run_dir / "placement.json", "w") as text:
        json.dump(dict(placement, held=held, hold_spans=spans), text, indent=1)
    return out


def run(name, binary, case_dir, run_dir):
    run_dir.mkdir(parents=True, exist_ok=True)
    for path in run_dir.iterdir():
        if path.is_file():
            path.unlink()
    result = simulate(name, binary, case_dir, run_dir)
    failed = bool(result["problems"])
    if result["go_offset_ps"] is None:
        print("ERROR: the lanes were never let go, nothing to check")
        return 1
    shift_windows(run_dir, result["go_offset_ps"])

    # The checker places the writes again into its own report, so this one is
    # shown only when no model can be made.
    placing = cosim_check.Report()
    log = cosim_check.read_bridge_log(run_dir / "bridge.log", placing)
    times = cosim_check.symbol_times(run_dir)
    placement, windows = cosim_check.place_writes(log, times, placing)
    add_windows(run_dir, windows)
    model_dir = model_for_run(name, case_dir, run_dir, placement, times, placing)
    if model_dir is None:
        placing.show()
        return 1

    check = subprocess.run([sys.executable, str(TB / "check.py"), "--case", str(model_dir), "--run", str(run_dir),
                            "--config", str(run_dir / "config.json"), "--flags"])
    failed |= check.returncode != 0
    verdict = cosim_check.check(model_dir, run_dir)
    failed |= verdict != 0

    # The checker's self test doctors copies of this run, so it needs a clean one.
    if scenario.load_yaml(scenario.CASES[name])["cosim"].get("selftest"):
        if failed:
            print("ERROR: the checker's self test needs a passing run, and this one failed")
        else:
            failed |= cosim_check.selftest(model_dir, run_dir) != 0
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="run the host program against the RTL through the bridge")
    parser.add_argument("name")
    parser.add_argument("--binary", required=True, type=Path)
    parser.add_argument("--case-dir", required=True, type=Path)
    parser.add_argument("--run-dir", required=True, type=Path)
    args = parser.parse_args()
    if args.name not in scenario.CASES:
        raise SystemExit(f"unknown scenario {args.name}")
    sys.exit(run(args.name, args.binary.resolve(), args.case_dir.resolve(), args.run_dir.resolve()))


if __name__ == "__main__":
    main()
