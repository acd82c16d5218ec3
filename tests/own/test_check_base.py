"""The base check passes a copy of the layout with new dates in the GDS, and fails a changed byte, a missing file and a broken record."""

import os
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_base.py"
ENV = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
DEF_TEXT = "VERSION 5.8 ;\nDESIGN aquifer_dgr ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n"


def record(kind, data_type, data=b""):
    return struct.pack(">HBB", 4 + len(data), kind, data_type) + data


def dates(year):
    return struct.pack(">12h", year, 12, 26, 5, 30, 0, year, 12, 26, 5, 30, 0)


def gds(year=2026, width=400):
    """A library with one cell and one box, written with the given year in its dates."""
    box = struct.pack(">10i", 0, 0, width, 0, width, 300, 0, 300, 0, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates(year)),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),
        record(0x05, 0x02, dates(year)),
        record(0x06, 0x06, b"aquifer_dgr\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, box),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], cwd=ROOT, env=ENV,
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def layouts(tmp_path):
    """A release layout, its reference, and a rebuilt copy written a year later."""
    release = tmp_path / "release"
    rebuilt = tmp_path / "rebuilt"
    for folder, year in ((release, 2025), (rebuilt, 2026)):
        folder.mkdir()
        (folder / "8_route.def").write_text(DEF_TEXT)
        (folder / "aquifer_dgr.gds").write_bytes(gds(year))
    reference = tmp_path / "base.sha256"
    status, output = run("--write", reference, "--origin", "test release", "--layout", release,
                         "8_route.def", "aquifer_dgr.gds")
    assert status == 0, output
    return reference, rebuilt


def test_new_dates_pass(layouts):
    reference, rebuilt = layouts
    release = rebuilt.parent / "release"
    assert (release / "aquifer_dgr.gds").read_bytes() != (rebuilt / "aquifer_dgr.gds").read_bytes()
    status, output = run("--reference", reference, "--layout", rebuilt)
    assert status == 0, output
    assert "base check passed: 2 files" in output


def test_changed_gds_byte_fails(layouts):
    reference, rebuilt = layouts
    (rebuilt / "aquifer_dgr.gds").write_bytes(gds(2026, width=404))
    status, output = run("--reference", reference, "--layout", rebuilt)
    assert status == 1
    assert "aquifer_dgr.gds differs from the reference" in output
    assert "base check failed: 1 of 2" in output


def test_changed_def_byte_fails(layouts):
    reference, rebuilt = layouts
    (rebuilt / "8_route.def").write_text(DEF_TEXT.replace("1000", "2000"))
    status, output = run("--reference", reference, "--layout", rebuilt)
    assert status == 1
    assert "8_route.def differs from the reference" in output


def test_missing_file_fails(layouts):
    reference, rebuilt = layouts
    (rebuilt / "8_route.def").unlink()
    status, output = run("--reference", reference, "--layout", rebuilt)
    assert status == 1
    assert "No such file" in output


@pytest.mark.parametrize("damage, message", [
    (lambda data: data[:-4], "without ENDLIB"),
    (lambda data: data[:6] + b"\x00\x03" + data[8:], "has length 3"),
    (lambda data: data[6:], "not HEADER"),
    (lambda data: data + b"\x00\x04\x04\x00", "not padding"),
])
def test_unreadable_gds_fails(layouts, damage, message):
    reference, rebuilt = layouts
    path = rebuilt / "aquifer_dgr.gds"
    path.write_bytes(damage(path.read_bytes()))
    status, output = run("--reference", reference, "--layout", rebuilt)
    assert status == 1
    assert message in output


def test_padding_is_read_and_hashed(layouts):
    reference, rebuilt = layouts
    path = rebuilt / "aquifer_dgr.gds"
    path.write_bytes(path.read_bytes() + bytes(8))
    status, output = run("--reference", reference, "--layout", rebuilt)
    assert status == 1
    assert "aquifer_dgr.gds differs from the reference" in output


def test_reference_without_origin_cannot_run(layouts, tmp_path):
    reference, rebuilt = layouts
    bare = tmp_path / "bare.sha256"
    bare.write_text("\n".join(reference.read_text().splitlines()[1:]) + "\n")
    status, output = run("--reference", bare, "--layout", rebuilt)
    assert status == 2
    assert "cannot run" in output


def test_release_reference_reads():
    lines = (ROOT / "eco" / "base_1_4.sha256").read_text().splitlines()
    assert lines[0].startswith("# Release 1.4 (71b0fa0)")
    names = [line.split()[1] for line in lines[1:]]
    assert names == ["8_route.def", "aquifer_dgr.gds"]
