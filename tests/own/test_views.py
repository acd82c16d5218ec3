"""The abstract read-back passes a LEF with the keep-out open and fails one that covers it."""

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


def check_abstract(lef, layout, work):
    return run(["make", "-s", "-f", "tools/layout.mk", "handoff-check-abstract", f"CHECK_LEF={lef}",
                f"CHECK_DEF={layout}", f"VIEW_CHECK_DIR={work}", "LAYOUT_THREADS=2"])


@pytest.fixture
def opened_lef(tmp_path):
    path = tmp_path / "opened.lef"
    status, output = run([sys.executable, str(ROOT / "scripts" / "abstract_keep_out.py"),
                          str(CASES / "views_abstract_stock.lef"), str(path),
                          "--keep-out", "0", "0", "40", "40", "--layers", "M1", "M2", "M3", "M4"])
    assert status == 0, output
    assert "opened in 5 obstructions" in output
    return path


def test_keep_out_open_passes(opened_lef, tmp_path):
    status, output = check_abstract(opened_lef, CASES / "views_block.def", tmp_path)
    assert status == 0, output
    assert "signal pins: 3 in the LEF, 3 in the DEF; shapes by edge east 1, north 1, west 1" in output
    assert "keep-out in the layout: 0 instances, 0 of 3 routed shapes" in output
    assert "abstract check passed" in output


def test_keep_out_covered_fails(tmp_path):
    status, output = check_abstract(CASES / "views_abstract_stock.lef", CASES / "views_block.def", tmp_path)
    assert status != 0, output
    assert "FAIL M1 obstruction [(0, -40, 100000, 80000)] covers the keep-out" in output
    assert "FAIL M4 obstructions cover 8000.0 um2 of the outline less the keep-out, 6400.0 um2" in output
    assert "FAIL M5" not in output
    assert "abstract check failed" in output


def test_wire_in_keep_out_fails(opened_lef, tmp_path):
    status, output = check_abstract(opened_lef, CASES / "views_block_wire_in_keep_out.def", tmp_path)
    assert status != 0, output
    assert "FAIL 1 wires or vias below M5 in the keep-out, on nets ['monitor_spill']" in output
    assert "covers the keep-out" not in output


def test_pin_on_wrong_layer_fails(opened_lef, tmp_path):
    moved = tmp_path / "moved.lef"
    text = opened_lef.read_text()
    moved.write_text(text.replace("LAYER M4 ;\n        RECT  0 59.988", "LAYER M3 ;\n        RECT  0 59.988"))
    status, output = check_abstract(moved, CASES / "views_block.def", tmp_path)
    assert status != 0, output
    assert "FAIL pin vis_valid shapes" in output
    assert "FAIL pin vis_valid on M3 at the west edge, the floorplan puts it on M4 at the west edge" in output
