"""The power grouping sums hand-made power checks by class and unit, compares two, and refuses broken ones."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "own"
BEFORE = CASES / "power_before"
AFTER = CASES / "power_after"
ENV = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")


def groups(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "power_groups.py"), *map(str, arguments)],
                            cwd=ROOT, env=ENV, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def row(output, label):
    rows = [line[len(label):].split() for line in output.splitlines() if line.startswith(label + "  ")]
    assert len(rows) == 1, f"{label!r} in\n{output}"
    return rows[0]


def section(output, title):
    start = output.index(title)
    end = output.find("\n\n", output.index("\n\n", start) + 2)
    return output[start:end if end > 0 else None]


# sound input

def test_classes():
    status, output, errors = groups(BEFORE / "power")
    assert status == 0, errors
    assert row(output, "SRAM macros, Liberty") == ["3", "2.402", "0.150", "0.390", "2.942", "42.8"]
    assert row(output, "SRAM figure added by the check") == ["3", "3.800", "55.3"]
    assert row(output, "registers") == ["9", "0.022", "0.007", "0.001", "0.029", "0.4"]
    assert row(output, "clock gates")[0] == "2"
    assert row(output, "clock tree buffers") == ["3", "0.031", "0.042", "0.008", "0.080", "1.2"]
    assert row(output, "hold cells")[0] == "2"
    assert row(output, "other combinational")[0] == "3"
    assert row(output, "fill, decap and tap cells") == ["3", "0.000", "0.000", "0.000", "0.000", "0.0"]
    assert row(output, "total") == ["25", "2.461", "0.209", "0.402", "6.872", "100.0"]
    assert "power_mw (6.872 mW, report.json) less the sum of instances.tsv (3.072 mW), over 3 macros" in output


def test_units():
    status, output, errors = groups(BEFORE / "power")
    assert status == 0, errors
    units = section(output, "Registers by unit")
    assert row(units, "u_datapath.rotator") == ["2", "0.009", "4.35"]
    assert row(units, "u_grid_cache.g_bank[*] (2 banks)") == ["2", "0.005", "2.40"]
    assert row(units, "u_grid_cache other") == ["1", "0.004", "3.60"]
    assert row(units, "u_datapath other") == ["1", "0.003", "2.60"]
    assert row(units, "u_regs") == ["1", "0.001", "1.10"]
    assert row(units, "all registers") == ["9", "0.029", "3.27"]

    status, output, errors = groups(BEFORE / "power", "--split-banks")
    assert status == 0, errors
    assert row(output, "u_grid_cache.g_bank[0]") == ["1", "0.002", "2.30"]
    assert row(output, "u_grid_cache.g_bank[1]") == ["1", "0.003", "2.50"]
    assert "g_bank[*]" not in output


def test_activity():
    status, output, errors = groups(BEFORE / "power", "--activity", BEFORE / "activity")
    assert status == 0, errors
    activity = section(output, "Register activity by unit")
    assert row(activity, "u_datapath.rotator") == ["2", "40.00", "100.00", "0"]
    assert row(activity, "u_grid_cache.g_bank[*] (2 banks)") == ["2", "2.00", "10.00", "0"]
    assert row(activity, "u_grid_cache other") == ["1", "0.00", "100.00", "1"]
    assert row(activity, "u_datapath other") == ["1", "10.00", "100.00", "0"]
    assert row(activity, "u_regs")[:2] == ["1", "5.00"]
    assert row(activity, "u_decode") == ["1", "-", "-", "0"]
    assert "left out of the means: 1." in output


def test_before_and_after():
    status, output, errors = groups(BEFORE / "power", AFTER / "power", "--activity", BEFORE / "activity",
                                    "--activity", AFTER / "activity" / "activity.tcl")
    assert status == 0, errors
    assert row(output, "registers") == ["9", "9", "0.029", "0.025", "-0.004", "-0.004", "0.000", "0.000"]
    assert row(output, "clock gates")[:2] == ["2", "3"]
    assert row(output, "hold cells")[:5] == ["2", "1", "0.002", "0.001", "-0.001"]
    assert row(output, "total")[:5] == ["25", "25", "6.872", "6.868", "-0.004"]
    units = section(output, "Registers by unit")
    assert row(units, "u_datapath.rotator") == ["2", "2", "0.009", "0.005", "-0.004", "4.35", "2.35"]
    activity = section(output, "Register activity by unit")
    assert row(activity, "u_datapath.rotator") == ["40.00", "40.00", "100.00", "30.00", "0", "0"]


def test_rst():
    status, output, errors = groups(BEFORE / "power", "--activity", BEFORE / "activity", "--rst")
    assert status == 0, errors
    titles = [line for line in output.splitlines() if line.startswith(".. list-table::")]
    assert [title.split(", ")[0] for title in titles] == [
        ".. list-table:: Power by class", ".. list-table:: Registers by unit", ".. list-table:: Register activity by unit"]
    assert output.count("   :header-rows: 1") == 3
    lines = output.splitlines()
    start = lines.index("   * - registers")
    assert [line.strip() for line in lines[start + 1:start + 7]] == ["- 9", "- 0.022", "- 0.007", "- 0.001", "- 0.029", "- 0.4"]
    assert not any(line != line.rstrip() for line in lines)


# broken input

@pytest.fixture
def run(tmp_path):
    copy = tmp_path / "run"
    shutil.copytree(BEFORE, copy)
    return copy


def edit_table(run, edit):
    table = run / "power" / "instances.tsv"
    lines = table.read_text().splitlines()
    table.write_text("\n".join(edit(lines)) + "\n")


def edit_figures(run, **figures):
    report = run / "report.json"
    data = json.loads(report.read_text())
    data["figures"].update(figures)
    report.write_text(json.dumps(data))


def refused(*arguments):
    status, output, errors = groups(*arguments)
    assert status != 0, output
    assert output == ""
    return errors


def test_missing_column(run):
    edit_table(run, lambda lines: ["\t".join(line.split("\t")[:4] + line.split("\t")[5:]) for line in lines])
    assert "instances.tsv lacks the column leakage_w" in refused(run / "power")


def test_short_row(run):
    edit_table(run, lambda lines: lines[:4] + ["\t".join(lines[4].split("\t")[:5])] + lines[5:])
    assert "instances.tsv:5: 5 fields, the header has 6" in refused(run / "power")


def test_value_not_a_number(run):
    edit_table(run, lambda lines: lines[:7] + [lines[7].replace("\t2e-06\t", "\tn/a\t", 1)] + lines[8:])
    assert "instances.tsv:8: internal_w is not a number ('n/a')" in refused(run / "power")


def test_row_total_off(run):
    edit_table(run, lambda lines: lines[:4] + [lines[4].replace("\t4.1e-06", "\t5.1e-06")] + lines[5:])
    errors = refused(run / "power")
    assert "instances.tsv:5: total_w 5.1e-06 of u_datapath.rotator.gen_iteration[3].stage.x_out[5]$_DFF_P_ " \
           "is not internal + switching + leakage (4.1e-06)" in errors


def test_report_sum_off(run):
    edit_figures(run, internal_power_mw=2.5)
    assert "internal_power_mw is 2.500000, the table's internal_w adds up to 2.460900 mW" in refused(run / "power")


def test_power_below_table(run):
    edit_figures(run, power_mw=3.0)
    assert "power_mw 3.000000 is below the table's sum 3.071900 mW" in refused(run / "power")


def test_report_missing(run):
    (run / "report.json").unlink()
    assert "report.json can't be read" in refused(run / "power")


def test_activity_period_off(run):
    assert "core_clk toggles 2.257 times per 0.8 ns, not twice" in refused(
        run / "power", "--activity", run / "activity", "--period-ns", "0.8")


def test_activity_without_registers(run):
    activity = run / "activity" / "activity.tcl"
    activity.write_text("".join(line + "\n" for line in activity.read_text().splitlines() if "DFF" not in line
                                and "u_regs" not in line))
    assert "has no output pin of any register" in refused(run / "power", "--activity", activity)


def test_activity_line_broken(run):
    activity = run / "activity" / "activity.tcl"
    activity.write_text(activity.read_text().replace("{2.82087e+09 0.5}", "{2.82087e+09}", 1))
    assert "activity.tcl:1: not an activity line" in refused(run / "power", "--activity", activity)


def test_activity_for_each_folder(run):
    errors = refused(run / "power", AFTER / "power", "--activity", run / "activity")
    assert "give --activity once for each power folder" in errors
