#!/usr/bin/env python3
# SLVT share of a netlist or DEF

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
CELL_RE = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_RE = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule", "supply0", "supply1"}


class CheckError(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Collect the cell of every instance of a Verilog netlist
def verilog_cells(text, top):
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise CheckError("no module in the netlist")
    if top is None:
        if len(modules) > 1:
            raise CheckError(f"{len(modules)} modules in the netlist, name one with --top")
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"module {top} is not in the netlist")
    cells = []
    body = modules[top]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(")"):
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not match:
            word = statement.split()[0]
            if word in KEYWORDS or statement.startswith(("//", "/*", "(")):
                continue
            raise CheckError(f"unparsed statement in {top}: {statement[:80]}")
        if match.group(1) in KEYWORDS:
            continue
        cells.append(match.group(1))
    return top, cells


# Collect the cell of every component of a DEF
def def_cells(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("no COMPONENTS section in the DEF")
    declared = int(section.group(1))
    cells = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise CheckError(f"unparsed component: {entry[:80]}")
        cells.append(match.group(2))
    if len(cells) != declared:
        raise CheckError(f"the DEF declares {declared} components and lists {len(cells)}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    return (design.group(1) if design else "?"), cells


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of the cells of a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist (.v, .v.gz) or DEF (.def, .def.gz)")
    parser.add_argument("--top", help="module to count in a netlist of several")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
        name = args.design[:-3] if args.design.endswith(".gz") else args.design
        print(f"vt: reading {args.design}", flush=True)
        if name.endswith(".def"):
            top, cells = def_cells(text)
        else:
            top, cells = verilog_cells(text, args.top)

        # Count standard cells by threshold, without physical-only cells and macros
        flavours = Counter()
        physical = 0
        macros = Counter()
        for cell in cells:
            match = CELL_RE.match(cell)
            if not match:
                macros[cell] += 1
            elif PHYSICAL_RE.match(match.group(1)):
                physical += 1
            else:
                flavours[match.group(2)] += 1
        counted = sum(flavours.values())
        if counted == 0:
            raise CheckError(f"no standard cell in {top}")
        share = 100.0 * flavours["SL"] / counted
        print(f"vt: {top}: {len(cells)} instances, {counted} standard cells counted, "
              f"{physical} tap, filler and decap cells and {sum(macros.values())} macros left out", flush=True)
        for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
            if flavours[flavour] or flavour != "SRAM":
                print(f"vt: {label:5} {flavours[flavour]:7d} {100.0 * flavours[flavour] / counted:5.1f}%", flush=True)
        for macro, count in sorted(macros.items()):
            print(f"vt: macro {macro} x {count}", flush=True)
        if share > args.limit:
            raise CheckError(f"SLVT share {share:.1f}% is over the limit of {args.limit:.1f}%")
    except CheckError as error:
        print(f"vt: FAIL {error}", flush=True)
        print("VT SHARE FAIL", flush=True)
        return 1
    print(f"vt: SLVT share {share:.1f}% within the limit of {args.limit:.1f}%", flush=True)
    print("VT SHARE PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
