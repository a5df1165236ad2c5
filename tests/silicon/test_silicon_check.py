import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "tools" / "silicon_check.py"
STANDIN = ROOT / "tests" / "cases" / "silicon"
CELLS = ["clock_gate", "mem_dp", "mem_tdp", "mem_dp_2clk", "mem_rom"]
SPARE = "assign spare = '0;"

GATED_MEMORY = """mem_dp #(.WIDTH(8), .DEPTH(16), .OUT_REG(1'b0)) gated_buffer (
    .clk(sample_clk), .wr_en({write}), .wr_addr(wr_addr), .wr_data(held),
    .rd_en(sample_en), .rd_addr(rd_addr), .rd_data(spare)
  );"""

sys.path.insert(0, str(ROOT / "tools"))
import silicon_check  # noqa: E402


def build_tree(folder, core_text, extra_files=(), top_text=None):
    (folder / "rtl" / "common").mkdir(parents=True)
    (folder / "rtl" / "core").mkdir(parents=True)
    (folder / "rtl" / "top").mkdir(parents=True)
    (folder / "flow").mkdir()
    shutil.copy(ROOT / "flow" / "cells_extra_bb.v", folder / "flow")
    listing = []
    for name in CELLS:
        shutil.copy(ROOT / "rtl" / "common" / f"{name}.sv", folder / "rtl" / "common")
        listing.append(f"rtl/common/{name}.sv")
    shutil.copy(STANDIN / "table.hex", folder / "rtl" / "core" / "table.hex")
    (folder / "rtl" / "core" / "fdx_core.sv").write_text(core_text)
    listing.append("rtl/core/fdx_core.sv")
    listing += list(extra_files)
    (folder / "rtl" / "subsystem.f").write_text("\n".join(listing) + "\n")
    (folder / "rtl" / "top" / "diabase_fdx_top.sv").write_text(top_text or (STANDIN / "top.sv").read_text())
    (folder / "rtl" / "files.f").write_text("\n".join(listing + ["rtl/top/diabase_fdx_top.sv"]) + "\n")


def run_check(core_text, extra_files=(), env=None, flow=None, top_text=None):
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        build_tree(folder, core_text, extra_files, top_text)
        summary = folder / "summary.json"
        command = [sys.executable, str(CHECKER), "--root", str(folder), "--summary", str(summary)]
        if flow:
            command += ["--flow", str(flow)]
        run = subprocess.run(command, capture_output=True, text=True, timeout=300, env=env)
        findings = json.loads(summary.read_text())["findings"] if summary.is_file() else []
    return run.returncode, run.stdout + run.stderr, findings


def mutate(replacement):
    text = (STANDIN / "fdx_core.sv").read_text()
    assert text.count(SPARE) == 1
    return text.replace(SPARE, replacement)


class StandInTest(unittest.TestCase):
    """The stand-in core passes, and each planted fault fails for its own reason."""

    def assertFailsFor(self, core_text, rule, words, **extra):
        code, output, findings = run_check(core_text, **extra)
        self.assertNotEqual(code, 0, output)
        matching = [detail for found, detail in findings if found == rule]
        self.assertTrue(matching, f"no '{rule}' finding in:\n{output}")
        self.assertTrue(any(words in detail for detail in matching), f"'{words}' not in {matching}")

    def test_standin_passes(self):
        code, output, findings = run_check((STANDIN / "fdx_core.sv").read_text())
        self.assertEqual(code, 0, output)
        self.assertEqual(findings, [])

    def test_block_ram_primitive(self):
        core = mutate(SPARE + "\n  DP16KD extra_ram (.CLKA(clk), .CLKB(clk));")
        self.assertFailsFor(core, "FPGA primitive", "DP16KD")

    def test_latch(self):
        core = mutate("always_latch\n    if (in_valid)\n      spare = in_data;")
        self.assertFailsFor(core, "latch", "$_DLATCH")

    def test_gen_as_data(self):
        core = mutate("assign spare = {7'd0, sample_en};")
        self.assertFailsFor(core, "gen use", "output port spare")

    def test_gen_into_logic(self):
        core = mutate("always_ff @(posedge sample_clk)\n    if (sample_en)\n      spare <= in_data ^ {8{sample_en}};")
        self.assertFailsFor(core, "gen use", "through logic pin D")

    def test_sample_phase_from_shell_gate(self):
        top = (STANDIN / "top.sv").read_text()
        gated = top.replace("  assign core_valid = in_valid;\n",
                            "  logic shell_clk;\n\n"
                            "  clock_gate u_sample_gate (.clk(clk), .enable(in_valid), .test_enable(1'b0),\n"
                            "                            .gclk(shell_clk), .gen(core_valid));\n")
        self.assertNotEqual(gated, top)
        self.assertFailsFor((STANDIN / "fdx_core.sv").read_text(), "gate outside the subsystem",
                            "port in_valid of fdx_core u_core is driven from u_sample_gate", top_text=gated)

    def test_initial_block(self):
        core = mutate("logic [7:0] preset;\n  initial preset = 8'h5a;\n  assign spare = preset;")
        self.assertFailsFor(core, "initial or file read", "initial block at rtl/core/fdx_core.sv")

    def test_file_read(self):
        core = mutate("logic [7:0] words [16];\n  initial $readmemh(\"rtl/core/table.hex\", words);\n"
                      "  assign spare = words[rd_addr];")
        self.assertFailsFor(core, "initial or file read", "$readmemh")

    def test_gen_enable_on_other_clock(self):
        core = mutate("always_ff @(posedge clk)\n    if (sample_en)\n      spare <= in_data;")
        self.assertFailsFor(core, "gen on another clock", "not its gclk")

    def test_gclk_flop_without_gen(self):
        core = mutate("always_ff @(posedge sample_clk)\n    spare <= in_data;")
        self.assertFailsFor(core, "gclk without gen", "not enabled by its gen")

    def test_memory_behind_gate_passes(self):
        code, output, findings = run_check(mutate(GATED_MEMORY.format(write="sample_en")))
        self.assertEqual(code, 0, output)

    def test_memory_behind_gate_without_gen(self):
        core = mutate(GATED_MEMORY.format(write="held_valid"))
        self.assertFailsFor(core, "gclk without gen", "WR port 0")

    def test_enable_not_gated_by_gen(self):
        core = mutate("always_ff @(posedge sample_clk)\n    if (sample_en || in_valid)\n      spare <= in_data;")
        self.assertFailsFor(core, "gen use", "feeds logic")

    def test_memory_outside_wrappers(self):
        core = mutate("logic [7:0] scratch [16];\n  always_ff @(posedge clk)\n    if (in_valid)\n"
                      "      scratch[in_data[3:0]] <= in_data;\n  assign spare = scratch[rd_addr];")
        self.assertFailsFor(core, "memory outside the wrappers", "scratch")

    def test_unused_file_in_list(self):
        core = (STANDIN / "fdx_core.sv").read_text()
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            build_tree(folder, core, ["rtl/core/idle.sv"])
            (folder / "rtl" / "core" / "idle.sv").write_text("module idle (input logic a, output logic b);\n"
                                                            "  assign b = a;\nendmodule\n")
            summary = folder / "summary.json"
            run = subprocess.run([sys.executable, str(CHECKER), "--root", str(folder), "--summary", str(summary)],
                                 capture_output=True, text=True, timeout=300)
            findings = json.loads(summary.read_text())["findings"]
        self.assertNotEqual(run.returncode, 0)
        self.assertIn(("file list", "idle in rtl/core/idle.sv is not used under fdx_core"),
                      [tuple(f) for f in findings])

    def test_missing_file_in_list(self):
        core = mutate("idle spare_copy (.a(in_valid), .b(spare[0]));\n  assign spare[7:1] = '0;")
        self.assertFailsFor(core, "file list", "module idle is instantiated")

    def test_missing_tool(self):
        env = dict(os.environ, PATH=str(Path(shutil.which("verilator")).parent.parent / "nonexistent"))
        code, output, findings = run_check((STANDIN / "fdx_core.sv").read_text(), env=env)
        self.assertNotEqual(code, 0, output)
        self.assertTrue(any(rule == "cannot run" for rule, _ in findings), output)

    def test_missing_report(self):
        flow = (ROOT / "flow" / "silicon.ys").read_text()
        self.assertIn("tee -o build/silicon/stat.txt stat\n", flow)
        with tempfile.TemporaryDirectory() as name:
            short = Path(name) / "silicon.ys"
            short.write_text(flow.replace("tee -o build/silicon/stat.txt stat\n", ""))
            code, output, findings = run_check((STANDIN / "fdx_core.sv").read_text(), flow=short)
        self.assertNotEqual(code, 0, output)
        self.assertIn(("cannot run", "stat.txt is missing"), [tuple(f) for f in findings])


class ReportParserTest(unittest.TestCase):

    STAT = """
14. Printing statistics.

=== fdx_core ===

        +----------Local Count, excluding submodules.
        | 
       33 wires
        9 ports
        - memories
        4 cells
        2   $_AND_
        1   $_DFF_P_
        1   clock_gate
"""

    def test_stat_parsed(self):
        counts = silicon_check.parse_stat(self.STAT)
        self.assertEqual(counts["$_AND_"], 2)
        self.assertEqual(sum(counts.values()), 4)

    def test_stat_line_not_understood(self):
        with self.assertRaisesRegex(silicon_check.CannotRun, "not understood"):
            silicon_check.parse_stat(self.STAT + "        7   estimated transistors\n")

    def test_stat_total_mismatch(self):
        with self.assertRaisesRegex(silicon_check.CannotRun, "add up"):
            silicon_check.parse_stat(self.STAT.replace("4 cells", "5 cells"))

    def test_stat_section_missing(self):
        with self.assertRaisesRegex(silicon_check.CannotRun, "no section"):
            silicon_check.parse_stat(self.STAT.replace("=== fdx_core ===", ""))

    def test_check_count(self):
        self.assertEqual(silicon_check.parse_check("Found and reported 0 problems.\n"), 0)
        with self.assertRaises(silicon_check.CannotRun):
            silicon_check.parse_check("Checking module fdx_core...\n")

    def test_file_list_option_rejected(self):
        with tempfile.TemporaryDirectory() as name:
            (Path(name) / "list.f").write_text("rtl/core/fdx_core.sv\n+incdir+rtl\n")
            with self.assertRaisesRegex(silicon_check.CannotRun, "cannot parse"):
                silicon_check.read_file_list(Path(name), "list.f")

    def test_comment_and_string_blanked(self):
        text = 'a // initial\n/* $readmemh */ b "initial" c\n'
        blank = silicon_check.blank_comments(text)
        self.assertEqual(len(blank), len(text))
        self.assertNotIn("initial", blank)
        self.assertNotIn("readmem", blank)


if __name__ == "__main__":
    unittest.main()
