#!/usr/bin/env python3
# Four-state power-off check

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from datetime import datetime, timezone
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
CLK_NS = 0.833
SECOND_KEY = 0x0100

# Phases that the bench closes, in order, as the record names them
PHASES = {
    "boot": "rst_n released to pmc_down_ack low",
    "traffic": "traffic before pmc_down_req",
    "power_down": "pmc_down_req to pmc_down_ack",
    "isolated": "pmc_down_ack to the rail off",
    "rail_off": "rail off",
    "restore": "rail on to pmc_down_ack low (restore done)",
    "drain": "traffic after the restore, to the last codeword out",
    "tail": "idle after the last codeword",
}
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tdata", "m_axis_tuser", "m_axis_tlast", "pmc_down_ack",
           "pmc_idle", "tdo"]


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


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Give the checkout's commit and its changed tracked files, or None and the reason
def checkout_state():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        return None, f"git gave no commit ({error})"
    return commit, [line[3:] for line in status.splitlines() if line.strip()]


# Read the bench's phases, codewords, output samples and counts from its log
def read_run(lines):
    run = {"phases": [], "taken": [], "delivered": [], "outputs": {}, "errors": [], "counts": None, "known": None,
           "summary": None, "case": None, "rail_traffic": None, "verdict": None}
    patterns = [
        ("phases", r"power: \[(\d+)\] phase (\w+) (\d+) cycles, (\d+) beats taken, (\d+) codewords delivered$"),
        ("taken", r"power: \[(\d+)\] codeword ([0-9a-f]+) taken$"),
        ("delivered", r"power: \[(\d+)\] packet ([0-9a-f]+) delivered, status ([0-9a-f]+) "),
        ("outputs", r"power: \[\d+\] output (\w+) (\d+) unknown of (\d+) samples$"),
        ("counts", r"power: \[\d+\] (\d+) kit cells, (\d+) macro arrays and (\d+) RTL scopes"),
        ("known", r"power: \[\d+\] (\d+) of (\d+) partition flops known"),
        ("summary", r"power: \[\d+\] (\d+) codewords sent, (\d+) delivered, (\d+) lost; (\d+) unknown samples"),
        ("case", r"power: \[\d+\] case \S+: (\d+) packets, (\d+) codewords$"),
        ("rail_traffic", r"power: \[\d+\] rail off for \d+ cycles: (\d+) beats taken and (\d+) cycles stalled"),
        ("errors", r"power: FAIL (.*)$"),
    ]
    for line in lines:
        if line in ("BENCH PASS", "BENCH FAIL"):
            run["verdict"] = line
            continue
        for key, pattern in patterns:
            match = re.match(pattern, line)
            if not match:
                continue
            fields = match.groups()
            if key == "phases":
                run["phases"].append((fields[1], int(fields[0]), int(fields[2]), int(fields[3]), int(fields[4])))
            elif key == "taken":
                run["taken"].append((int(fields[1], 16), int(fields[0])))
            elif key == "delivered":
                run["delivered"].append((int(fields[1], 16), int(fields[0]), fields[2]))
            elif key == "outputs":
                run["outputs"][fields[0]] = (int(fields[1]), int(fields[2]))
            elif key == "errors":
                run["errors"].append(fields[0])
            else:
                run[key] = tuple(int(field) for field in fields)
            break
    return run


# Hold a passing run to a complete account: every phase, output and codeword in the log
def check_run(run, codewords):
    names = [phase[0] for phase in run["phases"]]
    if names != list(PHASES):
        raise CheckError(f"the bench closed the phases {', '.join(names) or 'none'}, not {', '.join(PHASES)}")
    missing = [name for name in OUTPUTS if name not in run["outputs"]]
    if missing:
        raise CheckError(f"the bench gave no sample count of {', '.join(missing)}")
    if run["summary"] is None:
        raise CheckError("the bench gave no count of the codewords")
    taken = [tag for tag, _ in run["taken"]]
    delivered = [tag for tag, _, _ in run["delivered"]]
    if len(taken) != 2 * codewords or len(set(taken)) != len(taken):
        raise CheckError(f"{len(set(taken))} distinct codewords taken, the two passes hold {2 * codewords}")
    if sorted(delivered) != sorted(taken):
        raise CheckError(f"{len(delivered)} codewords delivered do not match the {len(taken)} taken")
    unknown = sum(count for count, _ in run["outputs"].values())
    if unknown != run["summary"][3]:
        raise CheckError(f"the output counts give {unknown} unknown samples, the bench's total {run['summary'][3]}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


# Write the run record: what was simulated, from which commit, what the bench saw, and the verdict
def write_record(path, facts, run, verdict, reason):
    commit, changed = checkout_state()
    lines = [f"# Four-state power-off record of {DESIGN_TOP}, generated by scripts/power_off_check.py; do not edit",
             f"verdict: {verdict}",
             f"reason: {reason}",
             f"case: {facts['case']}"]
    if run and run["case"]:
        lines[-1] += f" ({run['case'][0]} packets, {run['case'][1]} codewords, sent twice)"
    lines.append(f"design: {facts['design']}")
    if commit:
        lines.append(f"commit: {commit}")
        lines.append("uncommitted changes: " + (f"{len(changed)} tracked files ({', '.join(changed)})" if changed
                                                 else "none"))
    else:
        lines.append(f"commit: unknown, {changed}")
    lines.append(f"started: {facts['started']}")
    if "seconds" in facts:
        lines.append(f"simulation: {facts['seconds']:.0f} s")
    if "command" in facts:
        lines.append(f"simulator: {facts['command']}")
    lines.append(f"bench options: {' '.join(facts['options'])}")

    lines += ["", "Sources simulated (sha256, path)"]
    lines += [f"{sha256_of(source)}  {source}" for source in facts.get("sources", []) if Path(source).is_file()]

    if run is None:
        lines += ["", "The bench did not run."]
        Path(path).write_text("\n".join(lines) + "\n")
        return

    lines += ["", f"Phases (clk cycles of {CLK_NS} ns)"]
    rows = [(PHASES.get(name, name), end - cycles, cycles, beats, done)
            for name, end, cycles, beats, done in run["phases"]]
    lines += table(("phase", "from cycle", "cycles", "beats taken", "codewords out"), rows)
    if run["rail_traffic"]:
        lines.append(f"With the rail off the ingress took {run['rail_traffic'][0]} beats and stalled "
                     f"{run['rail_traffic'][1]} cycles.")

    left = {tag: (cycle, status) for tag, cycle, status in run["delivered"]}
    codewords = run["case"][1] if run["case"] else 0
    rows = []
    for number, (tag, cycle) in enumerate(run["taken"]):
        out_cycle, status = left.get(tag, ("never", "-"))
        stay = out_cycle - cycle if isinstance(out_cycle, int) else "-"
        rows.append((f"{tag:04x}", 1 if number < codewords else 2, cycle, out_cycle, stay, status))
    lines += ["", f"Codewords (the second pass carries the tags XORed with {SECOND_KEY:#06x})"]
    if run["summary"]:
        sent, delivered, lost, _ = run["summary"]
        lines.append(f"{sent} sent, {delivered} delivered, {lost} lost")
    lines += table(("tag", "pass", "last beat in", "last beat out", "cycles in to out", "status"), rows)
    strays = [f"{tag:04x}" for tag in left if tag not in {tag for tag, _ in run["taken"]}]
    if strays:
        lines.append(f"Delivered but never taken: {', '.join(strays)}")

    lines += ["", "Unknown samples of the top outputs (clk side at each falling edge of clk, tdo at each rising "
              "edge of tck)"]
    rows = [(name, *run["outputs"].get(name, ("-", "-"))) for name in OUTPUTS]
    lines += table(("output", "unknown", "samples"), rows)

    lines += ["", "Partition state made unknown with the rail off"]
    lines += facts["state"]
    if run["known"]:
        lines.append(f"{run['known'][1] - run['known'][0]} of {run['known'][1]} partition flops unknown in the last "
                     f"cycle with the rail off")
    if run["counts"]:
        cells, macros, scopes = run["counts"]
        if facts["design"].startswith("RTL"):
            lines.append(f"{macros} register file arrays, {cells} kit cells and {scopes} RTL scopes probed")
        else:
            lines.append(f"{macros} register file arrays probed")

    if run["errors"]:
        lines += ["", "Errors of the bench"] + run["errors"]
    Path(path).write_text("\n".join(lines) + "\n")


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

    # Clear the records of an earlier run first, so that a run that stops leaves none that passed
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    record = work / "record.txt"
    failed_record = work / "record.failed.txt"
    for path in (record, failed_record):
        path.unlink(missing_ok=True)
    started = datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    facts = {"case": args.case, "design": "not read", "started": started,
             "options": [f"+case={args.case}", f"+down_after={args.down_after}", f"+off_cycles={args.off_cycles}"],
             "state": []}
    run = None

    try:
        if not args.simulator or "{files}" not in args.simulator or "{top}" not in args.simulator:
            raise CheckError("no simulator command with {files} and {top} given (--simulator or POWER_OFF_SIMULATOR)")
        for path in (BENCH, PACKAGE):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        for suffix in ("in.hex", "exp.hex"):
            if not (ROOT / "tests" / "cases" / f"{args.case}.{suffix}").is_file():
                raise CheckError(f"vector file tests/cases/{args.case}.{suffix} is missing")

        # Collect the design sources, with any substitutes
        if args.rtl:
            design = read_file_list(args.rtl)
            say(f"RTL of {DESIGN_TOP} from {args.rtl}, {len(design)} files")
            facts["design"] = f"RTL of {DESIGN_TOP} from {args.rtl}"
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
            facts["design"] = (f"netlists of {DESIGN_TOP} and {PARTITION}, the partition's in "
                               f"{', '.join(PARTITION_INSTANCES)}")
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
            facts["state"] = [f"{len(PARTITION_INSTANCES)} x {len(flops)} flops, made unknown through "
                              f"{len(buffers)} port buffers of each instance forced unknown",
                              f"{len(PARTITION_INSTANCES)} x {partition_macros} register file macros, every word "
                              f"and read register set unknown in every cycle"]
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
            facts["state"] = [f"{sum(map(len, rtl_scopes.values()))} registers of {len(rtl_scopes)} module types "
                              f"in each instance set unknown in every cycle",
                              f"clock gate latches of {len(cell_binds)} kit cell types set unknown through their "
                              f"notifier",
                              "every word and read register of the register file macros set unknown in every cycle"]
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
        facts["sources"] = [str(Path(source).resolve()) for source in sources if not source.startswith("+")]

        # Simulate and read the bench's verdict
        command = [part.replace("{files}", str(file_list.resolve())).replace("{top}", BENCH_TOP)
                   for part in shlex.split(args.simulator)]
        say(f"simulating {BENCH_TOP} on case {args.case}: {' '.join(command)}")
        facts["command"] = " ".join(command)
        log_path = work / "simulation.log"
        start = time.monotonic()
        status, lines = simulate(command, log_path, args.timeout, "power")
        facts["seconds"] = time.monotonic() - start
        run = read_run(lines)
        verdict = run["verdict"]
        counts = run["counts"]
        known = run["known"]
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
        check_run(run, run["case"][1] if run["case"] else 0)
    except CheckError as error:
        say(f"FAIL {error}")
        write_record(failed_record, facts, run, "FAIL", str(error))
        say(f"record of the failed run written to {failed_record}")
        print("POWER OFF FAIL", flush=True)
        return 1

    # Write the record under a temporary name first, so that an interrupted write leaves no record
    reason = "every top output known, every codeword delivered once and correct after the restore"
    partial = work / "record.partial"
    write_record(partial, facts, run, "PASS", reason)
    partial.replace(record)
    say(f"record written to {record}")
    say(reason)
    print("POWER OFF PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
