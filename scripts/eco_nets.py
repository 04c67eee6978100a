#!/usr/bin/env python3
"""Netlist functions for a metal-only change

Reads a flat gate netlist with the kit's Liberty functions, evaluates every
net over random register states, and lists the nets that equal an expression
of registers and ports, or the fan-in cone of a register.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WORDS = 8192


def say(message):
    print(f"eco_nets: {message}", flush=True)


# Stop on an input that cannot be used, with status 2 (1 means that registers differ)
def fail(message):
    print(f"eco_nets: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


# Read each cell's output functions and its sequential pins from Liberty
def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in cell_re.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for pin in pin_re.finditer(body):
                chunk = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0].split("pin(")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            sequential = "ff (" in body or "ff(" in body or "latch (" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


# Name a register by its RTL name, without the synthesis suffix
def register_key(name):
    return name.split("$")[0]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Read the top module's instances and assignments
def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {top} is not in {path}")
    body = match.group(1)
    instance_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    instances = {}
    for cell, name, connections in instance_re.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances[net_name(name)] = (cell, {pin: net_name(net) for pin, net in pin_re.findall(connections) if net})
    assigns = [(net_name(a), net_name(b)) for a, b in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]
    inputs = []
    for msb, lsb, names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for port in names.split(","):
            port = port.strip()
            if msb:
                inputs += [f"{port}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            else:
                inputs.append(port)
    return instances, assigns, inputs


# Turn a Liberty function into a Python expression on bit vectors
def compile_function(function, mask):
    expr = re.sub(r"\b1\b", str(mask), re.sub(r"\b0\b", "0", function))
    expr = expr.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
    return compile(f"({expr}) & {mask}", function, "eval")


class Netlist:
    def __init__(self, netlist, top, liberty, hold):
        self.cells = read_liberty(liberty)
        self.instances, self.assigns, self.inputs = read_netlist(netlist, top)
        self.mask = (1 << WORDS) - 1
        self.hold = hold
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.gates = []
        for name, (cell, pins) in self.instances.items():
            info = self.cells.get(cell)
            if info is None:
                continue
            for pin, net in pins.items():
                direction, function = info["pins"].get(pin, ("", None))
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            if info["sequential"]:
                self.registers[name] = cell
            else:
                outs = [(pin, f) for pin, (d, f) in info["pins"].items() if d == "output" and f and pin in pins]
                if outs:
                    self.gates.append(name)

    # Evaluate every net, with each register state, macro output and input drawn from its own name
    def evaluate(self, seed=1):
        def draw(name):
            return random.Random(f"{seed}:{name}").getrandbits(WORDS)

        value = {"1'b0": 0, "1'b1": self.mask}
        for port in self.inputs:
            level = self.hold.get(port)
            value[port] = draw(port) if level is None else (self.mask if level else 0)
        for name in self.registers:
            cell, pins = self.instances[name]
            state = draw(register_key(name))
            for pin, net in pins.items():
                direction, function = self.cells[cell]["pins"].get(pin, ("", None))
                if direction == "output":
                    value[net] = (~state & self.mask) if pin.startswith("QN") else state
        for name, (cell, pins) in self.instances.items():
            if cell not in self.cells:
                for pin, net in pins.items():
                    bits = [net_name(bit) for bit in net.strip("{} ").split(",")] if net.startswith("{") else [net]
                    for position, bit in enumerate(bits):
                        if bit not in value and bit not in self.drivers:
                            value[bit] = draw(f"{name}/{pin}[{len(bits) - 1 - position}]")
        compiled = {}
        pending = list(self.gates)
        for _ in range(200):
            if not pending:
                break
            left = []
            for name in pending:
                cell, pins = self.instances[name]
                info = self.cells[cell]
                ready = all(net in value for pin, net in pins.items() if info["pins"].get(pin, ("",))[0] == "input")
                if not ready:
                    left.append(name)
                    continue
                inputs = {pin: value[net] for pin, net in pins.items() if info["pins"].get(pin, ("",))[0] == "input"}
                for pin, (direction, function) in info["pins"].items():
                    if direction == "output" and function and pin in pins:
                        key = (cell, pin)
                        if key not in compiled:
                            compiled[key] = compile_function(function, self.mask)
                        value[pins[pin]] = eval(compiled[key], {}, {"v": inputs})
            for target, source in self.assigns:
                if source in value:
                    value[target] = value[source]
            if len(left) == len(pending):
                break
            pending = left
        self.value = value
        return value

    def state(self, register):
        cell, pins = self.instances[register]
        for pin, net in pins.items():
            if pin.startswith("QN"):
                return ~self.value[net] & self.mask
            if pin == "Q":
                return self.value[net]
        fail(f"{register} has no output")

    def find(self, target):
        found = []
        for net, word in self.value.items():
            if word == target:
                found.append((net, "equal"))
            elif word == (~target & self.mask):
                found.append((net, "complement"))
        return found


# Value of each register's data pin, by register name
def next_states(design, rename):
    states = {}
    for name in design.registers:
        cell, pins = design.instances[name]
        if "D" in pins:
            states[rename.get(name, register_key(name))] = design.value.get(pins["D"])
    return states


# Compare the next state of every register of two netlists, from equal register states
def compare(first, second, rename):
    inverse = {register_key(v): k for k, v in rename.items()}
    for name in rename:
        if name not in first.registers:
            fail(f"{name} is not a register of {sys.argv}")
    first.registers = {n: c for n, c in first.registers.items()}
    keyed = {}
    for name in list(first.registers):
        keyed[name] = rename.get(name, name)
    # Draw each renamed register's state under the name that it has in the second netlist
    original = register_key
    globals()["register_key"] = lambda name: original(keyed.get(name, name))
    first.evaluate()
    globals()["register_key"] = original
    second.evaluate()
    a = next_states(first, {n: original(r) for n, r in rename.items()})
    b = next_states(second, {})
    only_first = sorted(set(a) - set(b))
    only_second = sorted(set(b) - set(a))
    differ = sorted(k for k in set(a) & set(b) if a[k] != b[k])
    undefined = sorted(k for k in set(a) | set(b) if a.get(k, 0) is None or b.get(k, 0) is None)
    say(f"registers: {len(a)} in the first, {len(b)} in the second, {len(set(a) & set(b))} in both")
    for label, names in (("only in the first", only_first), ("only in the second", only_second),
                         ("next state differs", differ), ("next state not evaluated", undefined)):
        say(f"{label}: {len(names)}")
        for name in names[:60]:
            say(f"  {name}")
    return 1 if (only_second or differ or undefined) else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="outrigger")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--expr", action="append", default=[], help="NAME=python expression of r('register') and p('port')")
    parser.add_argument("--expr-file", help="file of LABEL = EXPRESSION lines, '#' for comments")
    parser.add_argument("--write", help="file for the nets found, a line each: tap LABEL NET equal|complement")
    parser.add_argument("--against", help="a second netlist whose registers' next states are compared with the first's")
    parser.add_argument("--rename", action="append", default=[], help="INSTANCE=REGISTER: a register of the first netlist under its name in the second")
    args = parser.parse_args()
    hold = {}
    for item in args.hold:
        port, level = item.split("=")
        hold[port] = int(level)
    design = Netlist(args.netlist, args.top, args.liberty, hold)
    say(f"{len(design.instances)} instances, {len(design.registers)} registers, {len(design.gates)} gates")
    design.evaluate()
    regs = design.registers
    if args.against:
        return compare(design, Netlist(args.against, args.top, args.liberty, hold), dict(item.split("=") for item in args.rename))

    def r(pattern):
        names = [name for name in regs if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{pattern} matches {len(names)} registers")
        return design.state(names[0])

    def p(port):
        return design.value[port]

    if args.expr_file:
        for number, line in enumerate(Path(args.expr_file).read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if "=" not in line:
                fail(f"{args.expr_file}:{number}: unparsed line: {line}")
            label, expr = line.split("=", 1)
            args.expr.append(f"{label.strip()}={expr.strip()}")
    lines = []
    for item in args.expr:
        label, expr = item.split("=", 1)
        target = eval(expr, {"r": r, "p": p, "M": design.mask}) & design.mask
        if target in (0, design.mask):
            fail(f"{label} is constant over every drawn state")
        hits = design.find(target)
        say(f"{label}: {len(hits)} nets")
        if not hits:
            fail(f"no net equals {label} or its complement")
        lines += [f"tap {label} {net} {polarity}" for net, polarity in sorted(hits)]
        for net, polarity in hits[:20]:
            driver = design.drivers.get(net, ("port", ""))
            loads = design.loads.get(net, [])
            cell = design.instances[driver[0]][0] if driver[0] in design.instances else "port"
            say(f"  {net} {polarity} driven by {driver[0]}/{driver[1]} ({cell}), {len(loads)} loads")
    if args.write:
        Path(args.write).write_text("# Nets found by function in " + args.netlist + ", written by scripts/eco_nets.py\n"
                                    + "\n".join(lines) + "\n")
        say(f"wrote {len(lines)} nets to {args.write}")


if __name__ == "__main__":
    sys.exit(main())
