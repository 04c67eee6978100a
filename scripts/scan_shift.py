#!/usr/bin/env python3
# Scan shift simulation

import argparse
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
KIT_FLAVOUR = "R"

# Drive and sample points in the shift cycle, as fractions of the period after the rising edge
DRIVE_AT = 0.25
SAMPLE_AT = 0.9


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Read the modules of a netlist: ports, cell instances and assignments
def read_netlist(paths):
    modules = {}
    module_re = re.compile(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", re.M | re.S)
    port_re = re.compile(r"(?:^|(?<=;))\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    instance_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule", "always", "initial"}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} is missing")
        text = Path(path).read_text()
        for match in module_re.finditer(text):
            name, body = match.group(1), match.group(2)
            ports = []
            for direction, msb, lsb, names in port_re.findall(body):
                for port in names.split(","):
                    port = port.strip()
                    if port:
                        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                        ports.append((direction, port, width))
            cells = {}
            pins = {}
            for cell, instance, connections in instance_re.findall(body):
                if cell in keywords:
                    continue
                instance = instance[1:] if instance.startswith("\\") else instance
                cells[instance] = cell
                pins[instance] = dict(pin_re.findall(connections))
            assigns = {}
            for target, driver in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
                assigns.setdefault(net_name(driver), []).append(net_name(target))
            modules[name] = {"ports": ports, "cells": cells, "pins": pins, "assigns": assigns, "file": path}
    return modules


# Read every scan cell of the kit's models: its clock edge, chain output and polarity
def read_scan_cells(model_paths):
    cells = {}
    module_re = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
    arc_re = re.compile(r"\((posedge|negedge)\s+CLK\s*=>\s*\((\w+)\s*\+:\s*(.*?)\)\)\s*=", re.S)
    for path in model_paths:
        for name, ports, body in module_re.findall(Path(path).read_text()):
            if "SI" not in [port.strip() for port in ports.split(",")]:
                continue
            arc = arc_re.search(body)
            if not arc:
                continue
            edge, output, function = arc.groups()
            inverting = "!SI" in function.replace(" ", "")
            cells[name] = {"edge": edge, "output": output, "inverting": inverting}
    return cells


# Read the kit's buffers and inverters, which may stand between the flops of a chain
def read_repeaters(model_paths):
    cells = {}
    module_re = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
    for path in model_paths:
        for name, ports, body in module_re.findall(Path(path).read_text()):
            if sorted(port.strip() for port in ports.split(",")) != ["A", "Y"]:
                continue
            if re.search(r"^\s*not\s*\(", body, re.M):
                cells[name] = 1
            elif re.search(r"^\s*buf\s*\(", body, re.M):
                cells[name] = 0
    return cells


# Copy the kit's models for each threshold flavour that the netlist uses, renamed
def kit_cell_models(netlist_cells, folder):
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for name in KIT_MODEL_FILES:
        path = KIT_CELLS / name
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
        sources.append(path)
    flavours = sorted({match.group(1) for cell in netlist_cells
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    files = list(sources)
    for flavour in flavours:
        if flavour == KIT_FLAVOUR:
            continue
        for source in sources:
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", source.read_text(), flags=re.M | re.S)
            text = re.sub(rf"_ASAP7_75t_{KIT_FLAVOUR}\b", f"_ASAP7_75t_{flavour}", text)
            copy = folder / source.name.replace(f"_{KIT_FLAVOUR}VT_", f"_{flavour}VT_").replace(".v", f"_{flavour}.v")
            copy.write_text(f"// Written by scripts/scan_shift.py from {source.name}, cells renamed to flavour {flavour}\n" + text)
            files.append(copy)
    defined = set()
    for path in files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return files, defined


# Check that every cell of the netlist has a model
def check_models(modules, defined):
    missing = set()
    for module in modules.values():
        missing.update(cell for cell in module["cells"].values() if cell not in defined and cell not in modules)
    if missing:
        raise CheckError(f"no model for {len(missing)} cell(s): {', '.join(sorted(missing)[:8])}")


# Read a chain list: one line a flop, the chain number and the instance name
def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"chain list {path} is missing")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        name = re.sub(r"\\(.)", r"\1", match.group(2))
        chains.setdefault(int(match.group(1)), []).append(name)
    if not chains:
        raise CheckError(f"chain list {path} holds no flop")
    return chains


# Find the cell of a flop, looking into a partition where its name starts with one
def cell_of(modules, module_name, name):
    module = modules[module_name]
    if name in module["cells"]:
        return module["cells"][name]
    if "." in name:
        instance, rest = name.split(".", 1)
        child = module["cells"].get(instance)
        if child in modules:
            return cell_of(modules, child, rest)
    return None


# Give the cycle in which a bit driven in cycle 0 leaves the chain
def chain_latency(edges):
    time = DRIVE_AT
    for edge in edges:
        if edge == "posedge":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time - SAMPLE_AT) + 1


# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
def reach(module, loads, net, scan_cells, repeaters):
    scan_inputs = []
    nets = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        current, inversions, buffers = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.append((current, inversions, buffers))
        for alias in module["assigns"].get(current, []):
            frontier.append((alias, inversions, buffers))
        for instance, pin in loads.get(current, []):
            cell = module["cells"][instance]
            if pin == "SI" and cell in scan_cells:
                scan_inputs.append((instance, inversions, buffers))
            elif pin == "A" and cell in repeaters:
                output = module["pins"][instance].get("Y")
                if output:
                    frontier.append((net_name(output), inversions + repeaters[cell], buffers + 1))
    return scan_inputs, nets


# Check that the netlist connects each listed chain in the listed order, and count its inverters
def trace_chain(module, loads, chain, flops, scan_cells, repeaters):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    inverters = 0
    buffers = 0
    for position, flop in enumerate(flops):
        scan_inputs, _ = reach(module, loads, net, scan_cells, repeaters)
        if [entry[0] for entry in scan_inputs] != [flop]:
            found = ", ".join(entry[0] for entry in scan_inputs) or "no scan input"
            source = "the scan input port" if position == 0 else f"flop {position - 1}"
            raise CheckError(f"flop {position} of the list is {flop}, the netlist connects {source} to {found}")
        inverters += scan_inputs[0][1]
        buffers += scan_inputs[0][2]
        cell = module["cells"][flop]
        net = net_name(module["pins"][flop].get(scan_cells[cell]["output"], ""))
    scan_inputs, nets = reach(module, loads, net, scan_cells, repeaters)
    ends = [entry for entry in nets if entry[0] == end]
    if not ends:
        raise CheckError(f"the last listed flop does not reach {end}")
    if scan_inputs:
        raise CheckError(f"the last listed flop also drives the scan input of {scan_inputs[0][0]}")
    return inverters + ends[0][1], buffers + ends[0][2]


def trace_chains(module, chains, scan_cells, repeaters, skip, label=""):
    loads = {}
    for instance, pins in module["pins"].items():
        for pin, net in pins.items():
            loads.setdefault(net_name(net), []).append((instance, pin))
    inverters = {}
    faults = {}
    for chain in sorted(chains):
        if chain in skip:
            say(f"{label}chain {chain}: traced inside its partition only, simulated across the top")
            continue
        try:
            inverters[chain], buffers = trace_chain(module, loads, chain, chains[chain], scan_cells, repeaters)
        except CheckError as error:
            faults[chain] = str(error)
            say(f"{label}chain {chain} FAIL in the netlist: {error}")
            continue
        say(f"{label}chain {chain}: the netlist connects the {len(chains[chain])} listed flops in order, "
            f"through {buffers} buffers and inverters ({inverters[chain]} inverting)")
    return inverters, faults


def plan_chains(modules, top, chains, scan_cells, inverters):
    plan = []
    for chain in sorted(chains):
        flops = chains[chain]
        edges = []
        inversions = 0
        for flop in flops:
            cell = cell_of(modules, top, flop)
            if cell is None:
                raise CheckError(f"chain {chain}: flop {flop} is not in the netlist")
            if cell not in scan_cells:
                raise CheckError(f"chain {chain}: {flop} is a {cell}, which has no scan input")
            edges.append(scan_cells[cell]["edge"])
            inversions += scan_cells[cell]["inverting"]
        latency = chain_latency(edges)
        inversions += inverters.get(chain, 0)
        plan.append({"chain": chain, "flops": len(flops), "latency": latency, "invert": inversions % 2})
        say(f"chain {chain}: {len(flops)} flops, {inversions} inversions, "
            f"expected back after {latency} cycles{' inverted' if inversions % 2 else ''}")
    return plan


# Tell whether a pattern could come back earlier, later or inverted and still look right; the
# chain holds zeros ahead of the pattern and after it, because scan_in rests at 0
def pattern_is_unique(bits):
    length = len(bits)
    if len(set(bits)) < 2:
        return False
    text = "".join(str(bit) for bit in bits)
    for flip in (0, 1):
        stream = "".join(str(bit ^ flip) for bit in [0] * length + bits + [0] * length)
        place = stream.find(text)
        while place != -1:
            if place != length or flip:
                return False
            place = stream.find(text, place + 1)
    return True


# Give a chain its pattern of twice its length (8 bits at least): alternating bits, then a walking
# one at a place of the chain's own
def chain_pattern(number, latency):
    half = max(latency, 4)
    alternating = [(bit + number) % 2 for bit in range(half)]
    for offset in range(half):
        place = (number + offset) % half
        bits = alternating + [int(bit == place) for bit in range(half)]
        if pattern_is_unique(bits):
            return bits
    state = 0xACE1 ^ number
    bits = []
    for _ in range(2 * half):
        bits.append(state & 1)
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
    if pattern_is_unique(bits):
        return bits
    raise CheckError(f"chain {number}: no pattern of {2 * half} bits tells its length apart")


def write_plan(plan, path):
    count = len(plan)
    patterns = [chain_pattern(entry["chain"], entry["latency"]) for entry in plan]
    lengths = [len(bits) for bits in patterns]
    cycles = max(entry["latency"] + length for entry, length in zip(plan, lengths)) + max(lengths) + 8
    width = max(lengths)
    values = []
    for bits in patterns:
        value = sum(bit << place for place, bit in enumerate(bits))
        values.append(f"{width}'h{value:x}")
    latency = ", ".join(str(entry["latency"]) for entry in plan)
    flops = ", ".join(str(entry["flops"]) for entry in plan)
    invert = ", ".join(str(entry["invert"]) for entry in plan)
    number = ", ".join(str(entry["chain"]) for entry in plan)
    length = ", ".join(str(value) for value in lengths)
    pattern_lines = ",\n    ".join(values)
    path.write_text(f"""// Scan chain plan, written by scripts/scan_shift.py

package scan_plan_pkg;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int PATTERN_BITS = {width};
  localparam real DRIVE_AT = {DRIVE_AT};
  localparam real SAMPLE_AT = {SAMPLE_AT};
  localparam int NUMBER [CHAINS] = '{{{number}}};
  localparam int FLOPS [CHAINS] = '{{{flops}}};
  localparam int LATENCY [CHAINS] = '{{{latency}}};
  localparam bit INVERT [CHAINS] = '{{{invert}}};
  localparam int LENGTH [CHAINS] = '{{{length}}};
  localparam bit [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{{
    {pattern_lines}
  }};
endpackage
""")
    return cycles


# Write the harness around the netlist: every other input held at 0, every output open
def write_harness(module, top, clocks, chain_count, path):
    ports = {name: (direction, width) for direction, name, width in module["ports"]}
    for needed in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if needed not in ports:
            raise CheckError(f"{top} has no port {needed}")
    if ports["scan_in"][1] != chain_count or ports["scan_out"][1] != chain_count:
        raise CheckError(f"{top} has {ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} scan outputs, "
                         f"the chain list {chain_count} chains")
    found_clocks = [clock for clock in clocks if clock in ports]
    if not found_clocks:
        raise CheckError(f"{top} has none of the clocks {', '.join(clocks)}")
    connections = []
    for direction, name, width in module["ports"]:
        if name in found_clocks:
            value = "shift_clk"
        elif name in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    say(f"harness: {top} with {', '.join(found_clocks)} on the shift clock, {len(module['ports'])} ports")
    path.write_text(f"""// Scan shift harness of {top}, written by scripts/scan_shift.py

module scan_dut (
  input  logic shift_clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [{chain_count - 1}:0] scan_in,
  output logic [{chain_count - 1}:0] scan_out
);

  {top} dut (
{(","+chr(10)).join(connections)}
  );

endmodule
""")


# Run the simulator, echoing the bench's own progress lines, and stop it after the time-out
def simulate(command, log_path, timeout, prefix):
    say_line = f"{prefix}:"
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
                lines.append(line.rstrip("\n"))
                if line.startswith(say_line):
                    print(line, end="", flush=True)
            status = process.wait()
        finally:
            timed_out = not timer.is_alive()
            timer.cancel()
    if timed_out:
        raise CheckError(f"the simulation ran over {timeout} s and was stopped (log {log_path})")
    return status, lines


def run_simulator(command, log_path, timeout):
    say(f"simulating: {' '.join(command)}")
    status, lines = simulate(command, log_path, timeout, "scan")
    chains = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+) (PASS|FAIL)", line)
        if match:
            chains[int(match.group(1))] = match.group(2)
    done = any(line.startswith("SCAN DONE") for line in lines)
    return status, chains, done


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file (repeat for partitions)")
    parser.add_argument("--top", required=True, help="module of the netlist under test")
    parser.add_argument("--chains", required=True, help="chain list of the top module")
    parser.add_argument("--partition-chains", help="chain list of the partition whose chains the top passes through")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE[:FIRST], a partition instance and the top's scan bit of its chain 0 "
                             "(by default the bit after the last chain so far)")
    parser.add_argument("--model", action="append", default=[], help="macro model file")
    parser.add_argument("--clock", action="append", default=None, help="clock port driven at the shift period")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    parser.add_argument("--no-trace", action="store_true", help="simulate only, without tracing the chains")
    args = parser.parse_args()

    failed_chains = None
    chains = {}
    try:
        if not args.simulator or "{files}" not in args.simulator or "{top}" not in args.simulator:
            raise CheckError("no simulator command with {files} and {top} given (--simulator or SCAN_SIMULATOR)")
        if not BENCH.is_file():
            raise CheckError(f"testbench {BENCH} is missing")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Read the netlist and the kit's models
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise CheckError(f"module {args.top} is not in {', '.join(args.netlist)}")
        used = {cell for module in modules.values() for cell in module["cells"].values()}
        model_files, defined = kit_cell_models(used, work / "cells")
        for model in args.model:
            if not Path(model).is_file():
                raise CheckError(f"macro model {model} is missing")
            defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
        check_models(modules, defined)
        scan_cells = read_scan_cells(model_files)
        repeaters = read_repeaters(model_files)
        say(f"read {len(modules)} module(s), {len(used)} cell types, {len(scan_cells)} scan cells in the models")

        # Read the chains, with the partition chains that the top passes through
        chains = read_chains(args.chains)
        say(f"read {sum(len(flops) for flops in chains.values())} flops in {len(chains)} chains from {args.chains}")
        age = Path(args.chains).stat().st_mtime - Path(args.netlist[0]).stat().st_mtime
        if abs(age) > 60:
            say(f"note: the chain list is {abs(age) / 60:.0f} minutes {'newer' if age > 0 else 'older'} "
                f"than {args.netlist[0]}, so the two may come from different runs")
        passed_through = {}
        if args.partition:
            if not args.partition_chains:
                raise CheckError("--partition needs --partition-chains")
            inner = read_chains(args.partition_chains)
            inner_traces = {}
            for entry in args.partition:
                match = re.fullmatch(r"([^:]+)(?::(\d+))?", entry)
                if not match:
                    raise CheckError(f"unparsed partition entry {entry}")
                instance = match.group(1)
                first = int(match.group(2)) if match.group(2) else max(chains) + 1
                partition = modules[args.top]["cells"].get(instance)
                if partition not in modules:
                    raise CheckError(f"{args.top} has no instance {instance} of a partition in the netlists")

                # Trace the partition's own chains once, for their inverters
                if partition not in inner_traces and not args.no_trace:
                    say(f"tracing the chains of {partition}")
                    inner_traces[partition] = trace_chains(modules[partition], inner, scan_cells, repeaters, set(),
                                                           f"{partition} ")
                inner_inverters, inner_faults = inner_traces.get(partition, ({}, {}))
                for chain, flops in inner.items():
                    if first + chain in chains:
                        raise CheckError(f"scan bit {first + chain} of {instance} is already a chain of the top")
                    chains[first + chain] = [f"{instance}.{flop}" for flop in flops]
                    passed_through[first + chain] = (inner_inverters.get(chain, 0), inner_faults.get(chain))
                say(f"passed through {len(inner)} chains of {instance} at scan bits {first} to {first + len(inner) - 1}")
        expected = set(range(max(chains) + 1))
        if set(chains) != expected:
            raise CheckError(f"chains {', '.join(str(chain) for chain in sorted(expected - set(chains)))} have no flop")

        # Trace the chains in the netlist, then write the plan and the harness and simulate
        if args.no_trace:
            say("chains not traced in the netlist (--no-trace), simulated only")
            inverters, faults = {}, {}
        else:
            inverters, faults = trace_chains(modules[args.top], chains, scan_cells, repeaters, passed_through)
            for chain, (inner_inverters, inner_fault) in passed_through.items():
                inverters[chain] = inner_inverters
                if inner_fault:
                    faults[chain] = inner_fault
        plan = plan_chains(modules, args.top, chains, scan_cells, inverters)
        cycles = write_plan(plan, work / "scan_plan_pkg.sv")
        write_harness(modules[args.top], args.top, args.clock or ["clk", "tck"], len(plan), work / "scan_dut.sv")
        file_list = work / "files.f"
        sources = [str(path) for path in model_files] + [str(Path(model).resolve()) for model in args.model]
        sources += [str(Path(path).resolve()) for path in args.netlist]
        sources += [str(work.resolve() / "scan_plan_pkg.sv"), str(work.resolve() / "scan_dut.sv"), str(BENCH)]
        file_list.write_text("\n".join(sources) + "\n")
        say(f"shifting {cycles} cycles at the shift period")
        command = [part.replace("{files}", str(file_list.resolve())).replace("{top}", "scan_shift_tb")
                   for part in shlex.split(args.simulator)]
        status, results, done = run_simulator(command, work / "simulation.log", args.timeout)

        # Judge every chain on its connections and its shift
        failed_chains = [entry["chain"] for entry in plan
                         if results.get(entry["chain"]) != "PASS" or entry["chain"] in faults]
        for entry in plan:
            if entry["chain"] not in results:
                say(f"chain {entry['chain']} FAIL: the bench gave no result")
        passed = len(plan) - len(failed_chains)
        say(f"{passed} passed, {len(failed_chains)} failed")
        if status != 0:
            raise CheckError(f"the simulator exited with {status} (log {work / 'simulation.log'})")
        if not done:
            raise CheckError("the bench did not reach its end")
        if failed_chains:
            raise CheckError(f"chains {', '.join(str(chain) for chain in failed_chains)} failed")
    except CheckError as error:
        if failed_chains is None:
            say(f"0 passed, {len(chains)} failed")
        say(f"FAIL {error}")
        print("SCAN SHIFT FAIL", flush=True)
        return 1
    print("SCAN SHIFT PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
