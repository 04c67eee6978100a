#!/usr/bin/env python3
# Bad inputs for the netlist checks

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# Register whose reset is taken out for the four-state case, and the file that holds it
RESET_FILE = "rtl/top/egress.sv"
RESET_LINE = "out_last <= 1'b0;"


def fail(message):
    print(f"cases: FAIL {message}", flush=True)
    sys.exit(1)


def read_chain_lines(path):
    if not path.is_file():
        fail(f"chain list {path} is missing")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    chains = {}
    for line in lines:
        chain, name = line.split(None, 1)
        chains.setdefault(int(chain), []).append(name)
    return lines, chains


def main():
    parser = argparse.ArgumentParser(description="Write bad inputs for the netlist checks from good ones")
    parser.add_argument("--chains", help="good chain list of the partition")
    parser.add_argument("--netlist", help="good stitched netlist of the partition, from the same run")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Take one register's reset out of a copy of the RTL
    source = ROOT / RESET_FILE
    rtl = source.read_text().splitlines(keepends=True)
    kept = [line for line in rtl if line.strip() != RESET_LINE]
    if len(kept) != len(rtl) - 1:
        fail(f"{RESET_FILE} holds {len(rtl) - len(kept)} lines '{RESET_LINE}', the case needs exactly 1")
    (out / source.name).write_text("".join(kept))
    print(f"cases: {source.name} without '{RESET_LINE}'", flush=True)
    if not args.chains and not args.netlist:
        return 0
    if not args.chains or not args.netlist:
        fail("--chains and --netlist go together")

    lines, chains = read_chain_lines(Path(args.chains))
    if len(chains) < 4:
        fail(f"{args.chains} has {len(chains)} chains, the cases need 4")

    # Drop one flop of chain 3 from the list, so that the list gives a wrong length
    dropped = chains[3][len(chains[3]) // 2]
    short = [line for line in lines if line != f"3 {dropped}"]
    (out / "scan_short_chain.txt").write_text("\n".join(short) + "\n")
    print(f"cases: scan_short_chain.txt without {dropped} of chain 3", flush=True)

    # Exchange the numbers of chains 1 and 2, which are equally long
    swapped = []
    for line in lines:
        chain, name = line.split(None, 1)
        chain = {"1": "2", "2": "1"}.get(chain, chain)
        swapped.append(f"{chain} {name}")
    (out / "scan_swapped_chains.txt").write_text("\n".join(swapped) + "\n")
    print("cases: scan_swapped_chains.txt with chains 1 and 2 exchanged", flush=True)

    # Tie the scan input of one flop of chain 5 low in a copy of the netlist, which breaks the chain
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    victim = re.sub(r"\\(.)", r"\1", chains[5][len(chains[5]) // 2])
    text = netlist.read_text()
    instance = re.compile(r"(\s\\?" + re.escape(victim) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>1'b0\3", text, count=1)
    if count != 1:
        fail(f"no scan input of {victim} in {netlist}")
    (out / "scan_broken_chain.v").write_text(f"// {netlist.name} with the scan input of {victim} tied low, "
                                             f"written by tests/cases/checks_bad/make_cases.py\n" + text)
    print(f"cases: scan_broken_chain.v with the scan input of {victim} (chain 5) tied low", flush=True)

    # Leave the scan input of one flop of chain 7 open, so that an unknown value enters the chain
    victim = re.sub(r"\\(.)", r"\1", chains[7][len(chains[7]) // 2])
    instance = re.compile(r"(\s\\?" + re.escape(victim) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>\3", netlist.read_text(), count=1)
    if count != 1:
        fail(f"no scan input of {victim} in {netlist}")
    (out / "scan_open_input.v").write_text(f"// {netlist.name} with the scan input of {victim} open, "
                                           f"written by tests/cases/checks_bad/make_cases.py\n" + text)
    print(f"cases: scan_open_input.v with the scan input of {victim} (chain 7) open", flush=True)

    # Leave the data input of the st_idle register open in a copy of the netlist
    register = re.compile(r"(\s\\?[\w.\[\]]*st_idle\$_DFF\w*\s*\([^;]*?\.D\()([^()]*)(\))", re.S)
    text, count = register.subn(r"\g<1>\3", netlist.read_text(), count=1)
    if count != 1:
        fail(f"no st_idle register in {netlist}")
    (out / "xprop_open_input.v").write_text(f"// {netlist.name} with the data input of the st_idle register open, "
                                            f"written by tests/cases/checks_bad/make_cases.py\n" + text)
    print("cases: xprop_open_input.v with the data input of the st_idle register open", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
