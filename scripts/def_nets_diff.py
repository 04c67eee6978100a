#!/usr/bin/env python3
# Nets whose routing differs between two DEFs

import argparse
import re
import sys
from pathlib import Path


def say(message):
    print(f"def_nets_diff: {message}", flush=True)


# Read each net's statement of the NETS section, pins and routing apart
def read_nets(path):
    if not Path(path).is_file():
        sys.exit(f"def_nets_diff: DEF {path} is missing")
    text = Path(path).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"def_nets_diff: {path} has no NETS section")
    nets = {}
    for statement in match.group(1).split(" ;\n"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"def_nets_diff: {path}: unparsed net statement: {statement[:80]}")
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[name] = (pins, " ".join(routing.split()))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--out", required=True, help="list of the nets routed again")
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    rerouted = sorted(name for name in set(start) & set(final)
                      if start[name][0] == final[name][0] and start[name][1] != final[name][1])
    say(f"{len(start)} nets in the start, {len(final)} in the final DEF")
    say(f"{len(added)} new nets, {len(removed)} removed, {len(rewired)} with changed pins, "
        f"{len(rerouted)} with the same pins routed again")
    with open(args.out, "w") as handle:
        handle.write(f"# Nets routed again between {args.start} and {args.final}, written by scripts/def_nets_diff.py\n")
        for label, names in (("new", added), ("removed", removed), ("pins", rewired), ("wires", rerouted)):
            for name in names:
                handle.write(f"{label} {name}\n")
    say(f"wrote {args.out}")
    for name in rerouted[:20]:
        say(f"  routed again with the same pins: {name}")


if __name__ == "__main__":
    main()
