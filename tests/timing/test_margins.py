import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TARGETS = {"$glbnet$clk_rx": 150.015, "$glbnet$clk_eth": 125.0, "$glbnet$ref_clk$TRELLIS_IO_IN": 25.0}

ROUTED = """\
Info: Max frequency for clock '$glbnet$clk_rx': 140.00 MHz (FAIL at 150.01 MHz)
Info: Routing 2000 arcs.
Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |      102        897 |  102   897 |      1000|      45.08      45.08|
Info:       2000 |      180       1819 |   78   922 |         0|      80.50      80.50|
Info: Router1 time 812.40s
Info: Max frequency for clock '$glbnet$clk_rx': 170.00 MHz (PASS at 150.01 MHz)
"""


def seed(folder, number, fmax, log=ROUTED):
    folder.mkdir(exist_ok=True)
    report = {"fmax": {clock: {"achieved": fmax.get(clock, 2 * target), "constraint": target}
                       for clock, target in TARGETS.items()}}
    (folder / f"report-{number}.json").write_text(json.dumps(report))
    (folder / f"nextpnr-{number}.log").write_text(log)


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "margins.py"), *map(str, arguments)],
                          capture_output=True, text=True)


# MARGINS
def test_every_clock_over_its_margin_passes(tmp_path):
    for number in (1, 2):
        seed(tmp_path, number, {"$glbnet$clk_rx": 162.1, "$glbnet$clk_eth": 135.0})
    result = run(f"after={tmp_path}", "--margin", 8, "--seeds", 1, 2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| after | 2 | 135.0 (+8.0 %) | 162.1 (+8.1 %) | 50.0 (+100.0 %) | none | 812 s |" in result.stdout


def test_one_clock_under_its_margin_fails(tmp_path):
    seed(tmp_path, 1, {"$glbnet$clk_rx": 162.1})
    seed(tmp_path, 2, {"$glbnet$clk_eth": 134.9})
    result = run(tmp_path, "--margin", 8, "--seeds", 1, 2)
    assert result.returncode == 1
    assert "SHORT" in result.stdout and "seed 2: clk_eth 134.9 MHz, +7.9 % over 125" in result.stdout
    assert "seed 1" not in result.stdout.split("SHORT", 1)[1]


def test_hold_violation_fails(tmp_path):
    log = ROUTED + "Info: Hold/min time violation for u_a.q -> u_b.d: -0.05 ns\n"
    seed(tmp_path, 1, {}, log)
    result = run(tmp_path, "--margin", 8, "--seeds", 1)
    assert result.returncode == 1
    assert "| 1 violations |" in result.stdout


def test_table_alone_reports_without_a_verdict(tmp_path):
    seed(tmp_path, 1, {"$glbnet$clk_rx": 154.8})
    result = run(f"before={tmp_path}", "--seeds", 1)
    assert result.returncode == 0
    assert "154.8 (+3.2 %)" in result.stdout and "SHORT" not in result.stdout


# RUNS THAT CANNOT BE READ
def test_missing_seed_fails(tmp_path):
    seed(tmp_path, 1, {})
    result = run(tmp_path, "--seeds", 1, 2)
    assert result.returncode != 0
    assert "report-2.json is missing" in result.stderr


def test_unfinished_routing_fails(tmp_path):
    seed(tmp_path, 1, {}, ROUTED.replace("Info: Router1 time 812.40s\n", ""))
    result = run(tmp_path, "--seeds", 1)
    assert result.returncode != 0
    assert "has not finished routing" in result.stderr


def test_log_without_timing_fails(tmp_path):
    seed(tmp_path, 1, {}, "Info: Routing 2000 arcs.\n")
    result = run(tmp_path, "--seeds", 1)
    assert result.returncode != 0
    assert "has no timing section" in result.stderr
