"""The batch window check passes a configuration that matches the workload run and fails one that does not."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUN_LOG = ROOT / "tests" / "cases" / "own" / "batch_window_run.log"
CONFIG = ROOT / "signoff" / "aquifer_dgr_batches.toml"
MAIN_CONFIG = ROOT / "signoff" / "aquifer_dgr.toml"
ENV = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")


def check(log, config):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "batch_window.py"), str(log), str(config),
                             "--same-as", str(MAIN_CONFIG)], cwd=ROOT, env=ENV, capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(path, tmp_path, old, new):
    copy = tmp_path / path.name
    text = path.read_text()
    assert old in text
    copy.write_text(text.replace(old, new))
    return copy


def test_matching_window_passes():
    status, output = check(RUN_LOG, CONFIG)
    assert status == 0, output
    assert "window from_ns 3125.063 to_ns 15134.105: core edges 4408 to 21346, 16938 cycles" in output
    assert "core edges in the run: 21679 by the monitor and by the bench" in output
    assert "window in signoff/aquifer_dgr_batches.toml matches the run" in output.replace(str(ROOT) + "/", "")


def test_wrong_window_fails(tmp_path):
    config = edited(CONFIG, tmp_path, "to_ns = 15134.105", "to_ns = 15134.814")
    status, output = check(RUN_LOG, config)
    assert status != 0, output
    assert "gives [power] to_ns = 15134.814, the run gives 15134.105" in output


def test_missing_window_fails(tmp_path):
    config = edited(CONFIG, tmp_path, "from_ns = 3125.063\n", "")
    status, output = check(RUN_LOG, config)
    assert status != 0, output
    assert "has no number for [power] from_ns" in output


def test_drifted_configuration_fails(tmp_path):
    config = edited(CONFIG, tmp_path, 'gds = "$layout/aquifer_dgr.gds"', 'gds = "$layout/other.gds"')
    status, output = check(RUN_LOG, config)
    assert status != 0, output
    assert "differs from" in output and "in files" in output


def test_failed_run_fails(tmp_path):
    log = edited(RUN_LOG, tmp_path, "BENCH PASS", "BENCH FAIL")
    status, output = check(log, CONFIG)
    assert status != 0, output
    assert "the workload run did not pass" in output


def test_inconsistent_run_fails(tmp_path):
    log = edited(RUN_LOG, tmp_path, "core edges 4408 to 21346, 16938 cycles", "core edges 4409 to 21346, 16938 cycles")
    status, output = check(log, CONFIG)
    assert status != 0, output
    assert "16938 cycles, but edges 4409 to 21346" in output
