#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Targets of each level, from the specification's floorplan and scan sections
TARGETS = {
    "top": {
        "die": (190.0, 480.0),
        "die_tolerance": 0.05,
        "max_channel": 12.0,
        "max_layer": "M7",
        "max_supply_layer": "M9",
        "partition": "ldpc_engine",
        "partitions": 4,
        "orientations": {"ldpc_engine": "N", "fakeram_256x128": "FN", "fakeregfile_128x64": "N"},
        "macro_counts": {"ldpc_engine": 4, "fakeram_256x128": 4, "fakeregfile_128x64": 2},
        "sides": [
            (r"s_axis_", "W"), (r"m_axis_", "E"), (r"(tck|tms|tdi|tdo|trst_n)$", "N"),
            (r"pmc_", "N"), (r"clk$", "N"), (r"scan_out\[", "N"), (r"scan_(in\[|en$|mode$)", "S"),
        ],
        "chains": {"clk": 20, "tck": 1},
        "passed_chains": 48,
        "max_chain": 400,
        "row_halo": 1.08,
    },
    "partition": {
        "aspect": (0.9, 1.1),
        "utilization": 0.46,
        "utilization_growth": 0.10,
        "max_layer": "M6",
        "max_supply_layer": "M6",
        "orientations": {"fakeregfile_128x64": "N"},
        "macro_counts": {"fakeregfile_128x64": 6},
        "sides": [
            (r"(rst_n|ld_|cfg_)", "W"), (r"(ul_|st_idle)", "E"), (r"(bist_|scan_out)", "N"),
            (r"scan_(in|en|mode)", "S"),
        ],
        "chains": {"clk": 12},
        "passed_chains": 0,
        "max_chain": 400,
        "row_halo": 1.08,
    },
}
SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|INV|HB)")
SPARE_PREFIX = "spare_"
LAYER_RANK = {f"M{index}": index for index in range(1, 10)}


def layer_rank(name):
    return LAYER_RANK.get(name, 10 if name.lower() == "pad" else 0)


class Lef:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.outputs = defaultdict(set)

    def read(self, path):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section is None:
                    words = text.split()
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                        self.die = tuple(value / self.units for value in numbers[:2] + numbers[-2:])
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                self.statement(section, statement.strip())
                statement = ""

    def statement(self, section, text):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            return
        name = words[1]
        if section == "COMPONENTS":
            master = words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, float(x) / self.units, float(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", None, None, None)
        elif section == "PINS":
            joined = " ".join(words)
            direction = re.search(r"\+ DIRECTION (\w+)", joined)
            layer = re.search(r"\+ LAYER (\w+)", joined)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", joined)
            use = re.search(r"\+ USE (\w+)", joined)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "",
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)) / self.units, float(place.group(3)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            self.nets[name] = connections
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d)", " ".join(words)))
        elif section == "SPECIALNETS":
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d|Pad)", " ".join(words)))


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
                match = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", line)
                if match:
                    settings.setdefault("signal_layers", f"{match.group(1)}-{match.group(2)}")
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failures += 1
            shown = "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "")
            print(f"FAIL {name}: {shown}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


def box(design, lef, name):
    master, _, x, y, orient = design.components[name]
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_area(design):
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for words in design.rows:
        x, y = float(words[3]) / design.units, float(words[4]) / design.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / design.units
        site_width = step_x if step_x else 0.054
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + count_x * site_width)
        y1 = max(y1, y + count_y * 0.27)
    return (x0, y0, x1, y1)


def pin_side(design, pin):
    x, y = pin["at"]
    die = design.die
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def check_area(report, level, targets, design, lef, settings):
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    core = core_area(design)
    core_size = (core[2] - core[0]) * (core[3] - core[1])
    unplaced = [name for name, part in design.components.items() if part[1] == "UNPLACED"]
    report.result("every component placed", unplaced, f"{len(design.components)} components")
    unknown = sorted({part[0] for part in design.components.values() if part[0] not in lef.size})
    report.result("every master has a LEF", unknown)
    area = 0.0
    spare_area = 0.0
    for name, part in design.components.items():
        if part[0] in lef.size and not lef.kind.get(part[0], "").startswith("CORE SPACER"):
            width, height = lef.size[part[0]]
            if name.startswith(SPARE_PREFIX):
                spare_area += width * height
            else:
                area += width * height
    # The spare groups are fixed before placement and carry no logic, so the
    # limit holds the other cells, and the spares are told apart
    utilization = area / core_size
    spares = f", spare cells {spare_area / core_size:.2%} more" if spare_area else ""
    if level == "top":
        want_width, want_height = targets["die"]
        tolerance = targets["die_tolerance"]
        faults = []
        if abs(die_width - want_width) > tolerance * want_width or abs(die_height - want_height) > tolerance * want_height:
            faults.append(f"die {die_width:.2f} x {die_height:.2f} um, planned {want_width} x {want_height} um")
        report.result("die size", faults, f"{die_width:.2f} x {die_height:.2f} um")
        limit = float(settings.get("max_utilization", "nan"))
        faults = [] if utilization <= limit else [f"{utilization:.1%} over the limit of {limit:.0%}"]
        if limit != limit:
            faults = ["max_utilization missing from the settings"]
        report.result("utilization", faults, f"{utilization:.1%} of the core{spares}")
    else:
        low, high = targets["aspect"]
        aspect = die_width / die_height
        faults = [] if low <= aspect <= high else [f"aspect {aspect:.2f}, not near-square"]
        report.result("near-square die", faults, f"{die_width:.2f} x {die_height:.2f} um")
        planned = float(settings.get("utilization", "nan"))
        faults = []
        if planned != targets["utilization"]:
            faults.append(f"flow plans {planned} against {targets['utilization']}")
        if not targets["utilization"] - 0.02 <= utilization <= targets["utilization"] + targets["utilization_growth"]:
            faults.append(f"placed {utilization:.1%}, outside {targets['utilization']:.0%} to "
                          f"{targets['utilization'] + targets['utilization_growth']:.0%}")
        report.result("utilization", faults, f"{utilization:.1%} of the core{spares}")
    return core


def check_macros(report, targets, design, lef, settings, core):
    macros = [name for name, part in design.components.items() if lef.kind.get(part[0], "").startswith("BLOCK")]
    counts = defaultdict(int)
    for name in macros:
        counts[design.components[name][0]] += 1
    faults = [f"{count} x {master}, planned {targets['macro_counts'].get(master, 0)}"
              for master, count in counts.items() if count != targets["macro_counts"].get(master, 0)]
    faults += [f"no {master}" for master in targets["macro_counts"] if master not in counts]
    report.result("macro counts", faults, ", ".join(f"{count} x {master}" for master, count in sorted(counts.items())))
    faults = []
    for name in macros:
        master, status, _, _, orient = design.components[name]
        want = targets["orientations"].get(master)
        if want and orient != want:
            faults.append(f"{name} ({master}) is {orient}, planned {want}")
        if status not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is {status}, not fixed")
    report.result("macro orientation", faults)
    halo = float(settings.get("row_halo", targets["row_halo"]))
    faults = []
    boxes = {name: box(design, lef, name) for name in macros}
    for name, area in boxes.items():
        if area[0] < core[0] - 1e-6 or area[1] < core[1] - 1e-6 or area[2] > core[2] + 1e-6 or area[3] > core[3] + 1e-6:
            faults.append(f"{name} outside the core")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other]):
                faults.append(f"{name} overlaps {other}")
    for name, part in design.components.items():
        if name in boxes or part[0] not in lef.size or part[2] is None:
            continue
        cell = box(design, lef, name)
        for macro, area in boxes.items():
            kept = (area[0] - halo + 1e-3, area[1] - halo + 1e-3, area[2] + halo - 1e-3, area[3] + halo - 1e-3)
            if overlap(cell, kept):
                faults.append(f"{name} within the {halo} um halo of {macro}")
                break
    report.result("macros inside the core, apart, with halos kept", faults, f"halo {halo} um")
    return boxes


def check_channels(report, targets, design, boxes):
    partitions = sorted((area for name, area in boxes.items()
                         if design.components[name][0] == targets["partition"]), key=lambda area: area[1])
    faults = []
    if len(partitions) != targets["partitions"]:
        faults.append(f"{len(partitions)} partitions, planned {targets['partitions']}")
    widths = []
    for lower, upper in zip(partitions, partitions[1:]):
        width = upper[1] - lower[3]
        widths.append(width)
        if abs(upper[0] - lower[0]) > 1e-6:
            faults.append(f"partitions at x {lower[0]:.3f} and {upper[0]:.3f} are not in one column")
        if width > targets["max_channel"] + 1e-6:
            faults.append(f"channel of {width:.2f} um above y {lower[3]:.2f}, over {targets['max_channel']} um")
    report.result("partition channels", faults, ", ".join(f"{width:.2f}" for width in widths) + " um")


def check_pins(report, targets, design):
    faults = []
    unplaced = []
    checked = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        for pattern, side in targets["sides"]:
            if re.match(pattern, name):
                checked += 1
                found = pin_side(design, pin)
                if found != side:
                    faults.append(f"{name} on the {found} edge, planned {side}")
                break
    report.result("every pin placed", unplaced)
    report.result("pin sides", faults, f"{checked} pins by interface")


def check_layers(report, targets, design, settings):
    faults = []
    planned = settings.get("signal_layers")
    if not planned:
        faults.append("no signal layers in the settings")
    elif layer_rank(planned.split("-")[1]) > layer_rank(targets["max_layer"]):
        faults.append(f"flow routes signals on {planned}, above {targets['max_layer']}")
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_rank(pin["layer"]) > layer_rank(targets["max_layer"]):
            faults.append(f"pin {name} on {pin['layer']}")
    for layer in design.wire_layers:
        if layer_rank(layer) > layer_rank(targets["max_layer"]):
            faults.append(f"signal wires on {layer}")
    for layer in design.special_layers:
        if layer_rank(layer) > layer_rank(targets["max_supply_layer"]):
            faults.append(f"supply wires on {layer}")
    report.result("routing layers", faults, f"signals up to {targets['max_layer']}, supplies up to "
                  f"{targets['max_supply_layer']}")


def check_scan(report, targets, design, lef):
    loads = defaultdict(list)
    driver = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design.components.get(component, ("?",))[0]
            if pin in lef.outputs.get(master, ()):
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def master(component):
        return design.components[component][0]

    def output_net(component):
        for pin in sorted(lef.outputs.get(master(component), ())):
            if (component, pin) in net_of:
                return net_of[(component, pin)]
        return None

    def clock_root(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            # Pass clock gates by their clock pin and buffers by their input
            net = net_of.get((source, "CLK"), net_of.get((source, "A")))
        return None

    def next_hop(net):
        # Search through buffers and inverters, which repair adds, for the chain's next pin
        queue = [net]
        seen = set()
        found = []
        followers = []
        while queue:
            current = queue.pop(0)
            if current in seen or current is None:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("end", pin))
                    continue
                kind = lef.kind.get(master(component), "")
                if kind.startswith("BLOCK") and pin.startswith("scan_in"):
                    found.append(("block", (component, pin)))
                elif SCAN_FLOP.match(master(component)) and pin == "SI":
                    found.append(("flop", component))
                elif BUFFER.match(master(component)):
                    queue.append(output_net(component))
                elif pin in ("A", "B") and not kind.startswith("BLOCK"):
                    followers.append(component)
        if not found and len(followers) == 1:
            # Follow a clamp or other single gate that carries the chain on, behind any buffers
            return next_hop(output_net(followers[0]))
        return found

    chains = []
    faults = []
    ports = sorted((name for name in design.pins if re.match(r"scan_in\[\d+\]$", name)),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    for port in ports:
        net = next((name for name, connections in design.nets.items() if ("PIN", port) in connections), None)
        flops = []
        clocks = set()
        passed = None
        end = None
        forks = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = next_hop(net)
            if len(found) > 1:
                forks.append(f"{port} forks after {len(flops)} flops")
            if not found:
                break
            kind, item = found[0]
            if kind == "end":
                end = item
                break
            if kind == "block":
                passed = f"{item[0]}/{item[1]}"
                net = net_of.get((item[0], item[1].replace("scan_in", "scan_out")))
            else:
                flops.append(item)
                clocks.add(clock_root(item))
                net = output_net(item)
        faults += forks
        chains.append((port, flops, clocks, passed, end))
    clock_chains = defaultdict(int)
    passed_chains = 0
    for port, flops, clocks, passed, end in chains:
        if end is None:
            faults.append(f"{port} reaches no scan output after {len(flops)} flops")
            continue
        if passed and flops:
            faults.append(f"{port} mixes {len(flops)} flops with the chain of {passed}")
        if passed:
            passed_chains += 1
            continue
        if not flops:
            faults.append(f"{port} reaches {end} through no scan flop")
            continue
        if len(flops) > targets["max_chain"]:
            faults.append(f"{port} holds {len(flops)} flops, over {targets['max_chain']}")
        if len(clocks) != 1 or None in clocks:
            names = ", ".join(sorted(str(clock) for clock in clocks))
            faults.append(f"{port} crosses clocks ({names})")
            continue
        clock_chains[next(iter(clocks))] += 1
    for clock, count in targets["chains"].items():
        if clock_chains.get(clock, 0) != count:
            faults.append(f"{clock_chains.get(clock, 0)} chains on {clock}, planned {count}")
    if passed_chains != targets["passed_chains"]:
        faults.append(f"{passed_chains} partition chains passed through, planned {targets['passed_chains']}")
    longest = max((len(chain[1]) for chain in chains), default=0)
    report.result("scan chains", faults, f"{len(chains)} chains, longest {longest} flops, "
                  + ", ".join(f"{count} on {clock}" for clock, count in sorted(clock_chains.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", default=[], help="Tcl file of the flow's settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition or macro beside the kit's")
    args = parser.parse_args()

    lef = Lef()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    kit = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    for path in kit + [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeregfile_128x64")] + args.lef:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing LEF {path}")
        lef.read(path)
    for path in args.settings:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing settings {path}")
    if not os.path.exists(args.def_file):
        sys.exit(f"check_floorplan: missing DEF {args.def_file}")

    print(f"check_floorplan: {args.level} level, {args.def_file}")
    design = Def(args.def_file)
    if design.die is None or not design.rows:
        sys.exit("check_floorplan: the DEF has no die area or rows")
    settings = read_settings(args.settings)
    targets = TARGETS[args.level]
    report = Report()
    core = check_area(report, args.level, targets, design, lef, settings)
    boxes = check_macros(report, targets, design, lef, settings, core)
    if args.level == "top":
        check_channels(report, targets, design, boxes)
    else:
        print("NOTE partition channels: no channels at this level")
    check_pins(report, targets, design)
    check_layers(report, targets, design, settings)
    check_scan(report, targets, design, lef)
    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
