#!/usr/bin/env python3
# Bad input for the scan capture check

import argparse
import re
import sys
from pathlib import Path

CHAIN = 0


def fail(message):
    print(f"cases: FAIL {message}", flush=True)
    sys.exit(1)


def data_input(name):
    return re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.D\()([^()]*)(\))", re.S)


def main():
    parser = argparse.ArgumentParser(description="Write a stitched netlist with one flop's data input moved")
    parser.add_argument("--netlist", required=True, help="good stitched netlist of the partition")
    parser.add_argument("--chains", required=True, help="chain list of that netlist")
    parser.add_argument("--out", required=True, help="folder for the bad input")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    chains = Path(args.chains)
    for path in (netlist, chains):
        if not path.is_file():
            fail(f"{path} is missing")

    # Take the flops of one chain in order
    flops = []
    for line in chains.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == str(CHAIN):
            flops.append(re.sub(r"\\(.)", r"\1", fields[1]))
    if len(flops) < 4:
        fail(f"chain {CHAIN} of {chains} has {len(flops)} flops, the case needs 4")

    # Move the data input of a flop from the middle of the chain to the data net of the next flop,
    # skipping pairs that share their data net
    text = netlist.read_text()
    for position in range(len(flops) // 2, len(flops) - 1):
        victim, neighbour = flops[position], flops[position + 1]
        victim_match = data_input(victim).search(text)
        neighbour_match = data_input(neighbour).search(text)
        if not victim_match or not neighbour_match:
            fail(f"no data input of {victim if not victim_match else neighbour} in {netlist}")
        moved_to = neighbour_match.group(2).strip()
        if victim_match.group(2).strip() != moved_to and "'" not in moved_to:
            break
    else:
        fail(f"no flop of chain {CHAIN} has a data net apart from the next one's")
    text = text[:victim_match.start(2)] + moved_to + text[victim_match.end(2):]
    (out / "scan_capture_moved_d.v").write_text(
        f"// {netlist.name} with the data input of {victim} moved to {moved_to}, the data net of {neighbour}, "
        f"written by tests/cases/scan_capture_bad/make_cases.py\n" + text)
    print(f"cases: scan_capture_moved_d.v with the data input of {victim} (chain {CHAIN} flop {position}) moved "
          f"to the data net of {neighbour}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
