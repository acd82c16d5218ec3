#!/usr/bin/env python3
"""Reads the batch window from a workload run with the batch monitor and compares it with a configuration."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

WINDOW = re.compile(r"^BATCH window from_ns (\S+) to_ns (\S+), core edges (\d+) to (\d+), (\d+) cycles$", re.M)
MONITOR_EDGES = re.compile(r"^BATCH core edges (\d+),", re.M)
BENCH_EDGES = re.compile(r"^test workload: .*, (\d+) core cycles$", re.M)
MONITOR_FIGURE = re.compile(r"^BATCH cycles_per_visibility_facet (\S+)$", re.M)
BENCH_FIGURE = re.compile(r"^FIGURE cycles_per_visibility_facet (\S+)$", re.M)


def picoseconds(value):
    return round(float(value) * 1000)


def read_config(path, failures):
    try:
        return tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"{path} can't be read: {error}")
        return {}


def without_window(config):
    config = {key: value for key, value in config.items() if key != "name"}
    power = {key: value for key, value in config.get("power", {}).items() if key not in ("from_ns", "to_ns")}
    config.pop("power", None)
    if power:
        config["power"] = power
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="output of the workload run")
    parser.add_argument("config", type=Path, help="sign-off configuration whose [power] window is compared")
    parser.add_argument("--period-ns", type=float, default=0.709, help="core clock period of the run")
    parser.add_argument("--same-as", type=Path, help="configuration that the compared one must equal, "
                        "but for its name and its window")
    args = parser.parse_args()

    text = args.log.read_text()
    failures = []
    if not re.search(r"^BENCH PASS$", text, re.M):
        failures.append("the workload run did not pass, so its window is not trusted")

    windows = WINDOW.findall(text)
    if len(windows) != 1:
        print(f"FAIL {args.log}: expected one batch window line, found {len(windows)}")
        return 1
    from_ns, to_ns, first_edge, last_edge, cycles = windows[0]
    first_edge, last_edge, cycles = int(first_edge), int(last_edge), int(cycles)
    print(f"window from_ns {from_ns} to_ns {to_ns}: core edges {first_edge} to {last_edge}, {cycles} cycles")

    # edges, times and the bench's own counts must tell the same story
    if cycles != last_edge - first_edge:
        failures.append(f"{cycles} cycles, but edges {first_edge} to {last_edge}")
    span_ps = picoseconds(to_ns) - picoseconds(from_ns)
    if abs(span_ps - cycles * round(args.period_ns * 1000)) > 1:
        failures.append(f"window of {span_ps / 1000:.3f} ns is not {cycles} periods of {args.period_ns} ns")
    monitor_edges = MONITOR_EDGES.search(text)
    bench_edges = BENCH_EDGES.search(text)
    if not monitor_edges or not bench_edges or monitor_edges.group(1) != bench_edges.group(1):
        failures.append("the monitor's count of core edges differs from the bench's core cycles")
    else:
        print(f"core edges in the run: {monitor_edges.group(1)} by the monitor and by the bench")
    monitor_figure = MONITOR_FIGURE.search(text)
    bench_figure = BENCH_FIGURE.search(text)
    if not monitor_figure or not bench_figure or float(monitor_figure.group(1)) != float(bench_figure.group(1)):
        failures.append("the monitor's cycles per visibility and facet differ from the bench's figure")
    else:
        print(f"cycles per visibility and facet: {bench_figure.group(1)} by the monitor and by the bench")

    config = read_config(args.config, failures)
    power = config.get("power", {})
    for key, value in (("from_ns", from_ns), ("to_ns", to_ns)):
        stated = power.get(key)
        if not isinstance(stated, (int, float)):
            failures.append(f"{args.config} has no number for [power] {key}")
        elif picoseconds(stated) != picoseconds(value):
            failures.append(f"{args.config} gives [power] {key} = {stated}, the run gives {value}")

    if args.same_as:
        reference = read_config(args.same_as, failures)
        if reference and config and without_window(reference) != without_window(config):
            keys = sorted(set(reference) | set(config))
            differing = [key for key in keys if without_window(reference).get(key) != without_window(config).get(key)]
            failures.append(f"{args.config} differs from {args.same_as} in {', '.join(differing)}")
        elif reference and config:
            print(f"{args.config} equals {args.same_as} but for its name and window")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"window in {args.config} matches the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
