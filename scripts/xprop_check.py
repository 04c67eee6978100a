#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, check_models, kit_cell_models, read_netlist, simulate  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"
BENCHES = {"top": ("xprop_top_tb", "outrigger"), "engine": ("xprop_engine_tb", "ldpc_engine")}


def say(message):
    print(f"xprop: {message}", flush=True)


# Read a file list: one source a line, comments and options skipped
def read_file_list(path):
    if not Path(path).is_file():
        raise CheckError(f"file list {path} is missing")
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "//", "+", "-")):
            continue
        files.append(line)
    return files


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--bench", choices=sorted(BENCHES), required=True, help="top or engine")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="file list of the RTL")
    source.add_argument("--netlist", action="append", help="netlist file (repeat for partitions)")
    parser.add_argument("--model", action="append", default=[], help="macro model file")
    parser.add_argument("--substitute", action="append", default=[],
                        help="ORIGINAL=COPY, a source read in place of one of the list")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--simulator", default=os.environ.get("XPROP_SIMULATOR"),
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()

    bench_top, design_top = BENCHES[args.bench]
    try:
        if not args.simulator or "{files}" not in args.simulator or "{top}" not in args.simulator:
            raise CheckError("no simulator command with {files} and {top} given (--simulator or XPROP_SIMULATOR)")
        if not BENCH.is_file():
            raise CheckError(f"testbench {BENCH} is missing")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Collect the design sources, with any substitutes
        if args.rtl:
            design = read_file_list(args.rtl)
            used = set()
            say(f"RTL of {design_top} from {args.rtl}, {len(design)} files")
        else:
            design = list(args.netlist)
            modules = read_netlist(design)
            if design_top not in modules:
                raise CheckError(f"module {design_top} is not in {', '.join(design)}")
            used = {cell for module in modules.values() for cell in module["cells"].values()}
            say(f"netlist of {design_top}: {len(modules)} module(s), {len(used)} cell types")
        substitutes = {}
        for entry in args.substitute:
            original, _, copy = entry.partition("=")
            if not copy or not Path(copy).is_file():
                raise CheckError(f"substitute {entry} names no file")
            substitutes[original] = copy
        for original in substitutes:
            if original not in design:
                raise CheckError(f"substitute for {original}, which is not a source of the design")
        design = [substitutes.get(path, path) for path in design]
        design = [path if Path(path).is_absolute() or Path(path).exists() else str(ROOT / path) for path in design]
        for original, copy in substitutes.items():
            say(f"reading {copy} in place of {original}")
        for path in design + args.model:
            if not Path(path).is_file():
                raise CheckError(f"source {path} is missing")

        # Add the kit's cell models
        model_files, defined = kit_cell_models(used, work / "cells")
        if args.netlist:
            for model in args.model:
                defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
            check_models(modules, defined)
        sources = [str(path) for path in model_files] + [str(Path(path).resolve()) for path in args.model]
        sources += [str(Path(path).resolve()) for path in design] + [str(BENCH)]
        file_list = work / "files.f"
        file_list.write_text("\n".join(sources) + "\n")

        # Simulate and read the bench's verdict
        command = [part.replace("{files}", str(file_list.resolve())).replace("{top}", bench_top)
                   for part in shlex.split(args.simulator)]
        say(f"simulating {bench_top}: {' '.join(command)}")
        log_path = work / "simulation.log"
        status, lines = simulate(command, log_path, args.timeout, "xprop")
        unknown = None
        for line in lines:
            match = re.match(r"XPROP DONE (\d+)", line)
            if match:
                unknown = int(match.group(1))
        if status != 0:
            raise CheckError(f"the simulator exited with {status} (log {log_path})")
        if unknown is None:
            raise CheckError(f"the bench did not reach its end (log {log_path})")
        if unknown:
            raise CheckError(f"{unknown} unknown samples of control outputs after reset")
    except CheckError as error:
        say(f"FAIL {error}")
        print("XPROP FAIL", flush=True)
        return 1
    say("every control output known after reset")
    print("XPROP PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
