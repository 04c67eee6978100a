#!/usr/bin/env python3
"""Cell counts by unit from a hierarchical cell usage report"""

import argparse
import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^=== (\S+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULE_LINE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
LEAF = re.compile(r"_ASAP7_75t_[LRS]+L?$|^fake")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_report(path):
    """Leaf cells, registers and submodule instances of every module section."""
    leaves = defaultdict(int)
    registers = defaultdict(int)
    children = defaultdict(lambda: defaultdict(int))
    module = None
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("=== design hierarchy"):
                module = None
                continue
            match = SECTION.match(line)
            if match:
                module = match.group(1).lstrip("\\")
                continue
            if module is None:
                continue
            match = CELL_LINE.match(line) or SUBMODULE_LINE.match(line)
            if match:
                rows.append((module, int(match.group(1)), match.group(match.lastindex).lstrip("\\")))
    modules = {row[0] for row in rows}
    for module, count, kind in rows:
        if kind in modules:
            children[module][kind] += count
        elif LEAF.search(kind):
            leaves[module] += count
            if REGISTER.match(kind):
                registers[module] += count
    return modules, leaves, registers, children


def instance_counts(top, children):
    """How many times each module section is instantiated under the top."""
    counts = defaultdict(int)

    def visit(module, times):
        counts[module] += times
        for child, number in children[module].items():
            visit(child, times * number)

    visit(top, 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Sum the cells of a hierarchical cell usage report by unit.")
    parser.add_argument("report")
    parser.add_argument("--top", required=True, help="the level's own module, reported as its own logic")
    args = parser.parse_args()
    modules, leaves, registers, children = read_report(args.report)
    if args.top not in modules:
        sys.exit(f"unit_counts: no section for {args.top} in {args.report}")
    times = instance_counts(args.top, children)
    units = defaultdict(lambda: [0, 0, 0])
    for module, number in times.items():
        unit = units[module.split("$")[0].split("__")[0]]
        unit[0] += number
        unit[1] += number * leaves[module]
        unit[2] += number * registers[module]
    print(f"unit_counts: {args.report}, top {args.top}", flush=True)
    print(f"{'unit':20} {'instances':>9} {'cells':>7} {'registers':>9}")
    for name in sorted(units, key=lambda n: -units[n][1]):
        label = f"{name} (own)" if name == args.top else name
        print(f"{label:20} {units[name][0]:9} {units[name][1]:7} {units[name][2]:9}")
    print(f"{'total':20} {'':9} {sum(u[1] for u in units.values()):7} {sum(u[2] for u in units.values()):9}")


if __name__ == "__main__":
    main()
