#!/usr/bin/env python3
# Testbench runs on the final netlists

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from datetime import datetime, timezone
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, check_models, kit_cell_models, read_netlist  # noqa: E402
from power_off_check import checkout_state, sha256_of  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "outrigger_tb.sv"
PACKAGE = ROOT / "rtl" / "common" / "ldpc_pkg.sv"
BENCH_TOP = "outrigger_tb"
DESIGN_TOP = "outrigger"
PARTITION = "ldpc_engine"
PARTITION_INSTANCES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
CLK_NS = 0.833

NOTE_RE = re.compile(r"^\[(\d+)\] (\w+): (.*)$")
ERROR_RE = re.compile(r"^\[(\d+)\] ERROR (.*)$")
HEADER_RE = re.compile(r"^outrigger_tb: test (\S+),")

# Bench lines that state a result, as against lines that announce a step
RESULT_RE = re.compile(r"IDCODE|BYPASS|MBIST_STATUS|BIST log|reads bit|start refused|sticky status|"
                       r"packets delivered|cycles after Update-DR|sweep done")


def say(message):
    print(f"netlist bench: {message}", flush=True)


# Give a run a folder name: its plusargs without the plus signs
def run_name(run):
    words = [word.lstrip("+") for word in run.split()]
    return re.sub(r"[^\w=.,-]", "_", ",".join(words))


# Run the simulator, echoing the bench's notes and errors, and stop it after the time-out
def simulate(command, log_path, timeout):
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
        timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if NOTE_RE.match(line) or ERROR_RE.match(line) or line.startswith("BENCH "):
                    print(f"  {line}", flush=True)
            status = process.wait()
        finally:
            timed_out = not timer.is_alive()
            timer.cancel()
    return status, lines, timed_out


# Read the bench's verdict, its result lines, its errors and the last clk cycle that it printed
def read_bench(lines):
    bench = {"verdict": None, "tests": None, "results": [], "errors": [], "cycle": None}
    for line in lines:
        header = HEADER_RE.match(line)
        note = NOTE_RE.match(line)
        error = ERROR_RE.match(line)
        if header:
            bench["tests"] = header.group(1)
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            bench["verdict"] = line.strip()
        elif error:
            bench["errors"].append(line)
            bench["cycle"] = int(error.group(1))
        elif note:
            bench["cycle"] = int(note.group(1))
            if RESULT_RE.search(note.group(3)):
                bench["results"].append(line)
        elif line.startswith("[") and "watchdog" in line:
            bench["errors"].append(line)
    return bench


# Run the bench once and judge it
def bench_run(run, sources, work, simulator, timeout):
    folder = work / run_name(run)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(sources + run.split()) + "\n")
    command = [part.replace("{files}", str(file_list.resolve())).replace("{top}", BENCH_TOP)
               for part in shlex.split(simulator)]
    log_path = folder / "simulation.log"
    say(f"run {run}: {' '.join(command)}")

    start = time.monotonic()
    status, lines, timed_out = simulate(command, log_path, timeout)
    seconds = time.monotonic() - start
    bench = read_bench(lines)
    result = {"run": run, "seconds": seconds, "log": log_path, "bench": bench, "verdict": "FAIL"}

    # Take the first reason that applies, the bench's own errors before its verdict
    wanted = run.split()[0].removeprefix("+test=") if run.startswith("+test=") else None
    if timed_out:
        result["reason"] = f"the simulation ran over {timeout} s and was stopped"
    elif status != 0:
        result["reason"] = f"the simulator exited with {status}"
    elif bench["verdict"] is None:
        result["reason"] = "the bench ended without a verdict"
    elif wanted and bench["tests"] != wanted:
        result["reason"] = f"the bench ran test {bench['tests']}, the run names {wanted}"
    elif bench["errors"]:
        result["reason"] = f"{len(bench['errors'])} bench error(s), the first: {bench['errors'][0]}"
    elif bench["verdict"] != "BENCH PASS":
        result["reason"] = f"the bench printed {bench['verdict']}"
    elif not bench["results"]:
        result["reason"] = "the bench printed no result line"
    else:
        result["verdict"] = "PASS"
        result["reason"] = "BENCH PASS with no error"
    return result


def record_lines(result):
    bench = result["bench"]
    cycles = bench["cycle"]
    simulated = f"{cycles} clk cycles ({cycles * CLK_NS / 1000:.1f} us)" if cycles is not None else "no cycle printed"
    lines = [f"run: {result['run']}",
             f"verdict: {result['verdict']} ({result['reason']})",
             f"simulated: {simulated}, wall time {result['seconds']:.0f} s",
             f"log: {result['log']}"]
    lines += [f"  {line}" for line in bench["results"]]
    lines += [f"  {line}" for line in bench["errors"][:5]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on the netlists of the top and the partition")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top's and the partition's")
    parser.add_argument("--model", action="append", default=[], help="macro model file")
    parser.add_argument("--run", action="append", required=True,
                        help="plusargs of one bench run, for example '+test=jtag' (repeat for more runs)")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_BENCH_SIMULATOR"),
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds that each run may take")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    record = work / "record.txt"
    record.unlink(missing_ok=True)
    started = datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    results = []

    try:
        if not args.simulator or "{files}" not in args.simulator or "{top}" not in args.simulator:
            raise CheckError("no simulator command with {files} and {top} given "
                             "(--simulator or NETLIST_BENCH_SIMULATOR)")
        for path in (BENCH, PACKAGE):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        for run in args.run:
            if not run.split() or not all(word.startswith("+") for word in run.split()):
                raise CheckError(f"run '{run}' is not a list of plusargs")

        # Check that the partition's netlist stands in every engine instance
        modules = read_netlist(args.netlist)
        for name in (DESIGN_TOP, PARTITION):
            if name not in modules:
                raise CheckError(f"module {name} is not in {', '.join(args.netlist)}")
        instances = sorted(instance for instance, cell in modules[DESIGN_TOP]["cells"].items() if cell == PARTITION)
        if instances != PARTITION_INSTANCES:
            raise CheckError(f"{DESIGN_TOP} holds {PARTITION} as {', '.join(instances) or 'nothing'}, "
                             f"expected {', '.join(PARTITION_INSTANCES)}")
        rtl_modules = [name for name in modules if name not in (DESIGN_TOP, PARTITION)]
        if rtl_modules:
            say(f"other modules in the netlists: {', '.join(sorted(rtl_modules)[:8])}")
        used = {cell for module in modules.values() for cell in module["cells"].values()}
        say(f"netlists of {DESIGN_TOP} and {PARTITION}: {len(modules)} module(s), {len(used)} cell types, "
            f"{PARTITION} in {', '.join(PARTITION_INSTANCES)}")
        for path in args.model:
            if not Path(path).is_file():
                raise CheckError(f"macro model {path} is missing")

        # Add the kit's cell models and check that every cell has one
        model_files, defined = kit_cell_models(used, work / "cells")
        for model in args.model:
            defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
        check_models(modules, defined)
        sources = [str(path) for path in model_files] + [str(Path(path).resolve()) for path in args.model]
        sources += [str(PACKAGE)] + [str(Path(path).resolve()) for path in args.netlist] + [str(BENCH)]

        # Run the bench once per run
        for run in args.run:
            result = bench_run(run, sources, work, args.simulator, args.timeout)
            results.append(result)
            say(f"run {run}: {result['verdict']} ({result['reason']}) in {result['seconds']:.0f} s")
    except CheckError as error:
        say(f"FAIL {error}")
        print("NETLIST BENCH FAIL", flush=True)
        return 1

    # Write the record and print it
    commit, changed = checkout_state()
    verdict = "PASS" if all(result["verdict"] == "PASS" for result in results) else "FAIL"
    lines = ["# Testbench runs on netlists, generated by scripts/netlist_bench.py; do not edit",
             f"verdict: {verdict}",
             f"started: {started}"]
    if commit:
        lines.append(f"commit: {commit}, " + (f"{len(changed)} changed tracked files" if changed
                                               else "no uncommitted changes"))
    else:
        lines.append(f"commit: unknown, {changed}")
    lines.append(f"simulator: {args.simulator}")
    lines += [f"netlist: {sha256_of(path)}  {Path(path).resolve()}" for path in args.netlist]
    lines += [f"bench: {sha256_of(BENCH)}  {BENCH}"]
    for result in results:
        lines += [""] + record_lines(result)
    record.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"record written to {record}")
    passed = sum(result["verdict"] == "PASS" for result in results)
    say(f"{passed} of {len(results)} runs passed")
    print(f"NETLIST BENCH {verdict}", flush=True)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
