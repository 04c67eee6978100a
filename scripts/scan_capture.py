#!/usr/bin/env python3
# Scan capture simulation

import argparse
import random
import re
import shlex
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (CheckError, cell_of, check_models, kit_cell_models, net_name, reach, read_chains,  # noqa: E402
                        read_netlist, read_repeaters, read_scan_cells, simulate, trace_chain)

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_capture_tb.sv"
MODEL_BENCH = ROOT / "tests" / "scan" / "scan_capture_model_tb.sv"
MODULE_RE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)

# Times in a period of 20 steps: both clocks rise at 0 and fall at 10 in a shift cycle, scan_in changes
# at 5 and scan_out is sampled at 18. In a capture cycle scan_en falls at 2, clk alone rises at 10 and
# falls at 15, and scan_en rises again at 16.
STEPS = 20
SHIFT_EDGE = {"posedge": 0, "negedge": 10}

MASK_MACRO = "macro read data"
MASK_OTHER = "unknown from another source"


class Failures(list):
    def add(self, message):
        say(f"FAIL {message}")
        self.append(message)


def say(message):
    print(f"capture: {message}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Read the ports of every module of the kit's models and the macro models
def read_model_ports(paths):
    ports = {}
    declaration = re.compile(r"(input|output|inout)\s+(?:(?:reg|wire|logic)\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*)")
    for path in paths:
        for name, header, body in MODULE_RE.findall(strip_comments(Path(path).read_text())):
            entries = {}
            for segment in re.split(r"\b(?=input\b|output\b|inout\b)", header + ";" + body):
                match = declaration.match(segment)
                if not match:
                    continue
                direction, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for port in names.split(","):
                    port = port.strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", port):
                        entries[port] = (direction, width)
            ports[name] = entries
    return ports


# Sort the kit's sequential cells into plain flops, scan flops and clock gates
def read_sequential_cells(paths):
    primitives = set()
    texts = []
    for path in paths:
        text = Path(path).read_text()
        texts.append(text)
        primitives.update(re.findall(r"^\s*primitive\s+(\w+)", text, re.M))
    sequential = {}
    arc_re = re.compile(r"\((posedge|negedge)\s+CLK\s*=>\s*\((\w+)\s*\+:\s*(!?)D\)\)")
    for text in texts:
        for name, ports, body in MODULE_RE.findall(text):
            used = set(re.findall(r"^\s*(\w+)\s*\(", body, re.M)) & primitives
            if not used:
                continue
            names = {port.strip() for port in ports.split(",")}
            arc = arc_re.search(body)
            if {"GCLK", "CLK"} <= names:
                sequential[name] = {"kind": "gate"}
            elif any("latch" in primitive for primitive in used):
                sequential[name] = {"kind": "other"}
            elif "SI" in names:
                sequential[name] = {"kind": "scan"}
            elif arc and names == {"D", "CLK", arc.group(2)}:
                sequential[name] = {"kind": "flop", "edge": arc.group(1), "output": arc.group(2),
                                    "inverted": arc.group(3) == "!"}
            else:
                sequential[name] = {"kind": "other"}
    return sequential


# Read the kit's two-input gates, which may stand between a partition's scan output and the top's port
def read_pass_gates(paths):
    gates = {}
    kinds = {"and": 0, "or": 0, "nand": 1, "nor": 1}
    for path in paths:
        for name, ports, body in MODULE_RE.findall(Path(path).read_text()):
            if sorted(port.strip() for port in ports.split(",")) != ["A", "B", "Y"]:
                continue
            function = body.split("// Timing")[0]
            calls = re.findall(r"^\s*(\w+)\s*\((.*?)\);", function, re.M)
            if len(calls) == 1 and calls[0][0] in kinds and calls[0][1].replace(" ", "") in ("Y,A,B", "Y,B,A"):
                gates[name] = {"inputs": ("A", "B"), "output": "Y", "invert": kinds[calls[0][0]]}
    return gates


def build_loads(module):
    loads = {}
    for instance, pins in module["pins"].items():
        for pin, net in pins.items():
            loads.setdefault(net_name(net), []).append((instance, pin))
    return loads


# Split a bus connection of an instance into its bit nets, index 0 first
def bus_bits(connection, width):
    text = connection.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = [net_name(part) for part in text[1:-1].split(",")]
    else:
        match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", text)
        if not match:
            raise CheckError(f"unparsed bus connection: {text[:60]}")
        msb, lsb = int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        parts = [f"{match.group(1)}[{bit}]" for bit in range(msb, lsb + step, step)]
    if len(parts) != width:
        raise CheckError(f"bus connection of {len(parts)} bits to a port of {width}: {text[:60]}")
    return list(reversed(parts))


# Give every net reached from a net through the given gates, with its parity
def follow(module, loads, net, gates):
    reached = {}
    frontier = [(net, 0)]
    while frontier:
        current, parity = frontier.pop()
        if current in reached:
            if reached[current] != parity:
                raise CheckError(f"net {current} is reached both inverted and not from {net}")
            continue
        reached[current] = parity
        for alias in module["assigns"].get(current, []):
            frontier.append((alias, parity))
        for instance, pin in loads.get(current, []):
            gate = gates.get(module["cells"][instance])
            if gate and pin in gate["inputs"]:
                output = module["pins"][instance].get(gate["output"])
                if output:
                    frontier.append((net_name(output), parity ^ gate["invert"]))
    return reached


# Trace one chain through a module, giving the inversions ahead of each flop and after the last
def trace_positions(module, loads, start, end, flops, scan_cells, repeaters):
    net = start
    segments = []
    for position, flop in enumerate(flops):
        scan_inputs, _ = reach(module, loads, net, scan_cells, repeaters)
        if [entry[0] for entry in scan_inputs] != [flop]:
            found = ", ".join(entry[0] for entry in scan_inputs) or "no scan input"
            raise CheckError(f"flop {position} of the list is {flop}, the netlist connects {net} to {found}")
        segments.append(scan_inputs[0][1])
        net = net_name(module["pins"][flop].get(scan_cells[module["cells"][flop]]["output"], ""))
    scan_inputs, nets = reach(module, loads, net, scan_cells, repeaters)
    ends = [entry for entry in nets if entry[0] == end]
    if not ends or scan_inputs:
        raise CheckError(f"the last listed flop does not reach {end} alone")
    segments.append(ends[0][1])
    return segments


# Find the clock port that drives a pin, through buffers, inverters and clock gates
class ClockTracer:
    def __init__(self, module, cell_ports, repeaters, sequential):
        self.module = module
        self.inputs = {name for direction, name, _ in module["ports"] if direction == "input"}
        self.repeaters = repeaters
        self.gates = {cell for cell, entry in sequential.items() if entry["kind"] == "gate"}
        self.drivers = {}
        self.cache = {}
        for driver, targets in module["assigns"].items():
            for target in targets:
                self.drivers[target] = ("assign", driver)
        for instance, pins in module["pins"].items():
            outputs = {port for port, (direction, _) in cell_ports.get(module["cells"][instance], {}).items()
                       if direction == "output"}
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net_name(net)] = (instance, pin)

    def source(self, net):
        path = []
        inversions = 0
        result = None
        for _ in range(1000):
            if net in self.cache:
                port, more = self.cache[net]
                result = (port, None if port is None else inversions + more)
                break
            path.append((net, inversions))
            if net in self.inputs:
                result = (net, inversions)
                break
            driver = self.drivers.get(net)
            if driver is None:
                result = (None, None)
                break
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            cell = self.module["cells"][instance]
            if cell in self.repeaters:
                inversions += self.repeaters[cell]
                net = net_name(self.module["pins"][instance].get("A", ""))
            elif cell in self.gates and pin == "GCLK":
                net = net_name(self.module["pins"][instance].get("CLK", ""))
            else:
                result = (None, None)
                break
        if result is None:
            result = (None, None)
        for seen, before in path:
            self.cache[seen] = (result[0], None if result[0] is None else result[1] - before)
        return result


# Read the chains and the partition chains that the top passes through
# Read the used spare flops of a metal-only change: instance and the register it implements
def read_renames(path, ids):
    renamed = {}
    if not Path(path).is_file():
        raise CheckError(f"used spare list {path} is missing")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "used" or len(words) < 4:
            raise CheckError(f"{path}: line {number}: unparsed line: {line}")
        if not words[2].startswith("SDFH"):
            continue
        matches = [name for name in ids if name.split("$", 1)[0] == words[3]]
        if len(matches) != 1:
            raise CheckError(f"{path}: line {number}: {words[3]} matches {len(matches)} flops of the synthesized netlist")
        renamed[words[1]] = matches[0]
    if not renamed:
        raise CheckError(f"{path}: no used spare flop")
    return renamed


def read_all_chains(args, modules):
    chains = read_chains(args.chains)
    passed = {}
    inner = None
    if args.partition:
        if not args.partition_chains:
            raise CheckError("--partition needs --partition-chains")
        inner = read_chains(args.partition_chains)
        for entry in args.partition:
            match = re.fullmatch(r"([^:]+)(?::(\d+))?", entry)
            if not match:
                raise CheckError(f"unparsed partition entry {entry}")
            instance = match.group(1)
            first = int(match.group(2)) if match.group(2) else max(chains) + 1
            partition = modules[args.top]["cells"].get(instance)
            if partition not in modules:
                raise CheckError(f"{args.top} has no instance {instance} of a partition in the netlists")
            for chain, flops in inner.items():
                if first + chain in chains:
                    raise CheckError(f"scan bit {first + chain} of {instance} is already a chain of the top")
                chains[first + chain] = [f"{instance}.{flop}" for flop in flops]
                passed[first + chain] = (instance, chain)
            say(f"passed through {len(inner)} chains of {instance} at scan bits {first} to {first + len(inner) - 1}")
    expected = set(range(max(chains) + 1))
    if set(chains) != expected:
        raise CheckError(f"chains {', '.join(str(chain) for chain in sorted(expected - set(chains)))} have no flop")
    return chains, passed, inner


# Trace a chain of a module position by position, and hold the total to the shift check's own trace
def chain_segments(module, loads, chain, flops, scan_cells, repeaters):
    segments = trace_positions(module, loads, f"scan_in[{chain}]", f"scan_out[{chain}]", flops, scan_cells, repeaters)
    total, _ = trace_chain(module, loads, chain, flops, scan_cells, repeaters)
    if sum(segments) != total:
        raise CheckError(f"chain {chain}: {sum(segments)} inverters by position, {total} by the chain trace")
    return segments


# Give each chain its cells and the inversions ahead of each flop and after the last
def trace_all_chains(args, modules, chains, passed, inner, scan_cells, repeaters, pass_gates):
    top = modules[args.top]
    loads = build_loads(top)
    result = {}
    for chain in sorted(chains):
        if chain in passed:
            continue
        segments = chain_segments(top, loads, chain, chains[chain], scan_cells, repeaters)
        result[chain] = {"segments": segments, "cells": [top["cells"][flop] for flop in chains[chain]]}
    if not passed:
        return result

    # Partition chains: inside the partition once, then the top's wiring to and from its pins
    repeater_gates = {cell: {"inputs": ("A",), "output": "Y", "invert": invert} for cell, invert in repeaters.items()}
    output_gates = dict(pass_gates)
    output_gates.update(repeater_gates)
    partition_loads = {}
    inner_segments = {}
    for chain in sorted(passed):
        instance, inner_chain = passed[chain]
        partition_name = top["cells"][instance]
        partition = modules[partition_name]
        if partition_name not in partition_loads:
            partition_loads[partition_name] = build_loads(partition)
        if (partition_name, inner_chain) not in inner_segments:
            inner_segments[(partition_name, inner_chain)] = chain_segments(
                partition, partition_loads[partition_name], inner_chain, inner[inner_chain], scan_cells, repeaters)
        segments = list(inner_segments[(partition_name, inner_chain)])
        widths = {name: width for _, name, width in partition["ports"]}
        pins = top["pins"][instance]
        if "scan_in" not in pins or "scan_out" not in pins:
            raise CheckError(f"{instance} has no scan_in or scan_out connection")
        pin_in = bus_bits(pins["scan_in"], widths["scan_in"])[inner_chain]
        pin_out = bus_bits(pins["scan_out"], widths["scan_out"])[inner_chain]
        reached = follow(top, loads, f"scan_in[{chain}]", repeater_gates)
        if pin_in not in reached:
            raise CheckError(f"chain {chain}: scan_in[{chain}] does not reach scan_in[{inner_chain}] of {instance}")
        reached_out = follow(top, loads, pin_out, output_gates)
        if f"scan_out[{chain}]" not in reached_out:
            raise CheckError(f"chain {chain}: scan_out[{inner_chain}] of {instance} does not reach scan_out[{chain}]")
        segments[0] += reached[pin_in]
        segments[-1] += reached_out[f"scan_out[{chain}]"]
        cells = [partition["cells"][flop] for flop in inner[inner_chain]]
        result[chain] = {"segments": segments, "cells": cells}
    return result


# Find every flop of the netlist under test, with its cell and clock, looking into the partitions
def find_design_flops(modules, top, sequential, cell_ports, repeaters, unscanned=()):
    flops = {}
    clocks = {}
    tracers = {}
    kept = []

    def tracer(name):
        if name not in tracers:
            tracers[name] = ClockTracer(modules[name], cell_ports, repeaters, sequential)
        return tracers[name]

    def visit(module_name, prefix, outer):
        module = modules[module_name]
        for instance, cell in module["cells"].items():
            if cell in modules:
                if prefix:
                    raise CheckError(f"partition {instance} inside {prefix.rstrip('.')} is not supported")
                visit(cell, f"{instance}.", (module_name, instance))
                continue
            entry = sequential.get(cell)
            if entry is None:
                continue
            name = prefix + instance
            if entry["kind"] == "gate":
                continue
            if name in unscanned:
                kept.append(name)
                continue
            if entry["kind"] != "scan":
                raise CheckError(f"{name} is a {cell}, a sequential cell with no scan input")
            flops[name] = cell
            port, inversions = tracer(module_name).source(net_name(module["pins"][instance].get("CLK", "")))
            if port is not None and outer is not None:
                outer_module, outer_instance = outer
                connection = modules[outer_module]["pins"][outer_instance].get(port)
                if connection is None:
                    port = None
                else:
                    port, more = tracer(outer_module).source(net_name(connection))
                    inversions = None if port is None else inversions + more
            clocks[name] = (port, inversions)

    visit(top, "", None)
    missing = sorted(set(unscanned) - set(kept))
    if missing:
        raise CheckError(f"{len(missing)} flops listed outside scan are not cells of the netlist, "
                         f"the first: {missing[0]}")
    return flops, clocks


# Find the flops and clock gates of the model netlists, with the copies of the partitions
def find_model_flops(modules, top, sequential, unscanned=()):
    flops = {}
    gates = {}
    partitions = {}
    for instance, cell in modules[top]["cells"].items():
        if cell in modules:
            partitions.setdefault(cell, []).append(instance)
    for name in [top] + sorted(partitions):
        local_flops = []
        local_gates = []
        for instance, cell in modules[name]["cells"].items():
            if cell in modules:
                if name != top:
                    raise CheckError(f"partition {instance} inside {name} is not supported")
                continue
            entry = sequential.get(cell)
            if entry is None:
                continue
            if name == top and instance in unscanned:
                continue
            if entry["kind"] == "flop":
                local_flops.append(instance)
            elif entry["kind"] == "gate":
                local_gates.append(instance)
            else:
                raise CheckError(f"{instance} of the model {name} is a {cell}, which the model cannot load")
        flops[name] = local_flops
        gates[name] = local_gates
    return flops, gates, partitions


# Number the model's flops and clock gates: the top's own first, then each partition copy
def number_model(model_flops, model_gates, partitions, top):
    ids = {}
    gate_ids = {}
    bases = {}
    for index, name in enumerate(model_flops[top]):
        ids[name] = index
    for index, name in enumerate(model_gates[top]):
        gate_ids[name] = index
    flop_base = len(model_flops[top])
    gate_base = len(model_gates[top])
    for partition in sorted(partitions):
        for instance in sorted(partitions[partition]):
            bases[instance] = (flop_base, gate_base)
            for index, name in enumerate(model_flops[partition]):
                ids[f"{instance}.{name}"] = flop_base + index
            for index, name in enumerate(model_gates[partition]):
                gate_ids[f"{instance}.{name}"] = gate_base + index
            flop_base += len(model_flops[partition])
            gate_base += len(model_gates[partition])
    return ids, gate_ids, bases


# Write the model netlists with every flop and clock gate replaced by a loadable copy
def write_model_netlists(paths, modules, model_flops, model_gates, partitions, bases, top, sequential, folder):
    instance_re = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.M)
    written = []
    for path in paths:
        text = Path(path).read_text()
        pieces = []
        place = 0
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#].*?^\s*endmodule", text, re.M | re.S):
            name = match.group(1)
            body = match.group(0)
            local_flops = {flop: index for index, flop in enumerate(model_flops.get(name, []))}
            local_gates = {gate: index for index, gate in enumerate(model_gates.get(name, []))}
            counts = {"flop": 0, "gate": 0}

            def rewrite(found, name=name, local_flops=local_flops, local_gates=local_gates, counts=counts):
                indent, cell, space, instance, opening = found.groups()
                plain = instance.strip()
                plain = plain[1:] if plain.startswith("\\") else plain
                entry = sequential.get(cell)
                if entry and entry["kind"] == "flop" and plain in local_flops:
                    counts["flop"] += 1
                    return f"{indent}capture_{cell} #(.ID(BASE + {local_flops[plain]})){space}{instance}{opening}"
                if entry and entry["kind"] == "gate" and plain in local_gates:
                    counts["gate"] += 1
                    return f"{indent}capture_{cell} #(.ID(GATE_BASE + {local_gates[plain]})){space}{instance}{opening}"
                if name == top and cell in partitions and plain in bases:
                    flop_base, gate_base = bases[plain]
                    return f"{indent}{cell} #(.BASE({flop_base}), .GATE_BASE({gate_base})){space}{instance}{opening}"
                return found.group(0)

            body = instance_re.sub(rewrite, body)
            if counts["flop"] != len(local_flops) or counts["gate"] != len(local_gates):
                raise CheckError(f"model {name}: rewrote {counts['flop']} of {len(local_flops)} flops and "
                                 f"{counts['gate']} of {len(local_gates)} clock gates")
            body, headers = re.subn(rf"^(\s*module\s+{re.escape(name)})\s*\(",
                                    r"\1 #(parameter int BASE = 0, parameter int GATE_BASE = 0) (", body, count=1,
                                    flags=re.M)
            if headers != 1:
                raise CheckError(f"model {name}: unparsed module header")
            pieces.append(text[place:match.start()])
            pieces.append(body)
            place = match.end()
        pieces.append(text[place:])
        copy = folder / f"model_{len(written)}_{Path(path).name}"
        copy.write_text(f"// {path} with loadable flops, written by scripts/scan_capture.py\n" + "".join(pieces))
        written.append(copy)
    return written


# Write the loadable flops, the recording clock gates and the macro stubs of the model
def write_model_cells(sequential, cell_ports, used_cells, macro_files, path):
    lines = ["// Model cells, written by scripts/scan_capture.py", ""]
    for cell in sorted(used_cells):
        entry = sequential.get(cell)
        if entry is None or entry["kind"] not in ("flop", "gate"):
            continue
        ports = cell_ports[cell]
        declarations = ", ".join(f"{direction} {port}" for port, (direction, _) in ports.items())
        lines.append(f"module capture_{cell} #(parameter int ID = 0) ({declarations});")
        if entry["kind"] == "gate":
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines += [f"  {cell} u_cell ({connections});",
                      "  always @(capture_model_pkg::sample_now) capture_model_pkg::enable_word[ID] = ENA;",
                      "endmodule", ""]
            continue
        # Leave the flop unknown on a clock change to or from an unknown level, unless D equals its state,
        # because a clock gate with an unknown enable must not give a clean edge
        rise, fall = ("1'b0", "1'b1") if entry["edge"] == "posedge" else ("1'b1", "1'b0")
        output = "~q" if entry["inverted"] else "q"
        lines += [
            "  logic q;",
            "  logic last;",
            "  always @(capture_model_pkg::load_now) begin",
            "    q = capture_model_pkg::load_word[ID];",
            "    last = CLK;",
            "  end",
            "  always @(capture_model_pkg::read_now) capture_model_pkg::next_word[ID] = q;",
            "  always @(CLK) begin",
            f"    if (last === {rise} && CLK === {fall})",
            "      q <= D;",
            f"    else if (last === {rise} && CLK !== {rise} || last !== 1'b0 && last !== 1'b1 && CLK === {fall})",
            "      q <= (q === D) ? q : 1'bx;",
            "    last = CLK;",
            "  end",
            f"  assign {entry['output']} = {output};",
            "endmodule",
            "",
        ]
    for macro_file in macro_files:
        for name, ports in read_model_ports([macro_file]).items():
            declarations = []
            assigns = []
            for port, (direction, width) in ports.items():
                declarations.append(f"{direction} [{width - 1}:0] {port}")
                if direction == "output":
                    assigns.append(f"  assign {port} = {{{width}{{capture_model_pkg::macro_fill}}}};")
            lines.append(f"module {name} ({', '.join(declarations)});")
            lines += assigns + ["endmodule", ""]
    path.write_text("\n".join(lines))


# Collect the inputs that each pattern sets: every input but the clocks and the scan controls
def pattern_inputs(module, clocks):
    skipped = set(clocks) | {"scan_en", "scan_mode", "scan_in"}
    entries = []
    offset = 0
    for direction, name, width in module["ports"]:
        if direction == "input" and name not in skipped:
            entries.append((name, width, offset))
            offset += width
    return entries, offset


def harness_connections(module, inputs, clocks, scan_chains):
    by_name = {name: (width, offset) for name, width, offset in inputs}
    connections = []
    for direction, name, width in module["ports"]:
        if name in clocks:
            value = name
        elif name == "scan_en":
            value = "scan_en" if scan_chains else "1'b0"
        elif name == "scan_mode":
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in" if scan_chains else f"{width}'b0"
        elif name == "scan_out":
            value = "scan_out" if scan_chains else ""
        elif name in by_name:
            span, offset = by_name[name]
            value = f"inputs[{offset + span - 1}:{offset}]"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    return ",\n".join(connections)


def hex_line(value, bits):
    return f"{value:0{(bits + 3) // 4}x}"


# Make a state of the given bias: each bit is 1 with probability ones/16
def biased_bits(rng, bits, ones):
    if ones == 8:
        return rng.getrandbits(bits)
    value = 0
    for weight in (8, 4, 2, 1):
        word = rng.getrandbits(bits)
        value = value | word if ones & weight else value & word
    return value


# Place each flop's bits in the shift window: the cycle that loads it and the sample that shows it after capture
def plan_window(chain_plans, scan_cells, clocks, capture_clock, held_clocks):
    positions = {}
    window = 1
    lost = []
    for chain, plan in chain_plans.items():
        kinds = []
        for flop, cell in zip(plan["flops"], plan["cells"]):
            port, inversions = clocks[flop]
            edge = scan_cells[cell]["edge"]
            if inversions % 2:
                edge = "negedge" if edge == "posedge" else "posedge"
            kinds.append((edge, port))
        arrival = []
        time_now = None
        for index, (edge, _) in enumerate(kinds):
            if index == 0:
                time_now = STEPS if edge == "posedge" else SHIFT_EDGE["negedge"]
            else:
                time_now += STEPS if edge == kinds[index - 1][0] else STEPS // 2
            arrival.append(time_now)
        for index, (edge, _) in enumerate(kinds):
            window = max(window, (arrival[index] - SHIFT_EDGE[edge]) // STEPS + 1)
        last = len(kinds) - 1
        for index, (edge, port) in enumerate(kinds):
            if index == last:
                sample = None
            else:
                following = kinds[index + 1][0]
                if SHIFT_EDGE[following] > SHIFT_EDGE[edge]:
                    sample = "lost"
                else:
                    reached = SHIFT_EDGE[following] + arrival[last] - arrival[index + 1]
                    sample = reached // STEPS
                    window = max(window, sample + 1)
            positions[plan["flops"][index]] = {"chain": chain, "position": index, "edge": edge, "clock": port,
                                               "arrival": arrival[index], "sample": sample}
            if sample == "lost":
                lost.append(plan["flops"][index])
    for flop, entry in positions.items():
        if entry["clock"] not in [capture_clock] + held_clocks:
            raise CheckError(f"{flop} is clocked from {entry['clock'] or 'no input port'}, not from "
                             f"{' or '.join([capture_clock] + held_clocks)}")
        entry["load_cycle"] = (STEPS * (window - 1) + SHIFT_EDGE[entry["edge"]] - entry["arrival"]) // STEPS

    # A negative-edge flop right after a positive-edge one takes the same scan input bit as it, so it
    # loads a copy of that flop and cannot be loaded on its own
    for plan in chain_plans.values():
        source = None
        for index, flop in enumerate(plan["flops"]):
            entry = positions[flop]
            if index and entry["load_cycle"] == positions[plan["flops"][index - 1]]["load_cycle"]:
                entry["copy_of"] = source
            else:
                source = flop
    return positions, window, lost


def write_text_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


# Run a bench and insist on its closing line
def run_bench(simulator, files, top, work, name, timeout, done_text):
    command = [part.replace("{files}", str(files.resolve())).replace("{top}", top) for part in shlex.split(simulator)]
    say(f"simulating {name}: {' '.join(command)}")
    started = time.monotonic()
    status, lines = simulate(command, work / f"{name}.log", timeout, "capture")
    elapsed = time.monotonic() - started
    if status != 0:
        raise CheckError(f"the simulator exited with {status} in the {name} run (log {work / f'{name}.log'})")
    if not any(line.startswith(done_text) for line in lines):
        raise CheckError(f"the {name} bench did not reach its end (log {work / f'{name}.log'})")
    say(f"{name} run took {elapsed:.0f} s")
    return elapsed


def read_result_lines(path, count, width, pattern):
    if not path.is_file():
        raise CheckError(f"result file {path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) != count:
        raise CheckError(f"{path} holds {len(lines)} lines, expected {count}")
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(pattern, line) or (width is not None and len(line) != width):
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Load random and directed states through the scan chains of a "
                                                 "stitched netlist, capture once and compare the unloaded state "
                                                 "with the synthesized netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist under test (repeat for partitions)")
    parser.add_argument("--synth", action="append", required=True,
                        help="synthesized netlist before scan insertion (repeat for partitions)")
    parser.add_argument("--top", required=True, help="module of the netlist under test")
    parser.add_argument("--chains", required=True, help="chain list of the top module")
    parser.add_argument("--partition-chains", help="chain list of the partition whose chains the top passes through")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE[:FIRST], a partition instance and the top's scan bit of its chain 0")
    parser.add_argument("--model", action="append", default=[], help="macro model file")
    parser.add_argument("--rename", help="used spare list of a metal-only change, whose flops stand for new registers")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="flop of the top that stands outside scan, kept as its kit cell in the model")
    parser.add_argument("--capture-clock", default="clk", help="clock that gives the capture edge")
    parser.add_argument("--held-clock", action="append", default=None, help="clock held still in the capture cycle")
    parser.add_argument("--watch", action="append", default=[],
                        help="regular expression of flops whose loaded values are reported, such as test-mode controls")
    parser.add_argument("--patterns", type=int, default=64, help="random loads")
    parser.add_argument("--candidates", type=int, default=1024, help="biased loads searched for clock-gate enables")
    parser.add_argument("--search-rounds", type=int, default=4, help="rounds of the clock-gate search at most")
    parser.add_argument("--seed", type=int, default=1, help="seed of the loads and inputs")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--simulator", help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds each simulation may take")
    args = parser.parse_args()
    held_clocks = args.held_clock if args.held_clock is not None else ["tck"]
    clock_names = [args.capture_clock] + held_clocks
    work = Path(args.work)
    failures = Failures()
    figures = []
    started = time.monotonic()

    try:
        if not args.simulator or "{files}" not in args.simulator or "{top}" not in args.simulator:
            raise CheckError("no simulator command with {files} and {top} given (--simulator)")
        for bench in (BENCH, MODEL_BENCH):
            if not bench.is_file():
                raise CheckError(f"testbench {bench} is missing")
        work.mkdir(parents=True, exist_ok=True)
        for stale in ["record.txt", "observed.txt", "never_toggled.txt"] + list(work.glob("model_result_*.txt")):
            (work / stale).unlink(missing_ok=True)

        # Read the netlist under test, the model netlists and the kit's models
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise CheckError(f"module {args.top} is not in {', '.join(args.netlist)}")
        synth = read_netlist(args.synth)
        if args.top not in synth:
            raise CheckError(f"module {args.top} is not in {', '.join(args.synth)}")
        used = {cell for module in list(modules.values()) + list(synth.values()) for cell in module["cells"].values()}
        model_files, defined = kit_cell_models(used, work / "cells")
        for model in args.model:
            if not Path(model).is_file():
                raise CheckError(f"macro model {model} is missing")
            defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
        check_models(modules, defined)
        check_models(synth, defined)
        scan_cells = read_scan_cells(model_files)
        repeaters = read_repeaters(model_files)
        sequential = read_sequential_cells(model_files)
        pass_gates = read_pass_gates(model_files)
        cell_ports = read_model_ports(model_files)
        say(f"read {len(modules)} module(s) under test and {len(synth)} model module(s), "
            f"{len(scan_cells)} scan cells and {len(pass_gates)} two-input gates in the kit's models")

        # Read and trace the chains, position by position
        chains, passed, inner = read_all_chains(args, modules)
        flop_count = sum(len(flops) for flops in chains.values())
        say(f"read {flop_count} flops in {len(chains)} chains from {args.chains}"
            + (f" and {args.partition_chains}" if inner else ""))
        traced = trace_all_chains(args, modules, chains, passed, inner, scan_cells, repeaters, pass_gates)
        chain_plans = {}
        for chain in sorted(chains):
            segments = traced[chain]["segments"]
            cells = traced[chain]["cells"]
            inversions = sum(segments) + sum(scan_cells[cell]["inverting"] for cell in cells)
            invert_in = []
            invert_out = []
            ahead = 0
            for index, cell in enumerate(cells):
                ahead += segments[index]
                invert_in.append(ahead % 2)
                invert_out.append((inversions - ahead) % 2)
                ahead += scan_cells[cell]["inverting"]
            chain_plans[chain] = {"flops": chains[chain], "cells": cells, "in": invert_in, "out": invert_out}
            say(f"chain {chain}: {len(cells)} flops traced position by position, {inversions} inversions in all")

        # Check the flops of the netlist under test against the chains
        design_flops, clocks = find_design_flops(modules, args.top, sequential, cell_ports, repeaters,
                                                 args.unscanned)
        if args.unscanned:
            say(f"{len(args.unscanned)} flops outside scan kept as kit cells: {', '.join(args.unscanned)}")
        in_chains = [flop for flops in chains.values() for flop in flops]
        if len(set(in_chains)) != len(in_chains):
            raise CheckError(f"{len(in_chains) - len(set(in_chains))} flops stand twice in the chain lists")
        missing = [flop for flop in in_chains if flop not in design_flops]
        if missing:
            raise CheckError(f"{len(missing)} chain flops are not flops of the netlist, the first: {missing[0]}")
        outside = sorted(set(design_flops) - set(in_chains))
        spares = [flop for flop in outside if flop.rsplit(".", 1)[-1].startswith("spare_")]
        strays = [flop for flop in outside if flop not in spares]
        say(f"{len(design_flops)} flops in the netlist: {len(in_chains)} in chains, {len(spares)} spare flops left out")
        if strays:
            failures.add(f"{len(strays)} flops of the netlist are in no chain and are not spares, "
                         f"the first: {', '.join(strays[:5])}")

        # Check that the model holds the same flops by name
        model_flops, model_gates, partitions = find_model_flops(synth, args.top, sequential, args.unscanned)
        ids, gate_ids, bases = number_model(model_flops, model_gates, partitions, args.top)
        design_partitions = sorted({flop.split(".", 1)[0] for flop in in_chains if "." in flop
                                    and modules[args.top]["cells"].get(flop.split(".", 1)[0]) in modules})
        model_partitions = sorted(bases)
        if design_partitions != model_partitions:
            raise CheckError(f"the partition instances differ: {', '.join(design_partitions) or 'none'} under test, "
                             f"{', '.join(model_partitions) or 'none'} in the model")
        # Take each used spare flop as the register of the synthesized netlist that it implements
        renamed = read_renames(args.rename, ids) if args.rename else {}
        for spare, register in renamed.items():
            ids[spare] = ids[register]
        if renamed:
            say(f"{len(renamed)} spare flops taken as registers of the synthesized netlist, from {args.rename}")
        unmatched = [flop for flop in in_chains if flop not in ids]
        if unmatched:
            failures.add(f"{len(unmatched)} chain flops have no counterpart in the synthesized netlist, "
                         f"the first: {', '.join(unmatched[:5])}")
        extra = [name for name in ids if name not in set(in_chains) and name not in set(renamed.values())]
        if extra:
            failures.add(f"{len(extra)} flops of the synthesized netlist are in no chain, the first: "
                         f"{', '.join(extra[:5])}")
        if unmatched or extra:
            raise CheckError("the netlist under test and the synthesized netlist hold different flops")
        for flop in in_chains:
            model_cell = cell_of(synth, args.top, renamed.get(flop, flop))
            if sequential[model_cell]["edge"] != scan_cells[design_flops[flop]]["edge"]:
                raise CheckError(f"{flop} is a {design_flops[flop]} under test and a {model_cell} in the model")
        say(f"every chain flop has its counterpart by name in the synthesized netlist, "
            f"{len(ids)} flops and {len(gate_ids)} clock gates in the model")

        # Place the loads and unloads in the shift window
        positions, window, lost = plan_window(chain_plans, scan_cells, clocks, args.capture_clock,
                                              held_clocks)
        held = [flop for flop, entry in positions.items() if entry["clock"] in held_clocks]
        for flop in lost:
            if positions[flop]["clock"] not in held_clocks:
                raise CheckError(f"the captured value of {flop} is overwritten before it shifts out")
        say(f"shift window of {window} cycles; {len(held)} flops on {', '.join(held_clocks)} keep their loaded "
            f"value in the capture cycle, {len(lost)} of them are overwritten in the unload and not compared")

        # Draw the loads: random, all zeros and all ones
        rng = random.Random(args.seed)
        flop_bits = len(ids)
        design_inputs, input_bits = pattern_inputs(modules[args.top], clock_names)
        model_inputs, model_input_bits = pattern_inputs(synth[args.top], clock_names)
        if sorted(entry[:2] for entry in design_inputs) != sorted(entry[:2] for entry in model_inputs):
            raise CheckError("the inputs of the netlist under test and of the synthesized netlist differ")
        copies = [(flop, entry["copy_of"]) for flop, entry in positions.items() if "copy_of" in entry]
        if copies:
            say(f"{len(copies)} flops load as copies of the flop ahead of them: "
                f"{', '.join(flop for flop, _ in copies[:5])}")
        loads = []
        inputs = []
        labels = []

        # Add a load, with each copy set to the value that its source flop shifts into it
        def add_load(value, input_value, label):
            for flop, source in copies:
                plan = chain_plans[positions[flop]["chain"]]
                bit = (value >> ids[source]) & 1 ^ plan["in"][positions[source]["position"]] \
                    ^ plan["in"][positions[flop]["position"]]
                value = value & ~(1 << ids[flop]) | bit << ids[flop]
            loads.append(value)
            inputs.append(input_value)
            labels.append(label)

        for _ in range(args.patterns):
            add_load(rng.getrandbits(flop_bits), rng.getrandbits(input_bits), "random")
        add_load(0, 0, "all zeros")
        add_load((1 << flop_bits) - 1, (1 << input_bits) - 1, "all ones")

        # Draw biased loads, in which the enables of rarely opened clock gates are more likely
        biases = [4, 12, 2, 14, 1, 15, 8]

        def add_candidates():
            for index in range(args.candidates):
                ones = biases[index % len(biases)]
                add_load(biased_bits(rng, flop_bits, ones), biased_bits(rng, input_bits, ones),
                         f"clock-gate search, bias {ones}/16")

        add_candidates()

        # Write the model netlists, its cells and its harness
        model_dir = work / "model"
        model_dir.mkdir(exist_ok=True)
        model_netlists = write_model_netlists(args.synth, synth, model_flops, model_gates, partitions, bases,
                                              args.top, sequential, model_dir)
        used_model = {cell for module in synth.values() for cell in module["cells"].values()}
        write_model_cells(sequential, cell_ports, used_model, args.model, model_dir / "capture_model_cells.sv")
        by_model_input = {name: offset for name, _, offset in model_inputs}
        gate_bits = max(len(gate_ids), 1)
        model_clocks = [clock for clock in clock_names if any(name == clock for _, name, _ in synth[args.top]["ports"])]
        (model_dir / "capture_model.sv").write_text(f"""// Model harness of {args.top}, written by scripts/scan_capture.py

module capture_model (
  input logic clk,
  input logic tck,
  input logic [capture_model_pkg::INPUT_BITS-1:0] inputs
);

  {args.top} model (
{harness_connections(synth[args.top], model_inputs, model_clocks, False)}
  );

endmodule
""")
        next_states = {}
        enables = {}
        model_time = 0.0

        # Simulate the loads from first on twice: macro outputs unknown, then 0
        def model_round(number, first):
            round_dir = model_dir / f"round{number}"
            round_dir.mkdir(exist_ok=True)
            model_input_values = []
            for value in inputs[first:]:
                converted = 0
                for name, width, offset in design_inputs:
                    converted |= ((value >> offset) & ((1 << width) - 1)) << by_model_input[name]
                model_input_values.append(converted)
            write_text_lines(round_dir / "loads.hex", [hex_line(value, flop_bits) for value in loads[first:]])
            write_text_lines(round_dir / "inputs.hex", [hex_line(value, max(model_input_bits, 1))
                                                        for value in model_input_values])
            result_path = work / f"model_result_{number}.txt"
            result_path.unlink(missing_ok=True)
            (round_dir / "capture_model_pkg.sv").write_text(f"""// Model plan, written by scripts/scan_capture.py

package capture_model_pkg;
  localparam int FLOPS = {flop_bits};
  localparam int GATE_BITS = {gate_bits};
  localparam int PATTERNS = {len(loads) - first};
  localparam int INPUT_BITS = {max(model_input_bits, 1)};
  localparam string LOAD_FILE = "{(round_dir / 'loads.hex').resolve()}";
  localparam string INPUT_FILE = "{(round_dir / 'inputs.hex').resolve()}";
  localparam string RESULT_FILE = "{result_path.resolve()}";
  logic [FLOPS-1:0] load_word;
  logic [FLOPS-1:0] next_word;
  logic [GATE_BITS-1:0] enable_word;
  logic macro_fill;
  event load_now;
  event sample_now;
  event read_now;
endpackage
""")
            model_list = work / f"model_files_{number}.f"
            sources = [str(path.resolve()) for path in model_files]
            sources += [str((round_dir / "capture_model_pkg.sv").resolve()),
                        str((model_dir / "capture_model_cells.sv").resolve())]
            sources += [str(path.resolve()) for path in model_netlists]
            sources += [str((model_dir / "capture_model.sv").resolve()), str(MODEL_BENCH)]
            write_text_lines(model_list, sources)
            say(f"model round {number}: loads {first} to {len(loads) - 1}, each captured with the macro outputs "
                f"unknown and again at 0")
            elapsed = run_bench(args.simulator, model_list, "scan_capture_model_tb", work, f"model_{number}",
                                args.timeout, "CAPTURE MODEL DONE")
            count = len(loads) - first
            lines = read_result_lines(result_path, 2 * count, None,
                                      rf"\d+ [01] [01xz]{{{flop_bits}}} [01xz]{{{gate_bits}}}")
            for line in lines:
                pattern, fill, state, gates = line.split()
                next_states[(first + int(pattern), int(fill))] = state[::-1]
                if fill == "0":
                    enables[first + int(pattern)] = gates[::-1]
            if any((pattern, fill) not in next_states for pattern in range(first, len(loads)) for fill in (0, 1)):
                raise CheckError(f"the model result of round {number} repeats or misses a load")
            return elapsed

        model_time += model_round(0, 0)

        # Choose searched loads until every clock gate's enable is seen 0 and 1, and search again while one is not
        gate_names = sorted(gate_ids, key=gate_ids.get)
        chosen = list(range(args.patterns + 2))
        seen = {(gate, value) for pattern in chosen for gate in gate_names
                for value in "01" if enables[pattern][gate_ids[gate]] == value}
        wanted = {(gate, value) for gate in gate_names for value in "01"} - seen
        searched = list(range(args.patterns + 2, len(loads)))
        rounds = 1
        while True:
            best = None
            best_gain = set()
            for pattern in searched:
                gain = {(gate, value) for gate, value in wanted if enables[pattern][gate_ids[gate]] == value}
                if len(gain) > len(best_gain):
                    best, best_gain = pattern, gain
            if best is not None:
                chosen.append(best)
                searched.remove(best)
                wanted -= best_gain
                continue
            if not wanted or rounds >= args.search_rounds:
                break
            say(f"{len(wanted)} clock-gate enables not yet seen, drawing {args.candidates} more loads")
            first = len(loads)
            add_candidates()
            model_time += model_round(rounds, first)
            searched += list(range(first, len(loads)))
            rounds += 1
        for gate, value in sorted(wanted):
            failures.add(f"clock gate {gate}: enable never {value} at a capture, in {len(loads)} loads drawn")
        directed_gates = len(chosen) - args.patterns - 2
        say(f"{directed_gates} searched loads added for the clock-gate enables, from {len(loads) - args.patterns - 2} "
            f"drawn in {rounds} round(s)")

        # Write the scan input stream and the inputs of each chosen load
        chain_count = len(chain_plans)
        pattern_count = len(chosen)
        cycles = pattern_count * (window + 1) + window
        stream = [0] * cycles
        for order, pattern in enumerate(chosen):
            start = order * (window + 1)
            value = loads[pattern]
            for flop, entry in positions.items():
                if "copy_of" in entry:
                    continue
                plan = chain_plans[entry["chain"]]
                bit = (value >> ids[flop]) & 1
                if bit ^ plan["in"][entry["position"]]:
                    stream[start + entry["load_cycle"]] |= 1 << entry["chain"]
        dut_dir = work / "dut"
        dut_dir.mkdir(exist_ok=True)
        write_text_lines(dut_dir / "stream.hex", [hex_line(value, chain_count) for value in stream])
        write_text_lines(dut_dir / "inputs.hex", [hex_line(inputs[pattern], max(input_bits, 1)) for pattern in chosen])
        design_clocks = [clock for clock in clock_names
                         if any(name == clock for _, name, _ in modules[args.top]["ports"])]
        if args.capture_clock not in design_clocks:
            raise CheckError(f"{args.top} has no clock {args.capture_clock}")
        ports = {name: width for _, name, width in modules[args.top]["ports"]}
        for needed in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            if needed not in ports:
                raise CheckError(f"{args.top} has no port {needed}")
        if ports["scan_in"] != chain_count or ports["scan_out"] != chain_count:
            raise CheckError(f"{args.top} has {ports['scan_in']} scan inputs, the chain lists {chain_count} chains")
        (dut_dir / "capture_plan_pkg.sv").write_text(f"""// Scan capture plan, written by scripts/scan_capture.py

package capture_plan_pkg;
  localparam int CHAINS = {chain_count};
  localparam int WINDOW = {window};
  localparam int PATTERNS = {pattern_count};
  localparam int CYCLES = {cycles};
  localparam int INPUT_BITS = {max(input_bits, 1)};
  localparam real PERIOD_NS = 10.0;
  localparam string STREAM_FILE = "{(dut_dir / 'stream.hex').resolve()}";
  localparam string INPUT_FILE = "{(dut_dir / 'inputs.hex').resolve()}";
  localparam string OBSERVED_FILE = "{(work / 'observed.txt').resolve()}";
endpackage
""")
        (dut_dir / "capture_dut.sv").write_text(f"""// Scan capture harness of {args.top}, written by scripts/scan_capture.py

module capture_dut (
  input  logic clk,
  input  logic tck,
  input  logic scan_en,
  input  logic [capture_plan_pkg::CHAINS-1:0] scan_in,
  output logic [capture_plan_pkg::CHAINS-1:0] scan_out,
  input  logic [capture_plan_pkg::INPUT_BITS-1:0] inputs
);

  {args.top} dut (
{harness_connections(modules[args.top], design_inputs, design_clocks, True)}
  );

endmodule
""")
        dut_list = work / "dut_files.f"
        sources = [str(path.resolve()) for path in model_files] + [str(Path(model).resolve()) for model in args.model]
        sources += [str(Path(path).resolve()) for path in args.netlist]
        sources += [str((dut_dir / name).resolve()) for name in ("capture_plan_pkg.sv", "capture_dut.sv")]
        sources.append(str(BENCH))
        write_text_lines(dut_list, sources)
        say(f"netlist: {pattern_count} loads in {cycles} cycles, {window} shift cycles and one capture cycle each")
        dut_time = run_bench(args.simulator, dut_list, "scan_capture_tb", work, "netlist", args.timeout,
                             "CAPTURE DONE")
        observed = read_result_lines(work / "observed.txt", cycles, chain_count, r"[01xz]+")

        # Compare every unloaded bit with the model's next state
        compared = 0
        masked = {MASK_MACRO: 0, MASK_OTHER: 0}
        mismatches = []
        other_unknown = {}
        seen_values = {flop: set() for flop in positions}
        not_compared = 0
        for order, pattern in enumerate(chosen):
            capture_cycle = order * (window + 1) + window
            unknown_state = next_states[(pattern, 0)]
            filled_state = next_states[(pattern, 1)]
            for flop, entry in positions.items():
                plan = chain_plans[entry["chain"]]
                position = entry["position"]
                if entry["sample"] == "lost":
                    not_compared += 1
                    continue
                cycle = capture_cycle if entry["sample"] is None else capture_cycle + 1 + entry["sample"]
                seen_bit = observed[cycle][chain_count - 1 - entry["chain"]]
                model_bit = unknown_state[ids[flop]]
                if model_bit not in "01":
                    if filled_state[ids[flop]] in "01":
                        masked[MASK_MACRO] += 1
                    else:
                        masked[MASK_OTHER] += 1
                        other_unknown[flop] = other_unknown.get(flop, 0) + 1
                    continue
                compared += 1
                expected = str(int(model_bit) ^ plan["out"][position])
                if seen_bit != expected:
                    mismatches.append((order, pattern, flop, entry, expected, seen_bit))
                else:
                    seen_values[flop].add(model_bit)
        capturing = [flop for flop in positions if flop not in held]
        never_toggled = sorted(flop for flop in capturing if len(seen_values[flop]) < 2)
        never_compared = [flop for flop in never_toggled if not seen_values[flop]]
        write_text_lines(work / "never_toggled.txt", [f"{flop} {''.join(sorted(seen_values[flop])) or 'masked'}"
                                                      for flop in never_toggled])

        # Count the loaded values of the watched flops
        watched = []
        for expression in args.watch:
            names = sorted(name for name in ids if re.search(expression, name))
            if not names:
                failures.add(f"no flop matches --watch {expression}")
            for name in names:
                ones = sum((loads[pattern] >> ids[name]) & 1 for pattern in chosen)
                watched.append((name, pattern_count - ones, ones))
                if ones in (0, pattern_count):
                    failures.add(f"watched flop {name} is loaded {int(ones > 0)} in every pattern")

        # Report the figures of the level
        figures.append(f"level: {args.top} ({', '.join(args.netlist)})")
        figures.append(f"model: {', '.join(args.synth)}")
        figures.append(f"patterns: {pattern_count} ({args.patterns} random, 2 directed: all zeros and all ones, "
                       f"{directed_gates} directed for clock-gate enables; seed {args.seed})")
        figures.append(f"flops: {len(positions)} in {chain_count} chains, {len(spares)} spare flops left out, "
                       f"{len(held)} on {', '.join(held_clocks)} held in the capture cycle, "
                       f"{len(copies)} loaded as copies of the flop ahead of them")
        input_names = ", ".join(name for name, _, _ in design_inputs)
        figures.append(f"inputs: {input_bits} bits set per pattern and held across the capture edge ({input_names})")
        figures.append(f"bits compared: {compared}")
        figures.append(f"bits masked: {sum(masked.values())} ({masked[MASK_MACRO]} {MASK_MACRO}, "
                       f"{masked[MASK_OTHER]} {MASK_OTHER})")
        figures.append(f"bits not observed: {not_compared} (held flops overwritten in the unload)")
        figures.append(f"mismatches: {len(mismatches)}")
        figures.append(f"flops never seen to capture both 0 and 1: {len(never_toggled)} of {len(capturing)} "
                       f"on {args.capture_clock}, {len(never_compared)} of them masked in every pattern "
                       f"(list in {work / 'never_toggled.txt'})")
        figures.append("this is a toggle figure of the capture logic, not a stuck-at fault coverage: "
                       "no fault simulation was run")
        for gate in gate_names:
            counts = [sum(1 for pattern in chosen if enables[pattern][gate_ids[gate]] == value) for value in "01"]
            figures.append(f"clock gate {gate}: enable 0 in {counts[0]} patterns, 1 in {counts[1]}")
        for name, zeros, ones in watched:
            figures.append(f"watched {name}: loaded 0 in {zeros} patterns, 1 in {ones}")
        figures.append(f"run time: model {model_time:.0f} s, netlist {dut_time:.0f} s, "
                       f"all {time.monotonic() - started:.0f} s")
        for line in figures:
            say(line)
        for flop in never_toggled[:20]:
            say(f"never toggled: {flop}")
        for flop, count in sorted(other_unknown.items())[:20]:
            say(f"masked, {MASK_OTHER}: {flop} in {count} patterns")
        for order, pattern, flop, entry, expected, seen_bit in mismatches[:20]:
            say(f"mismatch: pattern {order} ({labels[pattern]}), chain {entry['chain']} position {entry['position']} "
                f"{flop}: expected {expected}, scan_out gave {seen_bit}")
        if mismatches:
            order, pattern, flop, entry, expected, seen_bit = mismatches[0]
            bad_flops = {item[2] for item in mismatches}
            failures.add(f"{len(mismatches)} mismatches in {compared} compared bits, "
                         f"at {len(bad_flops)} flops; the first: pattern {order}, {flop}, expected {expected}, "
                         f"scan_out gave {seen_bit}")
        if compared == 0:
            failures.add("no bit was compared")
        if failures:
            raise CheckError(f"{len(failures)} check(s) failed")
    except CheckError as error:
        say(f"FAIL {error}")
        failures.append(str(error))
        verdict = "SCAN CAPTURE FAIL"
    except Exception as error:
        traceback.print_exc()
        say(f"FAIL the check crashed: {error!r}")
        failures.append(f"the check crashed: {error!r}")
        verdict = "SCAN CAPTURE FAIL"
    else:
        verdict = "SCAN CAPTURE PASS"

    # Keep the record of the run in the work folder
    try:
        work.mkdir(parents=True, exist_ok=True)
        record = figures + [f"failure: {message}" for message in failures] + [f"verdict: {verdict}"]
        write_text_lines(work / "record.txt", record)
        say(f"record written to {work / 'record.txt'}")
    except OSError as error:
        say(f"FAIL the record could not be written: {error}")
        verdict = "SCAN CAPTURE FAIL"
    print(verdict, flush=True)
    return 0 if verdict.endswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
