"""The spare check passes the test layout before and after a change that takes two inverters, and fails each broken copy for its own reason."""

import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

import numpy
import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "spares"
ENV = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")

sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import check_spares  # noqa: E402


def check(netlist="spares.v", layout="spares.def", spares="spares.tsv", settings="settings.mk",
          used=None, free=None, reach=None, folder=CASES):
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"),
               "--netlist", folder / netlist, "--def", folder / layout, "--list", folder / spares,
               "--settings", folder / settings]
    if used:
        command += ["--used", folder / used, "--free", folder / free]
    if reach is not None:
        command += ["--reach", reach]
    result = subprocess.run([str(part) for part in command], cwd=ROOT, env=ENV, capture_output=True,
                            text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def copy(tmp_path):
    """A copy of the test layout, with one file edited by replacing text that must be there."""
    for path in CASES.iterdir():
        shutil.copy(path, tmp_path / path.name)

    def edit(name, old, new, count=1):
        path = tmp_path / name
        text = path.read_text()
        assert text.count(old) == count, f"{old!r} is in {name} {text.count(old)} times"
        path.write_text(text.replace(old, new))
    edit.folder = tmp_path
    return edit


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL ")]


# Sound layouts
def test_spares_as_placed_pass():
    status, output = check()
    assert status == 0, output
    assert "spare check passed: 16 spares placed as listed, 16 free and tied" in output
    assert "  inv          INVx2_ASAP7_75t_R                2       4     0     4" in output
    assert "from 2220 row sites, reach 16 um" in output
    assert not failures(output)


def test_change_with_its_used_list_passes():
    status, output = check("change.v", "change.def", used="used.tsv", free="free.tsv")
    assert status == 0, output
    assert "14 free and tied, 2 used as the change gives" in output
    assert "  inv          INVx2_ASAP7_75t_R                2       4     2     2" in output


# Placement and mix
def test_removed_spare_fails(copy):
    copy("spares.v", " NAND2x1_ASAP7_75t_R spare_00_00_nand0 (.A(spare_00_00_lo),\n    .B(spare_00_00_lo));\n", "")
    copy("spares.def", "    - spare_00_00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 3564 540 ) N ;\n", "")
    copy("spares.def", "COMPONENTS 25 ;", "COMPONENTS 24 ;")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_00_00_nand0 is not in the netlist" in output
    assert "FAIL spare_00_00_nand0 is not in the DEF" in output


def test_moved_spare_fails(copy):
    copy("spares.def", "spare_01_00_buf0 BUFx2_ASAP7_75t_R + FIXED ( 14256 810 )",
         "spare_01_00_buf0 BUFx2_ASAP7_75t_R + FIXED ( 14310 810 )")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert failures(output) == ["FAIL spare_01_00_buf0 is at (14.310, 0.810) um in the DEF, listed at (14.256, 0.810)"]


def test_spare_placed_but_not_fixed_fails(copy):
    copy("spares.def", "spare_00_00_tielo TIELOx1_ASAP7_75t_R + FIXED", "spare_00_00_tielo TIELOx1_ASAP7_75t_R + PLACED")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert failures(output) == ["FAIL spare_00_00_tielo is PLACED in the DEF, not FIXED"]


def test_resized_spare_fails(copy):
    copy("spares.v", "INVx2_ASAP7_75t_R spare_00_00_inv0", "INVx3_ASAP7_75t_R spare_00_00_inv0")
    copy("spares.def", "spare_00_00_inv0 INVx2_ASAP7_75t_R", "spare_00_00_inv0 INVx3_ASAP7_75t_R")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_00_00_inv0 is INVx3_ASAP7_75t_R in the netlist, listed as INVx2_ASAP7_75t_R" in output
    assert "FAIL spare_00_00_inv0 is INVx3_ASAP7_75t_R in the DEF, listed as INVx2_ASAP7_75t_R" in output


def test_spare_missing_from_list_fails(copy):
    copy("spares.tsv", "spare_01_00_nand0\tNAND2x1_ASAP7_75t_R\t14.364\t0.540\t01_00\t\n", "")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_01_00_nand0 is in the netlist and DEF but not in the list" in output
    assert "FAIL cluster 01_00 holds 0 nand (NAND2x1_ASAP7_75t_R), the mix gives 1" in output


# Ties and connections
def test_gate_input_left_open_fails(copy):
    copy("spares.v", "spare_00_00_nand0 (.A(spare_00_00_lo),\n    .B(spare_00_00_lo));", "spare_00_00_nand0 (.A(spare_00_00_lo));")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_00_00_nand0 B is open, not on spare_00_00_lo" in output
    assert "FAIL spare_00_00_nand0 B is on no net in the netlist, spare_00_00_lo in the DEF" in output


def test_gate_output_loaded_fails(copy):
    copy("spares.v", "spare_01_00_buf0 (.A(spare_01_00_lo));", "spare_01_00_buf0 (.A(spare_01_00_lo),\n    .Y(loaded));")
    copy("spares.v", "    .D(data_in),\n    .SE(se_net),\n    .SI(scan_in[0]));", "    .D(loaded),\n    .SE(se_net),\n    .SI(scan_in[0]));")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_01_00_buf0 Y drives 1 loads on loaded (reg0[0]/D (SDFHx1_ASAP7_75t_R))" in output
    assert "FAIL 1 spares are off their ties and no used list names them (spare_01_00_buf0)" in output


def test_flop_off_its_chain_fails(copy):
    copy("spares.v", "    .SE(se_net),\n    .SI(reg1_qn));", "    .SE(se_net),\n    .SI(logic_n));")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert ("FAIL spare_01_00_flop0 SI comes from g_nand/Y (NAND2x1_ASAP7_75t_R), not from another flop "
            "or a scan input") in output


def test_flop_output_off_the_chain_fails(copy):
    copy("spares.v", " BUFx2_ASAP7_75t_R out_buf (.A(spare_01_00_flop0_scan),", " BUFx2_ASAP7_75t_R out_buf (.A(reg1_qn),")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_01_00_flop0 QN reaches 0 scan inputs or outputs, not one" in output


def test_flop_behind_a_clock_gate_fails(copy):
    copy("spares.v", "spare_00_00_flop0 (.CLK(clknet_0),", "spare_00_00_flop0 (.CLK(gclk_0),")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_00_00_flop0 CLK passes through clock gate cg0 (ICGx1_ASAP7_75t_R) on its way from port core_clk" in output


def test_flop_off_scan_enable_fails(copy):
    copy("spares.v", "    .D(spare_01_00_lo),\n    .SE(se_net),", "    .D(spare_01_00_lo),\n    .SE(data_in),")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_01_00_flop0 SE reaches port data_in with 0 inverters, not port scan_en" in output


def test_layout_that_differs_from_the_netlist_fails(copy):
    copy("spares.def", "( spare_01_00_inv0 A ) ", "")
    status, output = check(folder=copy.folder)
    assert status == 1, output
    assert failures(output) == ["FAIL spare_01_00_inv0 A is on spare_01_00_lo in the netlist, no net in the DEF"]


# Metal-only change
def test_change_without_its_used_list_fails():
    status, output = check("change.v", "change.def")
    assert status == 1, output
    assert "FAIL spare_00_00_inv0 A is on logic_n, not spare_00_00_lo" in output
    assert "FAIL spare_00_00_inv1 Y drives 1 loads on data_out (port data_out)" in output
    assert "FAIL 2 spares are off their ties and no used list names them (spare_00_00_inv0, spare_00_00_inv1)" in output


def test_used_list_that_differs_from_the_netlist_fails(copy):
    copy("used.tsv", "spare_00_00_inv1\tINVx2_ASAP7_75t_R\tY\tdata_out", "spare_00_00_inv1\tINVx2_ASAP7_75t_R\tY\tdata_in")
    status, output = check("change.v", "change.def", used="used.tsv", free="free.tsv", folder=copy.folder)
    assert status == 1, output
    assert failures(output) == ["FAIL spare_00_00_inv1 Y is on data_out, the used list gives data_in"]


def test_used_list_without_a_pin_fails(copy):
    copy("used.tsv", "spare_00_00_inv0\tINVx2_ASAP7_75t_R\tY\teco_n0\n", "")
    status, output = check("change.v", "change.def", used="used.tsv", free="free.tsv", folder=copy.folder)
    assert status == 1, output
    assert failures(output) == ["FAIL spare_00_00_inv0 Y has no row in the used list"]


def test_free_list_that_keeps_a_used_spare_fails(copy):
    copy("free.tsv", "spare_00_00_buf0", "spare_00_00_inv0\tINVx2_ASAP7_75t_R\t3.942\t0.540\t00_00\t\nspare_00_00_buf0")
    status, output = check("change.v", "change.def", used="used.tsv", free="free.tsv", folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_00_00_inv0 is in the free list, but the used list names it" in output


def test_free_list_that_drops_a_spare_fails(copy):
    copy("free.tsv", "spare_01_00_inv1\tINVx2_ASAP7_75t_R\t13.986\t0.810\t01_00\t\n", "")
    status, output = check("change.v", "change.def", used="used.tsv", free="free.tsv", folder=copy.folder)
    assert status == 1, output
    assert "FAIL spare_01_00_inv1 is missing from the free list, and the used list does not name it" in output


# Distance
def test_reach_too_short_fails():
    status, output = check(reach=5)
    assert status == 1, output
    assert "FAIL 375 sites are farther than 5 um from a free flop spare, the farthest 7.13 um at (19.953, 1.485) um" in output
    assert "  flop             2       7.13     375  (19.953, 1.485)       spare_01_00_flop0" in output


def test_change_counts_free_spares_only():
    # After a change the reach is reported from the free spares, and held on the base layout only.
    status, output = check("change.v", "change.def", used="used.tsv", free="free.tsv", reach=12)
    assert status == 0, output
    assert not failures(output)
    assert ("note: after the change 279 sites are farther than 12 um from a free inv spare, "
            "the farthest 14.88 um at (0.027, 0.135) um") in output


def test_nearest_distances_match_brute_force():
    generator = random.Random(7)
    points = [(generator.randrange(0, 40000), generator.randrange(0, 20000), f"spare_{index}") for index in range(25)]
    for height in (135.0, 7425.0, 19845.0):
        sites = numpy.arange(370) * 108.0 + 27.0
        found = check_spares.nearest_distances(points, sites, height)
        expected = [min(abs(x - px) + abs(height - py) for px, py, _ in points) for x in sites]
        assert numpy.allclose(found, expected)


# Inputs that cannot be read
def test_missing_reach_fails(copy):
    copy("settings.mk", "export SPARE_REACH = 16\n", "")
    status, output = check(folder=copy.folder)
    assert status == 2, output
    assert "settings.mk sets no SPARE_REACH" in output


def test_empty_list_fails(copy):
    (copy.folder / "spares.tsv").write_text("name\tcell\tx_um\ty_um\tcluster\tclock\n")
    status, output = check(folder=copy.folder)
    assert status == 2, output
    assert "spares.tsv: no spares listed" in output


def test_missing_netlist_fails(copy):
    (copy.folder / "spares.v").unlink()
    status, output = check(folder=copy.folder)
    assert status == 2, output
    assert "spares.v: no such file" in output


def test_unparsed_def_statement_fails(copy):
    copy("spares.def", "END COMPONENTS\n", "END COMPONENTS\nREGION r0 ( 0 0 ) ( 100 100 ) ;\n")
    status, output = check(folder=copy.folder)
    assert status == 2, output
    assert "spares.def line 40: unparsed statement REGION r0" in output


def test_def_cut_short_fails(copy):
    copy("spares.def", "END NETS\nEND DESIGN\n", "")
    status, output = check(folder=copy.folder)
    assert status == 2, output
    assert "spares.def: ends inside NETS" in output


def test_unreadable_netlist_line_fails(copy):
    copy("spares.v", " HB1xp67_ASAP7_75t_R hold0 (.A(reg0_qn),", " HB1xp67_ASAP7_75t_R hold0 (reg0_qn,")
    status, output = check(folder=copy.folder)
    assert status == 2, output
    assert "hold0 connects by position or cannot be read" in output
