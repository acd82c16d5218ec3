#!/usr/bin/env python3
"""Cells, flops and SLVT share of each unit in the synthesized netlist.

Registers, macros and instantiated cells keep their instance paths in the flat
netlist, so they go to a unit by the prefix of that path. Logic has made-up
names, and each gate goes to the unit of the first register, macro or clock
gate that it feeds, found by walking back from each of them in netlist order.
"""

import argparse
import re
import sys

PLANNED_CELLS = 84000
ONE_RUN_CELLS = 110000

# Units by instance-name prefix; the first match wins.
UNITS = [
    ("batch buffer, scheduler, decode", ["u_batch_buffer.", "u_scheduler.", "u_decode."]),
    ("grid fill and cache", ["u_grid_fill.", "u_grid_cache."]),
    ("kernel tables and weights", ["u_datapath.kernel_tables.", "u_datapath.weights."]),
    ("kernel array, two lanes", ["u_datapath.lane0.", "u_datapath.lane1."]),
    ("rotation unit", ["u_datapath.phase.", "u_datapath.rotator."]),
    ("accumulation and output", ["u_datapath.accumulator.", "u_datapath.index_delay.", "u_datapath.marker_delay."]),
    ("register port and resets", ["u_cfg_port.", "u_regs.", "u_core_reset.", "u_cfg_reset."]),
]
OTHER = "top and other"

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?")


def nets_of(expression):
    expression = expression.strip().strip("{}")
    return [match.group(0).lstrip("\\").replace(" ", "") for match in NET.finditer(expression)]


def read_instances(path):
    with open(path) as netlist:
        text = re.sub(r"\(\*.*?\*\)", "", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        inputs, outputs = [], []
        for pin, expression in CONNECTION.findall(body):
            (outputs if pin in OUTPUT_PINS else inputs).extend(nets_of(expression))
        yield cell, name.lstrip("\\"), inputs, outputs


def unit_of(name):
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return OTHER


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def assign_units(instances):
    driver = {}
    for index, (cell, _, _, outputs) in enumerate(instances):
        if not outputs:
            sys.exit(f"cell {cell} has no known output pin")
        for net in outputs:
            driver[net] = index

    units = [None] * len(instances)
    for index, (cell, name, _, _) in enumerate(instances):
        if kind_of(cell) in ("flop", "macro", "clock gate") or "." in name:
            units[index] = unit_of(name)

    # Walk back from each sequential cell through logic that has no unit yet.
    for start, (cell, _, inputs, _) in enumerate(instances):
        if kind_of(cell) not in ("flop", "macro", "clock gate"):
            continue
        unit = units[start]
        stack = [driver[net] for net in inputs if net in driver]
        while stack:
            index = stack.pop()
            if units[index] is not None:
                continue
            units[index] = unit
            stack.extend(driver[net] for net in instances[index][2] if net in driver)

    return [unit or OTHER for unit in units]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances = list(read_instances(args.netlist))
    if not instances:
        sys.exit(f"{args.netlist}: no cells found")
    units = assign_units(instances)

    names = [unit for unit, _ in UNITS] + [OTHER]
    counts = {unit: {"cells": 0, "flops": 0, "slvt": 0, "buffers": 0, "macros": 0} for unit in names}
    for (cell, _, _, _), unit in zip(instances, units):
        row = counts[unit]
        kind = kind_of(cell)
        if kind == "macro":
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["flops"] += kind == "flop"
        row["buffers"] += kind in ("buffer", "tie")
        row["slvt"] += cell.endswith("_SL")

    total = {key: sum(row[key] for row in counts.values()) for key in counts[OTHER]}
    print(f"{'unit':<34}{'cells':>9}{'flops':>9}{'SLVT %':>9}{'macros':>8}")
    for unit in names + ["total"]:
        row = total if unit == "total" else counts[unit]
        share = 100.0 * row["slvt"] / row["cells"] if row["cells"] else 0.0
        print(f"{unit:<34}{row['cells']:>9}{row['flops']:>9}{share:>9.1f}{row['macros']:>8}")

    print()
    print(f"cells without buffers and ties: {total['cells'] - total['buffers']}")
    print(f"against the planned {PLANNED_CELLS}: {100.0 * total['cells'] / PLANNED_CELLS:.0f}%")
    print(f"against the {ONE_RUN_CELLS} that one sign-off run fits: {100.0 * total['cells'] / ONE_RUN_CELLS:.0f}%")


if __name__ == "__main__":
    main()
