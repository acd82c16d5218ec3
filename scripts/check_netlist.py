"""Holds the hand-off netlist to the routed DEF: the same instances and ports, less fill and taps."""

import argparse
import filecmp
import fnmatch
import os
import re
import sys

DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def plain(name):
    """A name as the netlist and DEF both mean it, without their escapes."""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def netlist_contents(path):
    instances = {}
    ports = set()
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] in ("input", "output", "inout"):
                ports.add(words[-1].rstrip(";"))
                continue
            if words[0] in DECLARATIONS or words[0].startswith((".", ")")):
                continue
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                instances[plain(match.group(2))] = match.group(1)
    return instances, ports


def def_contents(path):
    instances = {}
    ports = set()
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                instances[plain(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-" and "SPECIAL" not in words:
                ports.add(re.sub(r"\[\d+\]$", "", plain(words[1])))
            elif words[0] == "NETS":
                break
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--final", required=True, help="the netlist that the equivalence check and gate simulation take")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    patterns = os.environ["FILL_CELLS"].split() + os.environ["TAP_CELL_NAME"].split()
    failures = []

    if not filecmp.cmp(arguments.netlist, arguments.final, shallow=False):
        failures.append(f"{arguments.netlist} differs from {arguments.final}")

    netlist_instances, netlist_ports = netlist_contents(arguments.netlist)
    layout_instances, layout_ports = def_contents(arguments.def_file)
    physical = {name for name, master in layout_instances.items()
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)}
    kept = [name for name, master in netlist_instances.items()
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)]
    if kept:
        failures.append(f"{len(kept)} fill or tap cells in the netlist, first {sorted(kept)[:3]}")
    missing = sorted(set(layout_instances) - physical - set(netlist_instances))
    if missing:
        failures.append(f"{len(missing)} instances of the layout are missing, first {missing[:3]}")
    extra = sorted(set(netlist_instances) - set(layout_instances))
    if extra:
        failures.append(f"{len(extra)} instances are not in the layout, first {extra[:3]}")
    changed = sorted(name for name in set(netlist_instances) & set(layout_instances)
                     if netlist_instances[name] != layout_instances[name])
    if changed:
        failures.append(f"{len(changed)} instances have another cell than in the layout, first {changed[:3]}")
    if netlist_ports != layout_ports:
        failures.append(f"ports differ from the layout's: {sorted(netlist_ports ^ layout_ports)[:5]}")

    macros = sum(1 for master in netlist_instances.values() if master.startswith("fakeram"))
    print(f"{arguments.netlist}: {len(netlist_instances)} instances ({macros} SRAMs) and {len(netlist_ports)} ports; "
          f"the layout has {len(layout_instances)} instances, {len(physical)} of them fill and taps")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"netlist check {'failed' if failures else 'passed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
