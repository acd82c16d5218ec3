#!/usr/bin/env python3
"""Power of a sign-off power check by cell class and register unit, alone or against another run."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import REGISTER

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage")

SRAM = "SRAM macros, Liberty"
SRAM_ADDED = "SRAM figure added by the check"
CLASSES = (SRAM, SRAM_ADDED, "registers", "clock gates", "clock tree buffers", "hold cells",
           "other combinational", "fill, decap and tap cells")

CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
GRID_BANK = re.compile(r"^g_bank\[(\d+)\]$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class PowerError(Exception):
    pass


class Group:
    def __init__(self):
        self.count = 0
        self.watts = dict.fromkeys(PARTS + ("total",), 0.0)

    def add(self, instance):
        self.count += 1
        for part in self.watts:
            self.watts[part] += instance[part]

    def mw(self, part="total"):
        return self.watts[part] * 1e3


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise PowerError(f"{path} can't be read: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise PowerError(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise PowerError(f"{path} lacks the column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        instances = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise PowerError(f"{path}:{line}: {len(row)} fields, the header has {len(header)}")
            instance = {"name": row[index["instance"]].replace("\\", ""), "cell": row[index["cell"]]}
            for part in PARTS + ("total",):
                text = row[index[f"{part}_w"]]
                try:
                    value = float(text)
                except ValueError:
                    raise PowerError(f"{path}:{line}: {part}_w is not a number ({text!r})")
                if not math.isfinite(value) or value < 0:
                    raise PowerError(f"{path}:{line}: {part}_w is {text}")
                instance[part] = value
            parts = sum(instance[part] for part in PARTS)
            if not math.isclose(instance["total"], parts, rel_tol=1e-6, abs_tol=1e-15):
                raise PowerError(f"{path}:{line}: total_w {instance['total']:g} of {instance['name']} is not "
                                 f"internal + switching + leakage ({parts:g})")
            instances.append(instance)
    if not instances:
        raise PowerError(f"{path} has no instances")
    return instances


def read_figures(report, totals):
    try:
        figures = json.loads(report.read_text())["figures"]
    except OSError as error:
        raise PowerError(f"{report} can't be read: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise PowerError(f"{report} has no figures")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise PowerError(f"{report} has no power_mw")

    # The report's Liberty figures are the table's sums, and power_mw adds the macros' own figure.
    for part in PARTS:
        stated = figures.get(f"{part}_power_mw")
        if stated is not None and not math.isclose(stated, totals[part] * 1e3, rel_tol=1e-6, abs_tol=1e-9):
            raise PowerError(f"{report}: {part}_power_mw is {stated:.6f}, the table's {part}_w adds up to "
                             f"{totals[part] * 1e3:.6f} mW")
    added = figures["power_mw"] - totals["total"] * 1e3
    if added < -1e-6:
        raise PowerError(f"{report}: power_mw {figures['power_mw']:.6f} is below the table's sum "
                         f"{totals['total'] * 1e3:.6f} mW")
    return figures


def class_of(instance):
    name, cell = instance["name"], instance["cell"]
    if cell.startswith("fakeram"):
        return SRAM
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold cells"
    if PHYSICAL.match(cell):
        return "fill, decap and tap cells"
    return "other combinational"


def unit_of(name, split_banks):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_datapath":
        return f"u_datapath.{parts[1]}" if len(parts) > 2 else "u_datapath other"
    if parts[0] == "u_grid_cache":
        if len(parts) > 2 and GRID_BANK.match(parts[1]):
            return f"u_grid_cache.{parts[1]}" if split_banks else "u_grid_cache.g_bank[*]"
        return "u_grid_cache other"
    return parts[0]


def read_activity(path):
    """Toggle rates per pin. Keys are INSTANCE.PIN in Tcl quoting, ports have no pin, and the Tcl that
    hands them to the power analysis follows them."""
    if path.is_dir():
        path = path / "activity.tcl"
    pins = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise PowerError(f"{path} can't be read: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise PowerError(f"{path}:{number}: not an activity line: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            pins[name] = float(match.group(2))
        except ValueError:
            raise PowerError(f"{path}:{number}: toggle rate {match.group(2)!r} is not a number")
    return path, pins


class Run:
    def __init__(self, folder, activity, period_ns, split_banks):
        self.folder = folder
        table = folder / "instances.tsv"
        self.instances = read_table(table)
        self.totals = Group()
        for instance in self.instances:
            self.totals.add(instance)
        self.figures = read_figures(folder.parent / "report.json", self.totals.watts)

        self.classes = {name: Group() for name in CLASSES}
        self.units = defaultdict(Group)
        self.registers = defaultdict(list)
        for instance in self.instances:
            kind = class_of(instance)
            self.classes[kind].add(instance)
            if kind == "registers":
                unit = unit_of(instance["name"], split_banks)
                self.units[unit].add(instance)
                self.registers[unit].append(instance)
        added = self.classes[SRAM_ADDED]
        added.count = self.classes[SRAM].count
        added.watts["total"] = self.figures["power_mw"] / 1e3 - self.totals.watts["total"]
        self.banks = len({name.split(".")[1] for name in (i["name"] for i in self.instances)
                          if name.startswith("u_grid_cache.g_bank[")})

        self.activity = None
        if activity:
            self.activity_path, pins = read_activity(activity)
            self.activity = self.register_activity(pins, period_ns)

    def register_activity(self, pins, period_ns):
        per_cycle = period_ns * 1e-9
        clock = pins.get("core_clk")
        if clock is not None and abs(clock * per_cycle - 2.0) > 0.02:
            raise PowerError(f"{self.activity_path}: core_clk toggles {clock * per_cycle:.3f} times per "
                             f"{period_ns} ns, not twice, so the period does not fit the run")
        activity = {}
        for unit, registers in self.registers.items():
            toggles, clocks, idle, missing = [], [], 0, 0
            for register in registers:
                output = pins.get(f"{register['name']}.QN", pins.get(f"{register['name']}.Q"))
                if output is None:
                    missing += 1
                    continue
                toggles.append(output * per_cycle)
                idle += output == 0
                if f"{register['name']}.CLK" in pins:
                    clocks.append(pins[f"{register['name']}.CLK"] * per_cycle / 2)
            activity[unit] = {
                "registers": len(registers), "missing": missing, "idle": idle,
                "toggle": sum(toggles) / len(toggles) if toggles else None,
                "clock": sum(clocks) / len(clocks) if clocks else None,
            }
        if self.registers and all(entry["missing"] == entry["registers"] for entry in activity.values()):
            raise PowerError(f"{self.activity_path} has no output pin of any register in {self.folder}")
        return activity


class Table:
    def __init__(self, title, headers):
        self.title = title
        self.headers = headers
        self.rows = []
        self.notes = []

    def text(self):
        widths = [max(len(str(row[k])) for row in [self.headers] + self.rows) for k in range(len(self.headers))]

        def line(row):
            cells = [str(cell).ljust(widths[0]) if k == 0 else str(cell).rjust(widths[k]) for k, cell in enumerate(row)]
            return "  ".join(cells).rstrip()

        rule = "  ".join("-" * width for width in widths)
        lines = [self.title, "", line(self.headers), rule] + [line(row) for row in self.rows]
        return "\n".join(lines + [""] + self.notes + ([""] if self.notes else []))

    def rst(self):
        lines = [f".. list-table:: {self.title}", "   :header-rows: 1", ""]
        for row in [self.headers] + self.rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
        lines.append("")
        return "\n".join(lines + [f"{note}\n" for note in self.notes])


def mw(value):
    return f"{value:.3f}"


def uw(value):
    return f"{value:.2f}"


def percent(value):
    return "-" if value is None else f"{value * 100:.2f}"


def change(before, after):
    difference = round(after - before, 3)
    return f"{difference:+.3f}" if difference else "0.000"


def class_table(run):
    table = Table(f"Power by class, {run.folder}", ["class", "count", "internal mW", "switching mW",
                                                    "leakage mW", "total mW", "share %"])
    power = run.figures["power_mw"]
    for name in CLASSES:
        group = run.classes[name]
        parts = ["", "", ""] if name == SRAM_ADDED else [mw(group.mw(part)) for part in PARTS]
        table.rows.append([name, group.count, *parts, mw(group.mw()), f"{group.mw() / power * 100:.1f}"])
    table.rows.append(["total", len(run.instances), *(mw(run.totals.mw(part)) for part in PARTS), mw(power), "100.0"])
    table.notes.append(f"The {SRAM_ADDED} is power_mw ({power:.3f} mW, report.json) less the sum of instances.tsv "
                       f"({run.totals.mw():.3f} mW), over {run.classes[SRAM].count} macros.")
    return table


def class_diff(before, after):
    table = Table(f"Power by class, {before.folder} to {after.folder}",
                  ["class", "count before", "count after", "mW before", "mW after", "change mW",
                   "internal", "switching", "leakage"])
    for name in CLASSES:
        old, new = before.classes[name], after.classes[name]
        parts = ["", "", ""] if name == SRAM_ADDED else [change(old.mw(part), new.mw(part)) for part in PARTS]
        table.rows.append([name, old.count, new.count, mw(old.mw()), mw(new.mw()), change(old.mw(), new.mw()), *parts])
    old_power, new_power = before.figures["power_mw"], after.figures["power_mw"]
    table.rows.append(["total", len(before.instances), len(after.instances), mw(old_power), mw(new_power),
                       change(old_power, new_power),
                       *(change(before.totals.mw(part), after.totals.mw(part)) for part in PARTS)])
    table.notes.append(f"The {SRAM_ADDED} is power_mw less the sum of instances.tsv in each run. "
                       "The last three columns split the change of the Liberty figures.")
    return table


def unit_order(*runs):
    units = set().union(*(run.units for run in runs))
    return sorted(units, key=lambda unit: (-runs[0].units[unit].mw() if unit in runs[0].units else 0, unit))


def unit_label(unit, run):
    return f"{unit} ({run.banks} banks)" if unit == "u_grid_cache.g_bank[*]" else unit


def per_register(group):
    return group.watts["total"] * 1e6 / group.count if group.count else 0.0


def unit_table(run):
    table = Table(f"Registers by unit, {run.folder}", ["unit", "registers", "mW", "uW per register"])
    for unit in unit_order(run):
        group = run.units[unit]
        table.rows.append([unit_label(unit, run), group.count, mw(group.mw()), uw(per_register(group))])
    registers = run.classes["registers"]
    table.rows.append(["all registers", registers.count, mw(registers.mw()), uw(per_register(registers))])
    return table


def unit_diff(before, after):
    table = Table(f"Registers by unit, {before.folder} to {after.folder}",
                  ["unit", "registers before", "registers after", "mW before", "mW after", "change mW",
                   "uW per register before", "uW per register after"])
    for unit in unit_order(before, after):
        old, new = before.units.get(unit, Group()), after.units.get(unit, Group())
        table.rows.append([unit_label(unit, before), old.count, new.count, mw(old.mw()), mw(new.mw()),
                           change(old.mw(), new.mw()), uw(per_register(old)), uw(per_register(new))])
    old, new = before.classes["registers"], after.classes["registers"]
    table.rows.append(["all registers", old.count, new.count, mw(old.mw()), mw(new.mw()), change(old.mw(), new.mw()),
                       uw(per_register(old)), uw(per_register(new))])
    return table


def activity_notes(table, runs, period_ns):
    table.notes.append(f"Shares of core cycles at {period_ns} ns. Output is the mean share of cycles in which a "
                       "register's output changes, clock the mean share in which its clock pin rises.")
    for run in runs:
        missing = sum(entry["missing"] for entry in run.activity.values())
        if missing:
            table.notes.append(f"Registers of {run.folder} with no output in {run.activity_path}, left out of "
                               f"the means: {missing}.")


def activity_table(run, period_ns):
    table = Table(f"Register activity by unit, {run.activity_path}",
                  ["unit", "registers", "output %", "clock %", "never changed"])
    for unit in unit_order(run):
        entry = run.activity[unit]
        table.rows.append([unit_label(unit, run), entry["registers"], percent(entry["toggle"]),
                           percent(entry["clock"]), entry["idle"]])
    activity_notes(table, [run], period_ns)
    return table


def activity_diff(before, after, period_ns):
    table = Table(f"Register activity by unit, {before.activity_path} to {after.activity_path}",
                  ["unit", "output % before", "output % after", "clock % before", "clock % after",
                   "never changed before", "never changed after"])
    empty = {"toggle": None, "clock": None, "idle": "-"}
    for unit in unit_order(before, after):
        old, new = before.activity.get(unit, empty), after.activity.get(unit, empty)
        table.rows.append([unit_label(unit, before), percent(old["toggle"]), percent(new["toggle"]),
                           percent(old["clock"]), percent(new["clock"]), old["idle"], new["idle"]])
    activity_notes(table, [before, after], period_ns)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("power", type=Path, nargs="+", help="power folder of a sign-off run, or two: before and after")
    parser.add_argument("--activity", type=Path, action="append", default=[],
                        help="activity.tcl or its folder, once for each power folder and in the same order")
    parser.add_argument("--period-ns", type=float, default=0.709, help="core clock period")
    parser.add_argument("--split-banks", action="store_true", help="a row for each grid bank")
    parser.add_argument("--rst", action="store_true", help="RST list-tables instead of plain text")
    args = parser.parse_args()
    if len(args.power) > 2:
        parser.error("one power folder, or two to compare")
    if args.activity and len(args.activity) != len(args.power):
        parser.error("give --activity once for each power folder")

    try:
        activities = args.activity or [None] * len(args.power)
        runs = [Run(folder, activity, args.period_ns, args.split_banks) for folder, activity in zip(args.power, activities)]
    except PowerError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    if len(runs) == 1:
        tables = [class_table(runs[0]), unit_table(runs[0])]
        if runs[0].activity:
            tables.append(activity_table(runs[0], args.period_ns))
    else:
        tables = [class_diff(*runs), unit_diff(*runs)]
        if runs[0].activity:
            tables.append(activity_diff(*runs, args.period_ns))
    print("\n".join(table.rst() if args.rst else table.text() for table in tables), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
