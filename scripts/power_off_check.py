#!/usr/bin/env python3
# Four-state power-off check

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, check_models, kit_cell_models, read_netlist, read_repeaters, simulate  # noqa: E402
from xprop_check import read_file_list  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "power" / "power_off_tb.sv"
PACKAGE = ROOT / "rtl" / "common" / "ldpc_pkg.sv"
BENCH_TOP = "power_off_tb"
DESIGN_TOP = "outrigger"
PARTITION = "ldpc_engine"
PARTITION_INSTANCES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
REGFILE = "fakeregfile_128x64"
MODULE_RE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)


def say(message):
    print(f"power: {message}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Find the kit's sequential cells: whether each has a notifier, and its output pin
def sequential_cells(model_files):
    cells = {}
    for path in model_files:
        for name, body in MODULE_RE.findall(Path(path).read_text()):
            if re.search(r"^\s*altos_\w+\s*\(", body, re.M):
                notifier = re.search(r"^\s*reg\s+notifier\s*;", body, re.M) is not None
                output = re.search(r"^\s*output\s+(\w+)\s*;", body, re.M)
                cells[name] = (notifier, output.group(1) if output else None)
    return cells


# Give a netlist instance name as a hierarchical name component
def component(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Find the port buffer of every partition input bit but the clock, whose output the bench forces unknown
def input_buffers(module, repeaters, clock):
    loads = {}
    for instance, pins in module["pins"].items():
        for pin, net in pins.items():
            loads.setdefault(net.strip(), []).append((instance, pin))
    buffers = []
    unloaded = []
    for direction, name, width in module["ports"]:
        if direction != "input" or name == clock:
            continue
        for index in range(width):
            net = name if width == 1 else f"{name}[{index}]"
            found = loads.get(net, [])
            if not found:
                unloaded.append(net)
                continue
            if len(found) != 1 or found[0][1] != "A" or module["cells"][found[0][0]] not in repeaters:
                cells = ", ".join(f"{instance}.{pin}" for instance, pin in found)
                raise CheckError(f"input {net} of {PARTITION} drives {cells}, not a single port buffer")
            buffers.append(found[0][0])
    return buffers, unloaded


# Read the RTL modules: the body of each without comments
def read_rtl(files):
    modules = {}
    for path in files:
        for name, body in MODULE_RE.findall(strip_comments(Path(path).read_text())):
            modules[name] = body
    return modules


# Give the module types under a root, and the kit cells that they instantiate
def rtl_tree(modules, root, kit_cells):
    types = []
    cells = set()
    pending = [root]
    while pending:
        name = pending.pop()
        if name in types:
            continue
        types.append(name)
        for child in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|[A-Za-z_]\w*\s*\()", modules[name], re.M):
            if child in modules:
                pending.append(child)
            elif child in kit_cells:
                cells.add(child)
    return types, cells


# Give the names declared in a stretch of a module body, each with its enumeration type or None
def declared_names(text, enum_types=()):
    names = {}
    kinds = ["logic", "reg", "bit"] + list(enum_types)
    pattern = r"(?:^|[;(,])\s*(?:input|output|inout)?\s*(" + "|".join(kinds) + r")\b([^;()]*)"
    for kind, declaration in re.findall(pattern, text, re.M):
        declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
        for name in re.findall(r"[A-Za-z_]\w*", declaration):
            names[name] = kind if kind in enum_types else None
    return names


# Cut a body into its text outside every begin-end block and its outermost blocks
def split_blocks(body):
    outside = []
    blocks = []
    depth = 0
    position = 0
    for token in re.finditer(r"\b(begin|end)\b", body):
        if token.group(1) == "begin":
            if depth == 0:
                outside.append(body[position:token.start()])
                position = token.start()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                blocks.append((position, body[position:token.end()]))
                position = token.end()
    outside.append(body[position:])
    return "".join(outside), blocks


# Find a module's registers by the names that its nonblocking assignments write, as hierarchical names
# below the module, with the registers of a counted generate loop given once for each pass
def rtl_registers(body):
    outside, blocks = split_blocks(body)
    enum_types = re.findall(r"typedef\s+enum\b[^{;]*\{[^}]*\}\s*(\w+)\s*;", body)
    declared = declared_names(outside, enum_types)
    scopes = {name: [(name, kind)] for name, kind in declared.items()}
    loop_re = re.compile(r"for\s*\(\s*genvar\s+\w+\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*$")
    for start, block in blocks:
        loop = loop_re.search(body[:start])
        label = re.match(r"begin\s*:\s*(\w+)", block)
        if not loop or not label:
            continue
        inner, _ = split_blocks(block[len(label.group(0)):-len("end")])
        for name, kind in declared_names(inner, enum_types).items():
            scopes.setdefault(name, [(f"{label.group(1)}[{index}].{name}", kind)
                                     for index in range(int(loop.group(1)), int(loop.group(2)))])
    assigned = []
    for name in re.findall(r"^\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", body, re.M):
        if name not in assigned and name not in {"if", "else", "begin", "end", "case", "for"}:
            assigned.append(name)
    kept = [path for name in assigned if name in scopes for path in scopes[name]]
    return kept, [name for name in assigned if name not in scopes]


# Write the probes, forces and counts that make the partition state unknown in this run
def write_state_file(path, mode, cell_binds, rtl_scopes, buffers, flops):
    lines = [f"// Partition state of the {mode} run, written by scripts/power_off_check.py", ""]
    for cell in sorted(cell_binds):
        lines.append(f"bind {cell} power_off_cell_state power_off_state (.notifier(notifier));")
    for module, registers in rtl_scopes.items():
        lines += ["", f"module power_off_rtl_{module};", "", "  bit active;", "",
                  "  initial begin",
                  "    active = power_off_tb.in_partition($sformatf(\"%m\"));",
                  "    if (active) power_off_tb.rtl_scopes++;",
                  "  end", "",
                  "  always @(power_off_tb.scramble) begin",
                  "    if (active) begin"]
        # An enumeration takes the unknown value only through a cast to its type
        lines += [f"      {module}.{register} = {module}.{kind}'('x);" if kind else f"      {module}.{register} = 'x;"
                  for register, kind in registers]
        lines += ["    end", "  end", "", "endmodule", "",
                  f"bind {module} power_off_rtl_{module} power_off_state ();"]
    pins = [f"power_off_tb.dut.{engine}.{component(buffer)}.Y" for engine in PARTITION_INSTANCES for buffer in buffers]
    outputs = [f"power_off_tb.dut.{engine}.{component(flop)}.{pin}"
               for engine in PARTITION_INSTANCES for flop, pin in flops]
    lines += ["", "module power_off_inputs;", "", f"  localparam int FLOPS = {len(outputs)};", "",
              "  task automatic force_all();"]
    lines += [f"    force {pin} = 1'bx;" for pin in pins]
    lines += ["  endtask", "", "  task automatic release_all();"]
    lines += [f"    release {pin};" for pin in pins]
    lines += ["  endtask", "", "  function automatic int known_flops();", "    int known;", "    known = 0;"]
    lines += [f"    if (!$isunknown({output})) known++;" for output in outputs]
    lines += ["    return known;", "  endfunction", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power the engines off with their outputs unknown and check the top")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="file list of the RTL of the top")
    source.add_argument("--netlist", action="append", help="netlist file, the top's and the partition's")
    parser.add_argument("--model", action="append", default=[], help="macro model file")
    parser.add_argument("--substitute", action="append", default=[],
                        help="ORIGINAL=COPY, a source read in place of one of the list")
    parser.add_argument("--case", default="basic", help="vector case of tests/cases")
    parser.add_argument("--down-after", type=int, default=5,
                        help="the codeword whose first beat raises pmc_down_req, counted from 0")
    parser.add_argument("--off-cycles", type=int, default=400, help="cycles with the rail off")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--simulator", default=os.environ.get("POWER_OFF_SIMULATOR"),
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    args = parser.parse_args()

    try:
        if not args.simulator or "{files}" not in args.simulator or "{top}" not in args.simulator:
            raise CheckError("no simulator command with {files} and {top} given (--simulator or POWER_OFF_SIMULATOR)")
        for path in (BENCH, PACKAGE):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        for suffix in ("in.hex", "exp.hex"):
            if not (ROOT / "tests" / "cases" / f"{args.case}.{suffix}").is_file():
                raise CheckError(f"vector file tests/cases/{args.case}.{suffix} is missing")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Collect the design sources, with any substitutes
        if args.rtl:
            design = read_file_list(args.rtl)
            say(f"RTL of {DESIGN_TOP} from {args.rtl}, {len(design)} files")
        else:
            design = list(args.netlist)
            modules = read_netlist(design)
            for name in (DESIGN_TOP, PARTITION):
                if name not in modules:
                    raise CheckError(f"module {name} is not in {', '.join(design)}")
            instances = sorted(instance for instance, cell in modules[DESIGN_TOP]["cells"].items() if cell == PARTITION)
            if instances != PARTITION_INSTANCES:
                raise CheckError(f"{DESIGN_TOP} holds {PARTITION} as {', '.join(instances) or 'nothing'}, "
                                 f"the bench forces {', '.join(PARTITION_INSTANCES)}")
            used = {cell for module in modules.values() for cell in module["cells"].values()}
            say(f"netlist of {DESIGN_TOP}: {len(modules)} module(s), {len(used)} cell types")
        substitutes = {}
        for entry in args.substitute:
            original, _, copy = entry.partition("=")
            if not copy or not Path(copy).is_file():
                raise CheckError(f"substitute {entry} names no file")
            if original not in design:
                raise CheckError(f"substitute for {original}, which is not a source of the design")
            substitutes[original] = copy
            say(f"reading {copy} in place of {original}")
        design = [substitutes.get(path, path) for path in design]
        design = [path if Path(path).is_absolute() or Path(path).exists() else str(ROOT / path) for path in design]
        for path in design + args.model:
            if not Path(path).is_file():
                raise CheckError(f"source {path} is missing")
        if not any(re.search(rf"^\s*module\s+{REGFILE}\b", Path(model).read_text(), re.M) for model in args.model):
            raise CheckError(f"no model of {REGFILE} given (--model), whose words the bench makes unknown")

        # Add the kit's cell models
        model_files, defined = kit_cell_models(used if args.netlist else set(), work / "cells")
        sequential = sequential_cells(model_files)
        if args.netlist:
            for model in args.model:
                defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
            check_models(modules, defined)

        # Choose how the partition state is made unknown
        # In a netlist the port buffers are forced unknown, so that unknown scan enable and scan data fill
        # every chain within its length. Writing the notifier of every flop would do it at once, but it
        # slowed the simulation about a hundredfold.
        rtl_scopes = {}
        cell_binds = set()
        buffers = []
        flops = []
        if args.netlist:
            partition = modules[PARTITION]
            buffers, unloaded = input_buffers(partition, read_repeaters(model_files), "clk")
            if unloaded:
                say(f"inputs of {PARTITION} that drive nothing: {', '.join(unloaded)}")
            for instance, cell in partition["cells"].items():
                if cell in sequential and sequential[cell][1] in ("Q", "QN"):
                    flops.append((instance, sequential[cell][1]))
            if not flops:
                raise CheckError(f"no flop found in {PARTITION}")
            partition_macros = sum(1 for cell in partition["cells"].values() if cell == REGFILE)
            expected_macros = len(PARTITION_INSTANCES) * partition_macros
            say(f"{PARTITION}: {len(buffers)} port buffers forced unknown, {len(flops)} flops and "
                f"{partition_macros} macros in each instance")
        else:
            rtl = read_rtl(design)
            if PARTITION not in rtl:
                raise CheckError(f"module {PARTITION} is not in the RTL of {args.rtl}")
            types, cell_binds = rtl_tree(rtl, PARTITION, sequential)
            skipped = []
            for module in types:
                kept, inner = rtl_registers(rtl[module])
                if kept:
                    rtl_scopes[module] = kept
                skipped += [f"{module}.{name}" for name in inner]
            say(f"RTL of {PARTITION}: {len(types)} module types, {sum(map(len, rtl_scopes.values()))} registers "
                f"in {len(rtl_scopes)} of them made unknown")
            if skipped:
                raise CheckError(f"registers that the probes cannot reach: {', '.join(skipped)}")
            missing_notifier = sorted(cell for cell in cell_binds if not sequential[cell][0])
            if missing_notifier:
                raise CheckError(f"sequential cells without a notifier: {', '.join(missing_notifier)}")
            expected_macros = None
        state_file = work / "power_off_state.sv"
        write_state_file(state_file, "netlist" if args.netlist else "RTL", cell_binds, rtl_scopes, buffers, flops)
        say(f"partition state probes and forces written to {state_file}")

        # List the sources, the bench and its options
        sources = [str(path) for path in model_files] + [str(Path(path).resolve()) for path in args.model]
        if args.netlist:
            sources.append(str(PACKAGE))
        sources += [str(Path(path).resolve()) for path in design] + [str(BENCH), str(state_file.resolve())]
        sources += [f"+case={args.case}", f"+down_after={args.down_after}", f"+off_cycles={args.off_cycles}"]
        file_list = work / "files.f"
        file_list.write_text("\n".join(sources) + "\n")

        # Simulate and read the bench's verdict
        command = [part.replace("{files}", str(file_list.resolve())).replace("{top}", BENCH_TOP)
                   for part in shlex.split(args.simulator)]
        say(f"simulating {BENCH_TOP} on case {args.case}: {' '.join(command)}")
        log_path = work / "simulation.log"
        status, lines = simulate(command, log_path, args.timeout, "power")
        verdict = None
        counts = None
        known = None
        for line in lines:
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
            match = re.match(r"power: \[\d+\] (\d+) kit cells, (\d+) macro arrays and (\d+) RTL scopes", line)
            if match:
                counts = tuple(int(group) for group in match.groups())
            match = re.match(r"power: \[\d+\] (\d+) of (\d+) partition flops known", line)
            if match:
                known = (int(match.group(1)), int(match.group(2)))
        if status != 0:
            for line in [line for line in lines if line.startswith("ERROR")][:3]:
                say(f"simulator: {line}")
            raise CheckError(f"the simulator exited with {status} (log {log_path})")
        if verdict is None or counts is None:
            raise CheckError(f"the bench did not reach its end (log {log_path})")
        if verdict == "BENCH FAIL":
            raise CheckError(f"the bench failed (log {log_path})")
        cells, macros, scopes = counts
        if args.netlist:
            if known is None:
                raise CheckError(f"the bench did not count the partition flops (log {log_path})")
            if known[1] != len(PARTITION_INSTANCES) * len(flops) or known[0] != 0:
                raise CheckError(f"{known[0]} of {known[1]} partition flops were known when the rail rose")
            if macros != expected_macros:
                raise CheckError(f"{macros} macro arrays were made unknown, the partitions hold {expected_macros}")
        elif cells == 0 or macros == 0 or scopes == 0:
            raise CheckError(f"the bench probed {cells} kit cells, {macros} macro arrays and {scopes} RTL scopes")
    except CheckError as error:
        say(f"FAIL {error}")
        print("POWER OFF FAIL", flush=True)
        return 1
    say("every top output known, every codeword delivered once and correct after the restore")
    print("POWER OFF PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
