import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import timing_summary  # noqa: E402

TABLE = """\
Crossings:

=====================  ==================  ==============================
From, to               Signals             Bound
=====================  ==================  ==============================
rx, core               bridge entries      6.67 ns each way
                                           (one clk_rx)
core, tx               output words        6.67 ns
ref, rx/core           resets              synchronizer (recovery and
                                           removal checked in each domain)
PLLs, ref              lock                synchronizer
=====================  ==================  ==============================
"""

CLOCKS = {"$glbnet$clk_rx": 150.0, "$glbnet$clk_core": 50.0, "$glbnet$clk_tx": 150.0,
          "$glbnet$ref_clk$TRELLIS_IO_IN": 25.0}


def path(start, end, delay):
    cell = {"cell": "flop", "port": "Q", "loc": [1, 1]}
    return {"from": start, "to": end,
            "path": [{"type": "clk-to-q", "delay": 0.5, "from": cell, "to": cell},
                     {"type": "routing", "delay": delay - 0.5, "from": cell, "to": cell},
                     {"type": "setup", "delay": 0.2, "from": cell, "to": cell}]}


def report(paths):
    return {"fmax": {name: {"achieved": 2 * mhz, "constraint": mhz} for name, mhz in CLOCKS.items()},
            "critical_paths": [path(f"posedge {a}" if a != "<async>" else a,
                                    f"posedge {b}" if b != "<async>" else b, delay) for a, b, delay in paths],
            "utilization": {}}


GOOD = [("$glbnet$clk_rx", "$glbnet$clk_core", 3.0),
        ("$glbnet$clk_core", "$glbnet$clk_rx", 2.0),
        ("$glbnet$clk_core", "$glbnet$clk_tx", 4.0),
        ("$glbnet$ref_clk$TRELLIS_IO_IN", "$glbnet$clk_core", 12.0),
        ("<async>", "$glbnet$ref_clk$TRELLIS_IO_IN", 2.0)]


def run(tmp_path, paths, table=TABLE):
    spec = tmp_path / "spec.rst"
    spec.write_text(table)
    data = tmp_path / "report.json"
    data.write_text(json.dumps(report(paths)))
    return subprocess.run([sys.executable, str(ROOT / "tools" / "timing_summary.py"), "--report", str(data),
                           "--spec", str(spec)], capture_output=True, text=True)


# SPECIFICATION

def test_specification_table_parses():
    rows = timing_summary.crossing_rows((ROOT / "doc" / "specification.rst").read_text())
    assert rows
    assert all(sources and destinations for sources, destinations, _, _, _ in rows)


# WHOLE RUNS

def test_good_report_passes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "NO ROW" not in result.stdout and "OVER" not in result.stdout


def test_pair_without_row_fails(tmp_path):
    table = TABLE.replace("core, tx               output words        6.67 ns\n", "")
    result = run(tmp_path, GOOD, table)
    assert result.returncode == 1
    assert "core     -> tx" in result.stdout and "NO ROW" in result.stdout


def test_bound_exceeded_fails(tmp_path):
    paths = [item if item[:2] != ("$glbnet$clk_rx", "$glbnet$clk_core") else (item[0], item[1], 6.8)
             for item in GOOD]
    result = run(tmp_path, paths)
    assert result.returncode == 1
    assert "OVER" in result.stdout


def test_reverse_pair_needs_each_way(tmp_path):
    result = run(tmp_path, GOOD + [("$glbnet$clk_tx", "$glbnet$clk_core", 1.0)])
    assert result.returncode == 1
    assert "tx       -> core" in result.stdout


def test_free_form_bound_fails(tmp_path):
    table = TABLE.replace("6.67 ns each way\n", "pointer skew < 6.7 ns\n")
    result = run(tmp_path, GOOD, table)
    assert result.returncode == 1
    assert "neither 'N ns' nor 'synchronizer'" in result.stderr


def test_missing_table_fails(tmp_path):
    result = run(tmp_path, GOOD, "No table here.\n")
    assert result.returncode == 1
    assert "found 0" in result.stderr


def test_text_across_columns_fails(tmp_path):
    table = TABLE.replace("rx, core               bridge", "rx, core with a long name bridge")
    result = run(tmp_path, GOOD, table)
    assert result.returncode == 1
    assert "text between columns" in result.stderr


# RULES

def test_synchronizer_is_one_destination_period():
    rows = timing_summary.crossing_rows(TABLE)
    bound, names = timing_summary.pair_bound(rows, "ref", "core", 20.0)
    assert bound == 20.0 and names == ["ref, rx/core"]


def test_tightest_row_applies():
    extra = "rx, core               pointer copy        5 ns\n"
    rows = timing_summary.crossing_rows(TABLE.replace("core, tx ", extra + "core, tx "))
    bound, _ = timing_summary.pair_bound(rows, "rx", "core", 20.0)
    assert bound == 5.0


def test_synchronizer_into_unclocked_sink_fails():
    rows = timing_summary.crossing_rows(TABLE.replace("PLLs, ref ", "ref, PLLs "))
    with pytest.raises(timing_summary.TableError):
        timing_summary.pair_bound(rows, "ref", "<async>", None)


@pytest.mark.parametrize("clock, domain", [("posedge $glbnet$clk_core", "core"),
                                           ("posedge $glbnet$ref_clk$TRELLIS_IO_IN", "ref"),
                                           ("posedge eth_rxc$TRELLIS_IO_IN", "eth_rx"),
                                           ("<async>", "<async>"),
                                           ("posedge $glbnet$u_pll.CLKOP", None)])
def test_clock_names(clock, domain):
    assert timing_summary.domain_of(clock) == domain
