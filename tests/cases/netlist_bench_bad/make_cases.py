#!/usr/bin/env python3
# Bad inputs for the netlist bench check

import argparse
import re
import sys
from pathlib import Path

PORT = "tdo"


def fail(message):
    print(f"cases: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write bad inputs for the netlist bench check from good ones")
    parser.add_argument("--netlist", required=True, help="good netlist of the top")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    text = netlist.read_text()

    # Find the single cell that drives the TAP output, a buffer, an inverter or a two-input gate
    drivers = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\(([^;]*?\.Y\(\s*" + PORT + r"\s*\)[^;]*?)\);", text, re.M))
    if len(drivers) != 1:
        fail(f"{len(drivers)} cells drive {PORT} in {netlist}, the case needs exactly 1")
    driver = drivers[0]
    cell = driver.group(1)
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", driver.group(3)))
    if cell.startswith(("BUF", "INV")) and sorted(pins) == ["A", "Y"]:
        ties = {"A": "1'b0"}
    elif cell.startswith(("AND2", "NAND2")) and sorted(pins) == ["A", "B", "Y"]:
        ties = {"A": "1'b0", "B": pins["B"]}
    elif cell.startswith(("OR2", "NOR2")) and sorted(pins) == ["A", "B", "Y"]:
        ties = {"A": "1'b1", "B": pins["B"]}
    else:
        fail(f"{PORT} is driven by a {cell} with pins {', '.join(sorted(pins))}, "
             f"not a buffer, an inverter or a two-input AND, NAND, OR or NOR")

    # Tie an input to its controlling value, so that every TAP scan shifts out a constant
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in ties.items())
    tied = f" {cell} {driver.group(2)} ({connections},\n    .Y({PORT}));"
    text = text[:driver.start()] + tied + text[driver.end():]
    (out / "netlist_bench_tied_tdo.v").write_text(f"// {netlist.name} with input A of {driver.group(2)} ({PORT}) "
                                                  f"tied to {ties['A']}, written by "
                                                  f"tests/cases/netlist_bench_bad/make_cases.py\n" + text)
    print(f"cases: netlist_bench_tied_tdo.v with input A of {driver.group(2)} ({PORT}) tied to {ties['A']}, "
          f"it was driven by {pins['A']}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
