"""Each of our own design checks passes a sound case and fails a broken one for its own reason."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "own"
ENV = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")


def run(command, timeout=600):
    result = subprocess.run(command, cwd=ROOT, env=ENV, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def script(name, *arguments):
    return run([sys.executable, str(ROOT / "scripts" / name), *map(str, arguments)])


def make(target, checks_dir, **variables):
    return run(["make", "-s", "-f", "tools/own_checks.mk", target, f"CHECKS_DIR={checks_dir}",
                *(f"{name}={value}" for name, value in variables.items())])


@pytest.fixture(scope="session")
def cells(tmp_path_factory):
    path = tmp_path_factory.mktemp("cells") / "cells.v"
    status, output = script("cell_models.py", path)
    assert status == 0, output
    return path


# Scan shift
def test_scan_chains_pass(cells, tmp_path):
    status, output = script("scan_shift.py", CASES / "scan_chains.v", "--chains", 16, "--work", tmp_path, "--cells", cells)
    assert status == 0, output
    assert "16 chains hold 31 of 31 registers" in output
    assert output.count("  pass\n") == 16


def test_scan_enable_tied_low_fails(cells, tmp_path):
    status, output = script("scan_shift.py", CASES / "scan_chain_enable_tied.v", "--chains", 16, "--work", tmp_path, "--cells", cells)
    assert status == 1, output
    assert "FAIL chain 5:" in output
    assert output.count("FAIL chain") == 1


def test_scan_chain_open_fails(cells, tmp_path):
    status, output = script("scan_shift.py", CASES / "scan_chain_open.v", "--chains", 16, "--work", tmp_path, "--cells", cells)
    assert status == 2, output
    assert "chain 8: chain8.flop[1]" in output


def test_scan_chain_count_differs_fails(cells, tmp_path):
    status, output = script("scan_shift.py", CASES / "scan_chains.v", "--chains", 18, "--work", tmp_path, "--cells", cells)
    assert status == 2, output
    assert "16 scan inputs and 16 scan outputs, the design has 18 chains" in output


# Four-state reset
def test_reset_cleared_passes(tmp_path):
    status, output = make("reset-x", tmp_path, RESET_X_NETLISTS=CASES / "reset_cleared.v")
    assert status == 0, output
    assert "four-state reset passed" in output


def test_reset_missing_fails(tmp_path):
    status, output = make("reset-x", tmp_path, RESET_X_NETLISTS=CASES / "reset_missing.v")
    assert status != 0, output
    assert "vis_ready x" in output
    assert "four-state reset failed" in output


# Utilization and SLVT share
SETTINGS = CASES / "metrics_settings.mk"


def test_metrics_within_limits():
    status, output = script("design_metrics.py", "--def", CASES / "metrics_slvt_20.def", "--settings", SETTINGS)
    assert status == 0, output
    assert "utilization 62.0%" in output
    assert "SLVT share 20.1% (156 of 778 logic cells; 1 taps and 2 fill" in output


def test_metrics_slvt_over_limit_fails():
    status, output = script("design_metrics.py", "--def", CASES / "metrics_slvt_40.def", "--settings", SETTINGS)
    assert status == 1, output
    assert "FAIL SLVT share 40.0%" in output
    assert "FAIL utilization" not in output


def test_metrics_utilization_off_target_fails():
    status, output = script("design_metrics.py", "--netlist", CASES / "reset_cleared.v", "--settings", SETTINGS)
    assert status == 1, output
    assert "FAIL utilization 1.2%" in output


def test_metrics_unreadable_input_fails(tmp_path):
    status, output = script("design_metrics.py", "--def", tmp_path / "missing.def", "--settings", SETTINGS)
    assert status == 2, output
    assert "FAIL cannot measure" in output


# Register fanout
def test_fanout_at_limit_passes():
    status, output = script("fanout.py", CASES / "fanout_32.v")
    assert status == 0, output
    assert "largest fanout 32 (u_datapath.weight_copy[0])" in output
    assert "1 reset synchronizer flops (u_core_reset.pin_sync.sync_out)" in output


def test_fanout_over_limit_fails():
    status, output = script("fanout.py", CASES / "fanout_33.v")
    assert status == 1, output
    assert "FAIL u_datapath.weight_copy[0] drives 33 loads on 33 cells, limit 32" in output


# Clock tree
SDC = CASES / "clock_case.sdc"


def test_clock_tree_buffered_passes(tmp_path):
    status, output = make("clock-tree", tmp_path, CLOCK_DEF=CASES / "clock_buffered.def", CLOCK_SDC=SDC, CLOCK_SPEF="")
    assert status == 0, output
    assert "core_clk      4 flops" in output
    assert "cfg_clk       2 flops" in output
    assert "clock tree report passed" in output


def test_clock_tree_missing_fails(tmp_path):
    status, output = make("clock-tree", tmp_path, CLOCK_DEF=CASES / "clock_direct.def", CLOCK_SDC=SDC, CLOCK_SPEF="")
    assert status != 0, output
    assert "FAIL core_clk: 4 of 4 flops get the clock with no buffer in between" in output
    assert "clock tree report failed" in output


# Repeated register inputs after synthesis
def repeated_pins_case(path, gates):
    """A register that reaches gates two-input ANDs and one AO32 that reads it on A2 and A3."""
    lines = ["module repeated_case (clk, d, a, b, y);", "  input clk;", "  input d;", "  input a;", "  input b;",
             f"  output [{gates}:0] y;", "  wire wide_n;", "  wire wide;",
             "  DFFHQNx1_ASAP7_75t_R \\u_datapath.select$_DFF_P_  (.CLK(clk), .D(d), .QN(wide_n));",
             "  INVx1_ASAP7_75t_R invert (.A(wide_n), .Y(wide));"]
    for index in range(gates):
        lines.append(f"  AND2x2_ASAP7_75t_R gate{index} (.A(wide), .B(a), .Y(y[{index}]));")
    lines.append(f"  AO32x1_ASAP7_75t_R twice (.A1(a), .A2(wide), .A3(wide), .B1(b), .B2(a), .Y(y[{gates}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def test_repeated_pins_merged_over_limit(tmp_path):
    netlist = repeated_pins_case(tmp_path / "over.v", 31)
    status, output = script("fanout.py", netlist)
    assert status == 1 and "drives 33 loads on 32 cells" in output, output
    status, output = script("merge_repeated_pins.py", netlist, "--copy", tmp_path / "copy.v")
    assert status == 0, output
    assert "twice: AO32x1_ASAP7_75t_R -> AO22x1_ASAP7_75t_R" in output
    text = netlist.read_text()
    assert "AO22x1_ASAP7_75t_R twice (.Y(y[31]), .A1(a), .A2(wide), .B1(b), .B2(a));" in text
    assert (tmp_path / "copy.v").read_text() == text
    status, output = script("fanout.py", netlist)
    assert status == 0 and "largest fanout 32" in output, output


def test_repeated_pins_left_under_limit(tmp_path):
    netlist = repeated_pins_case(tmp_path / "under.v", 30)
    before = netlist.read_text()
    status, output = script("merge_repeated_pins.py", netlist)
    assert status == 0 and "0 gates changed" in output, output
    assert netlist.read_text().split("\n", 1)[1] == before


def test_repeated_pins_missing_netlist_fails(tmp_path):
    status, output = script("merge_repeated_pins.py", tmp_path / "none.v")
    assert status == 2 and "FAIL cannot merge repeated pins" in output, output
