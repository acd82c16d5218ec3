"""The floorplan check passes a layout drawn to the plan and fails each broken copy of it for its own reason."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHAINS = 18
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef")]

WIDTH, HEIGHT = 262008, 197100

# Macro name, master, orientation and lower left corner (nm), as the flow places them on a 262 x 197 um core
MACROS = [(f"u_grid_cache.g_bank\\[{index}\\].u_bank.memory", "fakeram_256x128", orient, x, 0)
          for index, (orient, x) in enumerate([("FN", 46040), ("N", 74736), ("FN", 95480), ("N", 124176),
                                                ("FN", 144920), ("N", 173616), ("FN", 194360), ("N", 223056)])]
MACROS += [
    ("u_datapath.u_kernel_tables.u_table_u.memory", "fakeram_256x128", "FN", 120152, 113088),
    ("u_datapath.u_kernel_tables.u_table_v.memory", "fakeram_256x128", "N", 148848, 113088),
    ("u_batch_buffer.g_bank\\[0\\].memory", "fakeram_256x64", "FN", 8, 155088),
    ("u_batch_buffer.g_bank\\[1\\].memory", "fakeram_256x64", "N", 28704, 155088),
    ("u_datapath.u_accumulator.g_bank\\[0\\].memory", "fakeram_256x64", "FN", 216536, 155088),
    ("u_datapath.u_accumulator.g_bank\\[1\\].memory", "fakeram_256x64", "N", 245232, 155088),
    ("u_scheduler.u_facet_table.memory", "fakeram7_64x256", "N", 66186, 150288),
]

# Pin name, edge and position along it (nm)
PINS = [("fill_data[0]", "west", 60000), ("fill_valid", "west", 70000), ("vis_valid", "west", 130000),
        ("pred_valid", "east", 130000), ("cfg_req", "north", 80000), ("cfg_clk", "north", 85000),
        ("core_clk", "north", 131000), ("scan_en", "north", 168000)]
PINS += [(f"scan_in[{index}]", "north", 170000 + 2000 * index) for index in range(CHAINS)]
PINS += [(f"scan_out[{index}]", "north", 171000 + 2000 * index) for index in range(CHAINS)]

# Standard cells that bring the utilization to the plan's 62%
FILL_MASTER, FILL_AREA = "ICGx8DC_ASAP7_75t_R", 0.70038
FILL_COUNT = int(((WIDTH * HEIGHT / 1e6 - 1600) * 0.62 - 18410) / FILL_AREA)


def pin_text(name, edge, position):
    layer = "M5" if edge == "north" else "M4"
    shape = "( -12 -120 ) ( 12 120 )" if edge == "north" else "( -120 -12 ) ( 120 12 )"
    x, y = {"west": (120, position), "east": (WIDTH - 120, position), "north": (position, HEIGHT - 120),
            "south": (position, 120)}[edge]
    direction = "OUTPUT" if name.startswith(("pred", "scan_out")) else "INPUT"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT + LAYER {layer} {shape} + FIXED ( {x} {y} ) N ;\n")


def layout_text(case="good"):
    """The DEF of a small layout that meets every target, broken as the case says."""
    macros = list(MACROS)
    pins = list(PINS)
    fill_count = FILL_COUNT
    flop_master = "SDFHx1_ASAP7_75t_R"
    if case == "bank_orientation":
        name, master, _, x, y = macros[0]
        macros[0] = (name, master, "N", x, y)
    if case == "kernel_off_seam":
        macros[8:10] = [(name, master, orient, x - 20000, y) for name, master, orient, x, y in macros[8:10]]
    if case == "pin_south":
        pins.append(("fill_data[1]", "south", 100000))
    if case == "low_utilization":
        fill_count //= 2

    components = [f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;\n" for name, master, orient, x, y in macros]
    for index in range(fill_count):
        x = 50000 + (index % 180) * 1000
        y = 88000 + (index // 180) * 200
        components.append(f"    - fill_{index} {FILL_MASTER} + PLACED ( {x} {y % 110000} ) N ;\n")
    if case == "cell_in_keep_out":
        components.append(f"    - stray {FILL_MASTER} + PLACED ( 10000 10000 ) N ;\n")
    flops = [f"flop_{index}" for index in range(CHAINS)] + ["flop_extra"]
    for index, flop in enumerate(flops):
        master = "DFFHQNx1_ASAP7_75t_R" if case == "plain_flop" and index == 3 else flop_master
        components.append(f"    - {flop} {master} + PLACED ( {60000 + 2000 * index} 120000 ) N ;\n")

    nets = [f"    - {name} ( PIN {name} ) ;\n" for name, _, _ in pins
            if not name.startswith(("scan", "core_clk", "cfg_clk"))]
    scan_enable = " ".join(f"( {flop} SE )" for flop in flops if not (case == "plain_flop" and flop == "flop_3"))
    nets.append(f"    - scan_en ( PIN scan_en ) {scan_enable} ;\n")
    core_flops = flops[:CHAINS - 1]
    cfg_flops = [f"flop_{CHAINS - 1}", "flop_extra"]
    nets.append("    - core_clk ( PIN core_clk ) " + " ".join(f"( {flop} CLK )" for flop in core_flops) + " ;\n")
    nets.append("    - cfg_clk ( PIN cfg_clk ) " + " ".join(f"( {flop} CLK )" for flop in cfg_flops) + " ;\n")
    for index in range(CHAINS):
        chain = [f"flop_{index}"] + (["flop_extra"] if index == (0 if case == "mixed_chain" else CHAINS - 1) else [])
        net, source = f"scan_in[{index}]", f"( PIN scan_in[{index}] )"
        for flop in chain:
            load = "" if case == "plain_flop" and flop == "flop_3" else f"( {flop} SI )"
            nets.append(f"    - {net} {source} {load} ;\n")
            net, source = f"chain_{flop}", f"( {flop} QN )"
        if case == "open_chain" and index == 3:
            nets.append(f"    - {net} {source} ;\n")
            nets.append(f"    - scan_out[{index}] ( PIN scan_out[{index}] ) ;\n")
        else:
            nets.append(f"    - scan_out[{index}] {source} ( PIN scan_out[{index}] ) ;\n")

    strap_outside = "      NEW M6 312 + SHAPE STRIPE ( 150000 100000 ) ( 150000 106000 )\n" if case == "stray_strap" else ""
    supply = (
        "    - VDD ( * VDD ) + USE POWER\n"
        "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 40014 40230 ) ( 262008 40230 )\n"
        "      NEW M9 400 + SHAPE STRIPE ( 6000 0 ) ( 6000 197100 )\n"
        "      NEW M8 120 + SHAPE STRIPE ( 0 86535 ) ( 262008 86535 )\n"
        "      NEW M5 312 + SHAPE STRIPE ( 50000 2000 ) ( 50000 82000 )\n"
        f"{strap_outside}      ;\n"
        "    - VSS ( * VSS ) + USE GROUND\n"
        "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 40014 40500 ) ( 262008 40500 )\n"
        "      NEW M9 400 + SHAPE STRIPE ( 10000 0 ) ( 10000 197100 )\n"
        "      NEW M8 120 + SHAPE STRIPE ( 0 89235 ) ( 262008 89235 )\n"
        "      ;\n")
    supply_pins = (
        "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
        "      + PORT + LAYER M9 ( -200 -98550 ) ( 200 98550 ) + FIXED ( 6000 98550 ) N\n"
        "      + PORT + LAYER M8 ( -131004 -60 ) ( 131004 60 ) + FIXED ( 131004 86535 ) N ;\n"
        "    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND\n"
        "      + PORT + LAYER M9 ( -200 -98550 ) ( 200 98550 ) + FIXED ( 10000 98550 ) N\n"
        "      + PORT + LAYER M8 ( -131004 -60 ) ( 131004 60 ) + FIXED ( 131004 89235 ) N ;\n")
    keep_out_layers = [layer for layer in ("M1", "M2", "M3", "M4") if not (case == "open_keep_out" and layer == "M3")]
    blockages = [f"    - LAYER {layer} RECT ( 0 0 ) ( 40000 40000 ) ;\n" for layer in keep_out_layers]
    blockages.append("    - PLACEMENT RECT ( 0 0 ) ( 40000 40000 ) ;\n")

    return (
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN aquifer_dgr ;\n"
        "UNITS DISTANCE MICRONS 1000 ;\n"
        f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;\n"
        "ROW row_0 asap7sc7p5t 40014 40230 N DO 4000 BY 1 STEP 54 0 ;\n"
        "ROW row_1 asap7sc7p5t 40014 86400 N DO 4000 BY 1 STEP 54 0 ;\n"
        f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\n"
        f"PINS {len(pins) + 2} ;\n{''.join(pin_text(*pin) for pin in pins)}{supply_pins}END PINS\n"
        f"BLOCKAGES {len(blockages)} ;\n{''.join(blockages)}END BLOCKAGES\n"
        f"SPECIALNETS 2 ;\n{supply}END SPECIALNETS\n"
        f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\n"
        "END DESIGN\n")


def run_check(tmp_path, case, settings=ROOT / "flow" / "settings.mk"):
    def_file = tmp_path / f"{case}.def"
    def_file.write_text(layout_text(case))
    command = ["openroad", "-no_splash", "-exit", "-python", str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(def_file), "--settings", str(settings)]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    failures = re.findall(r"^FAIL (.*)$", result.stdout, re.MULTILINE)
    return result, failures


def test_layout_to_plan_passes(tmp_path):
    result, failures = run_check(tmp_path, "good")
    assert failures == [], result.stdout + result.stderr
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^\d+ checks passed, 0 failed$", result.stdout, re.MULTILINE)


# Each broken copy and the checks that it must fail, and no others
BROKEN = [
    ("cell_in_keep_out", ["keep-out holds no instance"]),
    ("open_keep_out", ["keep-out routing blockage on M3"]),
    ("pin_south", ["pins on their edges"]),
    ("bank_orientation", ["grid bank pair orientation"]),
    ("kernel_off_seam", ["kernel tables over the seam"]),
    ("low_utilization", ["utilization"]),
    ("stray_strap", ["VDD has no strap between M3 and M7 outside the SRAMs"]),
    ("plain_flop", ["every flop is a scan flop", "scan chain count", "each chain on one clock"]),
    ("mixed_chain", ["each chain on one clock"]),
    ("open_chain", ["scan chain count"]),
]


@pytest.mark.parametrize("case, expected", BROKEN)
def test_broken_layout_fails(tmp_path, case, expected):
    result, failures = run_check(tmp_path, case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert [failure.split(":")[0] for failure in failures] == expected, failures


def test_signal_layers_above_m7_fail(tmp_path):
    settings = tmp_path / "settings.mk"
    text = (ROOT / "flow" / "settings.mk").read_text()
    settings.write_text(re.sub(r"(?m)^export MAX_ROUTING_LAYER = .*$", "export MAX_ROUTING_LAYER = M8", text))
    result, failures = run_check(tmp_path, "good", settings)
    assert result.returncode == 1
    assert [failure.split(":")[0] for failure in failures] == ["signal layers"], failures
