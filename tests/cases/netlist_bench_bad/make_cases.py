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

    # Find the single cell that drives the TAP output, a buffer or an inverter
    drivers = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\(([^;]*?\.Y\(\s*" + PORT + r"\s*\)[^;]*?)\);", text, re.M))
    if len(drivers) != 1:
        fail(f"{len(drivers)} cells drive {PORT} in {netlist}, the case needs exactly 1")
    driver = drivers[0]
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", driver.group(3)))
    if not driver.group(1).startswith(("BUF", "INV")) or sorted(pins) != ["A", "Y"]:
        fail(f"{PORT} is driven by a {driver.group(1)} with pins {', '.join(sorted(pins))}, not a buffer or inverter")

    # Tie its input low, so that every TAP scan shifts out a constant
    tied = f" {driver.group(1)} {driver.group(2)} (.A(1'b0),\n    .Y({PORT}));"
    text = text[:driver.start()] + tied + text[driver.end():]
    (out / "netlist_bench_tied_tdo.v").write_text(f"// {netlist.name} with the input of {driver.group(2)} ({PORT}) "
                                                  f"tied low, written by tests/cases/netlist_bench_bad/make_cases.py\n"
                                                  + text)
    print(f"cases: netlist_bench_tied_tdo.v with {driver.group(2)} ({PORT}) tied low, it was driven by {pins['A']}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
