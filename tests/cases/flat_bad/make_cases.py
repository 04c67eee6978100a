#!/usr/bin/env python3
# Bad inputs for flat timing

import argparse
import re
import sys
from pathlib import Path

# Nets taken out of the partition's SPEF for the annotation case
DROPPED_NETS = 40


def fail(message):
    print(f"cases: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write bad inputs for flat timing from good ones")
    parser.add_argument("--spef", required=True, help="routed partition's SPEF at SS")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    args = parser.parse_args()
    source = Path(args.spef)
    if not source.is_file():
        fail(f"SPEF {source} is missing")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Split the SPEF into its header and one block for each net
    text = source.read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.MULTILINE)]
    if len(starts) < 2 * DROPPED_NETS:
        fail(f"{source} holds {len(starts)} nets, the case needs at least {2 * DROPPED_NETS}")
    blocks = [text[start:end] for start, end in zip(starts, starts[1:] + [len(text)])]
    if not all(block.rstrip().endswith("*END") for block in blocks):
        fail(f"{source} has a net block that does not end with *END")

    # Drop every other net of a stretch in the middle
    middle = len(blocks) // 2
    dropped = set(range(middle, middle + 2 * DROPPED_NETS, 2))
    kept = [block for index, block in enumerate(blocks) if index not in dropped]
    target = out / "unannotated_SS.spef"
    target.write_text(text[: starts[0]] + "".join(kept))
    print(f"cases: {target.name} without {len(dropped)} of {len(blocks)} nets of {source.name}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
