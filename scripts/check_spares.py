#!/usr/bin/env python3
# Spare cell check of a final layout

import argparse
import bisect
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROW_HEIGHT = 0.270
KINDS = ("base", "dense")
SETTINGS = ("spare_prefix", "spare_cells", "spare_tie_low", "spare_tie_high")
STATUSES = ("FIXED", "FIRM", "PLACED", "COVER", "UNPLACED")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Orientations that a single-height cell may take in a row of each orientation
ROW_ORIENTATIONS = {"N": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"S", "FS"}, "FN": {"FN", "N"}}
COUNTED = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
NUMBER = r"-?\d+(?:\.\d+)?"
GROUP_LINE = re.compile(rf"group\s+(\d+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})")
CELL_LINE = re.compile(rf"cell\s+(\d+)\s+(\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+(\S+)")
USED_LINE = re.compile(r"used\s+(\S+)\s+(\S+)\s+([^\s=]+)((?:\s+\w+=\S+)+)")
SHOWN = 5
INPUT_NAMES = {"lef": "LEFs", "plan": "plan", "list": "plan list", "chains": "chain list", "def": "DEF",
               "used": "used list"}


class CheckError(Exception):
    pass


def say(message):
    print(f"check_spares: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Cell LEFs: size, class, and the direction and use of each pin
class Lef:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        self.sites = {}

    def read(self, path):
        macros = 0
        macro = None
        pin = None
        site = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE" and len(words) >= 4:
                    self.sites[site] = float(words[1])
                    site = None
                elif words[0] == "END" and site:
                    site = None
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros += 1
                    self.pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == (pin or macro):
                    if pin:
                        pin = None
                    else:
                        macro = None
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: unparsed SIZE of {macro}")
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    self.pins[macro][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    self.pins[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    self.pins[macro][pin]["use"] = words[1]
        if not macros and not self.sites:
            raise CheckError(f"{path} holds no MACRO or SITE")

    def signal_pins(self, master, direction):
        return sorted(name for name, pin in self.pins.get(master, {}).items()
                      if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))

    def clock_pins(self, master):
        return sorted(name for name, pin in self.pins.get(master, {}).items() if pin["use"] == "CLOCK")

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def physical_kind(self, master):
        kind = self.kind.get(master, "")
        if kind.startswith("CORE WELLTAP"):
            return "tap"
        if kind.startswith("CORE SPACER"):
            return "decap" if master.startswith("DECAP") else "fill"
        return None


# Spare settings of the level's stage script
def read_plan(path):
    text = Path(path).read_text()
    found = defaultdict(set)
    strict = re.compile(r"^\s*set\s+(\w+)\s+(\{[^{}]*\}|[^\s{}\[\]$;]+)\s*$", re.M)
    for match in strict.finditer(text):
        if match.group(1) in SETTINGS:
            found[match.group(1)].add(match.group(2))
    faults = []
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\b", line)
        if match and match.group(1) in SETTINGS and not strict.match(line) and "{" not in line:
            faults.append(f"unparsed setting: {line.strip()}")
    plan = {}
    for name in SETTINGS:
        values = found.get(name, set())
        if not values:
            faults.append(f"{name} is missing or unparsed")
        elif len(values) > 1:
            faults.append(f"{name} is set to {len(values)} different values")
        else:
            plan[name] = next(iter(values))
    if "spare_cells" in plan:
        words = plan["spare_cells"].strip("{}").split()
        cells = {}
        if not words or len(words) % 2:
            faults.append(f"spare_cells holds {len(words)} words, not master and count pairs")
        for master, count in zip(words[0::2], words[1::2]):
            if not re.fullmatch(r"\w+", master) or not re.fullmatch(r"[1-9]\d*", count):
                faults.append(f"spare_cells pair '{master} {count}' is not a master and a count")
            elif master in cells:
                faults.append(f"spare_cells names {master} twice")
            else:
                cells[master] = int(count)
        plan["spare_cells"] = cells
    for name in ("spare_prefix", "spare_tie_low", "spare_tie_high"):
        if name in plan and plan[name].startswith("{"):
            faults.append(f"{name} is a list, not a name")
    if faults:
        raise CheckError("; ".join(f"{path}: {fault}" for fault in faults))
    return plan


# Plan list written by the spare stage
def read_list(path):
    groups = {}
    cells = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        group = GROUP_LINE.fullmatch(text)
        cell = CELL_LINE.fullmatch(text)
        if group:
            index = int(group.group(1))
            kind = group.group(2)
            if kind not in KINDS:
                faults.append(f"line {number}: group kind {kind}, not base or dense")
            if index in groups:
                faults.append(f"line {number}: group {index} listed twice")
            groups[index] = {"kind": kind, "x": float(group.group(3)), "y": float(group.group(4)),
                             "width": float(group.group(5)), "cells": [], "line": number}
        elif cell:
            index = int(cell.group(1))
            name = cell.group(2)
            orient = cell.group(6)
            if orient not in ORIENTATIONS:
                faults.append(f"line {number}: orientation {orient} of {name} is not a DEF orientation")
            if name in cells:
                faults.append(f"line {number}: {name} listed twice")
            cells[name] = {"group": index, "master": cell.group(3), "x": float(cell.group(4)),
                           "y": float(cell.group(5)), "orient": orient, "line": number}
        else:
            faults.append(f"line {number}: unparsed line: {text}")
    for name, cell in cells.items():
        if cell["group"] not in groups:
            faults.append(f"line {cell['line']}: {name} is in group {cell['group']}, which the list lacks")
        else:
            groups[cell["group"]]["cells"].append(name)
    if not groups and not faults:
        faults.append("no group")
    if faults:
        shown = "; ".join(faults[:SHOWN]) + (f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
        raise CheckError(f"{path}: {shown}")
    return groups, cells


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        chains[unescape(match.group(2))] = int(match.group(1))
    if not chains:
        raise CheckError(f"chain list {path} holds no flop")
    return chains


# Used list written by the metal change: one line a spare, with the net of every signal pin
def read_used(path):
    used = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = USED_LINE.fullmatch(text)
        if not match:
            faults.append(f"line {number}: unparsed line: {text}")
            continue
        name = match.group(1)
        pins = {}
        for word in match.group(4).split():
            pin, net = word.split("=", 1)
            if pin in pins:
                faults.append(f"line {number}: {name}/{pin} listed twice")
            pins[pin] = net
        if name in used:
            faults.append(f"line {number}: {name} listed twice")
        used[name] = {"master": match.group(2), "function": match.group(3), "pins": pins, "line": number}
    if not used and not faults:
        faults.append("no used line")
    if faults:
        shown = "; ".join(faults[:SHOWN]) + (f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
        raise CheckError(f"{path}: {shown}")
    return used


def match_used(used, cells, lef):
    faults = []
    for name, entry in sorted(used.items(), key=lambda item: item[1]["line"]):
        where = f"line {entry['line']}"
        cell = cells.get(name)
        if cell is None:
            faults.append(f"{where}: {name} is not a spare of the plan list")
            continue
        if entry["master"] != cell["master"]:
            faults.append(f"{where}: {name} is listed as {entry['master']}, the plan list has {cell['master']}")
            continue
        signals = set(lef.signal_pins(cell["master"], "INPUT") + lef.signal_pins(cell["master"], "OUTPUT"))
        if not signals:
            faults.append(f"{where}: {cell['master']} of {name} has no signal pin in the LEFs")
        for pin in sorted(set(entry["pins"]) - signals):
            faults.append(f"{where}: {cell['master']} has no signal pin {pin}")
        for pin in sorted(signals - set(entry["pins"])):
            faults.append(f"{where}: {name}/{pin} has no net in the list")
    return faults


# DEF of the level, read in one pass; routing and supply wires are skipped, and nets are kept only where they
# touch a spare or carry the spare prefix
class Layout:
    def __init__(self, path, is_spare, is_spare_net):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pin_nets = {}
        self.nets = {}
        self.net_count = 0
        self.spare_pins = defaultdict(list)
        self.special_pins = defaultdict(list)
        self.faults = []
        self.is_spare = is_spare
        self.is_spare_net = is_spare_net
        self.read(path)

    def read(self, path):
        section = None
        declared = 0
        statements = 0
        words = []
        routing = False
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if routing:
                    if ";" not in line:
                        continue
                    tokens = line.split()
                    if ";" not in tokens:
                        continue
                    routing = False
                    self.statement(section, words, number)
                    words = []
                    tokens = tokens[tokens.index(";") + 1:]
                else:
                    tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if section and not words and tokens[0] == "END":
                    if tokens[1:2] != [section]:
                        raise CheckError(f"{path}:{number}: END {' '.join(tokens[1:2])} inside {section}")
                    if section in COUNTED and statements != declared:
                        self.faults.append(f"{section} declares {declared} statements and holds {statements}")
                    section = None
                    continue
                if section in ("NETS", "SPECIALNETS"):
                    # Keep the connections of a net and skip its options, which hold the routing
                    for position, token in enumerate(tokens):
                        if token == ";":
                            statements += 1
                            self.statement(section, words, number)
                            words = []
                            rest = tokens[position + 1:]
                            if rest:
                                raise CheckError(f"{path}:{number}: text after the end of a net")
                            break
                        if token == "+" and words.count("(") == words.count(")"):
                            statements += 1
                            rest = tokens[position + 1:]
                            if ";" in rest:
                                self.statement(section, words, number)
                                words = []
                                if rest.index(";") != len(rest) - 1:
                                    raise CheckError(f"{path}:{number}: text after the end of a net")
                            else:
                                routing = True
                            break
                        words.append(token)
                    continue
                if section and section not in COUNTED:
                    continue
                while ";" in tokens:
                    position = tokens.index(";")
                    words.extend(tokens[:position])
                    tokens = tokens[position + 1:]
                    if section:
                        statements += 1
                        self.statement(section, words, number)
                    elif words:
                        entered = self.header(words, path, number)
                        if entered:
                            section, declared, statements = entered, int(words[1]), 0
                    words = []
                words.extend(tokens)
                if section is None and words[:1] == ["PROPERTYDEFINITIONS"]:
                    section = "PROPERTYDEFINITIONS"
                    words = []
                elif section is None and words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
        if not ended:
            raise CheckError(f"{path} ends before END DESIGN")
        for name, found in (("UNITS DISTANCE MICRONS", self.units), ("DIEAREA", self.die), ("ROW", self.rows),
                            ("COMPONENTS", self.components)):
            if not found:
                raise CheckError(f"{path} holds no {name}")

    def header(self, words, path, number):
        keyword = words[0]
        if keyword == "DESIGN":
            self.design = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                raise CheckError(f"{path}:{number}: unparsed UNITS")
            self.units = float(words[3])
        elif keyword == "DIEAREA":
            numbers = [float(word) for word in words[1:] if re.fullmatch(NUMBER, word)]
            if len(numbers) < 4 or self.units is None:
                raise CheckError(f"{path}:{number}: unparsed DIEAREA")
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs) / self.units, min(ys) / self.units, max(xs) / self.units, max(ys) / self.units)
        elif keyword == "ROW":
            self.row(words, path, number)
        elif len(words) == 2 and re.fullmatch(r"\d+", words[1]) and keyword.isupper():
            return keyword
        return None

    def row(self, words, path, number):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?"
                             r"(?: \+ PROPERTY .*)?", " ".join(words))
        if not match or self.units is None:
            raise CheckError(f"{path}:{number}: unparsed ROW")
        x, y = int(match.group(3)), int(match.group(4))
        count_x, count_y = int(match.group(6) or 1), int(match.group(7) or 1)
        step_x, step_y = int(match.group(8) or 0), int(match.group(9) or 0)
        if count_y != 1 or (count_x > 1 and step_x <= 0):
            raise CheckError(f"{path}:{number}: row {match.group(1)} is not one horizontal row of sites")
        self.rows.append({"name": match.group(1), "site": match.group(2), "x": x, "y": y, "orient": match.group(5),
                          "count": count_x, "step": step_x})

    def statement(self, section, words, number):
        if not words or words[0] != "-" or len(words) < 2:
            if words:
                raise CheckError(f"DEF line {number}: unparsed statement in {section}: {' '.join(words[:6])}")
            return
        name = words[1]
        if section == "COMPONENTS":
            master = words[2]
            status, x, y, orient = "UNPLACED", None, None, None
            for keyword in STATUSES:
                if keyword in words:
                    position = words.index(keyword)
                    status = keyword
                    if keyword != "UNPLACED":
                        place = words[position + 1:position + 6]
                        if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                            raise CheckError(f"DEF line {number}: unparsed place of component {name}")
                        x, y, orient = int(place[1]), int(place[2]), place[4]
                    break
            self.components[name] = (master, status, x, y, orient)
        elif section == "PINS":
            if "NET" in words:
                self.pin_nets[name] = words[words.index("NET") + 1]
        elif section in ("NETS", "SPECIALNETS"):
            connections = []
            position = 2
            while position < len(words):
                if words[position] == "(":
                    if position + 3 > len(words):
                        raise CheckError(f"DEF line {number}: unparsed connection in net {name}")
                    connections.append((words[position + 1], words[position + 2]))
                    position = words.index(")", position)
                position += 1
            if section == "SPECIALNETS":
                for component, pin in connections:
                    if self.is_spare(component):
                        self.special_pins[(component, pin)].append(name)
                return
            self.net_count += 1
            keep = self.is_spare_net(name)
            for component, pin in connections:
                if component == "*":
                    self.faults.append(f"net {name} joins every pin {pin} by a wildcard, which the check does not expand")
                elif self.is_spare(component):
                    keep = True
                    self.spare_pins[(component, pin)].append(name)
            if keep:
                self.nets[name] = connections


# Checks

def check_content(inputs):
    plan, (groups, cells) = inputs["plan"], inputs["list"]
    lef = inputs["lef"]
    prefix = plan["spare_prefix"]
    faults = []
    for master in list(plan["spare_cells"]) + [plan["spare_tie_low"], plan["spare_tie_high"]]:
        if master not in lef.size:
            faults.append(f"planned master {master} is in no given LEF")
    for index, group in sorted(groups.items()):
        found = Counter()
        ties = {"tielo": [], "tiehi": []}
        for name in group["cells"]:
            cell = cells[name]
            match = re.fullmatch(re.escape(f"{prefix}g{index:03d}_") + r"(u\d{2,}|tielo|tiehi)", name)
            if not match:
                faults.append(f"{name} in group {index} is not named {prefix}g{index:03d}_uKK, _tielo or _tiehi")
                continue
            if match.group(1) in ties:
                ties[match.group(1)].append(cell["master"])
            else:
                found[cell["master"]] += 1
        for master in sorted(set(found) | set(plan["spare_cells"])):
            if found[master] != plan["spare_cells"].get(master, 0):
                faults.append(f"group {index} holds {found[master]} x {master}, planned "
                              f"{plan['spare_cells'].get(master, 0)}")
        for role, setting in (("tielo", "spare_tie_low"), ("tiehi", "spare_tie_high")):
            if ties[role] != [plan[setting]]:
                shown = ", ".join(ties[role]) or "none"
                faults.append(f"group {index} has {role} {shown}, planned one {plan[setting]}")
    return faults, f"{len(groups)} groups of {sum(plan['spare_cells'].values())} cells and two ties"


def check_unlisted(inputs):
    plan, (groups, cells), layout = inputs["plan"], inputs["list"], inputs["def"]
    prefix = plan["spare_prefix"]
    faults = [f"component {name} ({part[0]}) carries the prefix {prefix} and is not in the list"
              for name, part in layout.components.items() if name.startswith(prefix) and name not in cells]
    tie_nets = {f"{prefix}g{index:03d}_low" for index in groups}
    for net, connections in layout.nets.items():
        if net.startswith(prefix) and net not in tie_nets and not any(component in cells for component, _ in connections):
            faults.append(f"net {net} carries the prefix {prefix} and touches no listed spare")
    prefixed = sum(1 for name in layout.components if name.startswith(prefix))
    return faults, f"{prefixed} components carry the prefix {prefix}"


def check_placement(inputs):
    (groups, cells), layout, lef = inputs["list"], inputs["def"], inputs["lef"]
    units = layout.units
    faults = []
    rows = defaultdict(list)
    for row in layout.rows:
        rows[row["y"]].append(row)
    boxes = {}
    for name, cell in cells.items():
        group = groups[cell["group"]]
        part = layout.components.get(name)
        if part is None:
            faults.append(f"{name} is not in the DEF")
            continue
        master, status, x, y, orient = part
        if master != cell["master"]:
            faults.append(f"{name} is {master} in the DEF, listed {cell['master']}")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        if x is None:
            continue
        if (x, y) != (round(cell["x"] * units), round(cell["y"] * units)):
            faults.append(f"{name} is at ({x / units:.3f}, {y / units:.3f}), listed ({cell['x']:.3f}, {cell['y']:.3f})")
        if orient != cell["orient"]:
            faults.append(f"{name} is {orient} in the DEF, listed {cell['orient']}")
        if master not in lef.size:
            faults.append(f"{name}: master {master} is in no given LEF")
            continue
        width, height = lef.size[master]
        if abs(height - ROW_HEIGHT) > 1e-6:
            faults.append(f"{name}: {master} is {height} um high, not one row")
        boxes[name] = (x, y, x + round(width * units), y + round(height * units))
        left, right = round(group["x"] * units), round((group["x"] + group["width"]) * units)
        if y != round(group["y"] * units) or x < left or boxes[name][2] > right:
            faults.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) lies outside group {cell['group']}")
        row = next((row for row in rows.get(y, ()) if row["x"] <= x and boxes[name][2] <= row_end(row, lef, units)),
                   None)
        if row is None:
            faults.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) is on no row")
        elif orient not in ROW_ORIENTATIONS.get(row["orient"], ()):
            faults.append(f"{name} is {orient} in row {row['name']} of orientation {row['orient']}")

    # Find overlaps with any placed component, looking only at the rows that hold spares
    spare_rows = defaultdict(list)
    for name, area in boxes.items():
        spare_rows[area[1]].append((area, name))
    levels = sorted(spare_rows)
    for name, (master, status, x, y, orient) in layout.components.items():
        if x is None or master not in lef.size:
            continue
        width, height = lef.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        area = (x, y, x + round(width * units), y + round(height * units))
        first = bisect.bisect_left(levels, area[1] - round(ROW_HEIGHT * units) + 1)
        for level in levels[first:bisect.bisect_left(levels, area[3])]:
            for spare_area, spare in spare_rows[level]:
                if spare == name or (name in boxes and name < spare):
                    continue
                if area[0] < spare_area[2] and spare_area[0] < area[2] and area[1] < spare_area[3] \
                        and spare_area[1] < area[3]:
                    faults.append(f"{spare} overlaps {name} ({master})")
    return faults, f"{len(cells)} spares FIXED in place"


def row_end(row, lef, units):
    step = row["step"]
    if not step:
        site = lef.sites.get(row["site"])
        if site is None:
            raise CheckError(f"row {row['name']} of one site {row['site']} gives no site width")
        step = round(site * units)
    return row["x"] + row["count"] * step


def check_tie_nets(inputs):
    plan, (groups, cells), layout, lef = inputs["plan"], inputs["list"], inputs["def"], inputs["lef"]
    used = inputs.get("used") or {}
    prefix = plan["spare_prefix"]
    faults = []
    listed_on = defaultdict(set)
    for name, entry in used.items():
        for pin, net in entry["pins"].items():
            listed_on[net].add((name, pin))
    for index, group in sorted(groups.items()):
        net = f"{prefix}g{index:03d}_low"
        tie = f"{prefix}g{index:03d}_tielo"
        expected = set(listed_on[net])
        for name in group["cells"]:
            if name == tie or name.endswith("_tiehi") or name in used:
                continue
            inputs_of = lef.signal_pins(cells[name]["master"], "INPUT")
            if not inputs_of and cells[name]["master"] in lef.size:
                faults.append(f"{name} ({cells[name]['master']}) has no input pin in the LEF")
            for pin in inputs_of:
                expected.add((name, pin))
                on = layout.spare_pins.get((name, pin), []) + layout.special_pins.get((name, pin), [])
                if on != [net]:
                    faults.append(f"{name}/{pin} is on {', '.join(on) or 'no net'}, not {net}")
            for pin in lef.signal_pins(cells[name]["master"], "INOUT"):
                faults.append(f"{name}/{pin} is an inout signal pin, which the check cannot place")
        tie_output = lef.signal_pins(plan["spare_tie_low"], "OUTPUT")
        if len(tie_output) != 1:
            faults.append(f"{plan['spare_tie_low']} has {len(tie_output)} outputs in the LEF, not one")
            continue
        on = layout.spare_pins.get((tie, tie_output[0]), []) + layout.special_pins.get((tie, tie_output[0]), [])
        if tie not in used:
            expected.add((tie, tie_output[0]))
            if on != [net]:
                faults.append(f"{tie}/{tie_output[0]} is on {', '.join(on) or 'no net'}, not {net}")
        connections = layout.nets.get(net)
        if connections is None:
            faults.append(f"net {net} is not in the DEF")
            continue
        found = set(connections)
        for component, pin in sorted(found - expected):
            if component == "PIN":
                faults.append(f"net {net} holds the port {pin}")
            elif component == "*":
                faults.append(f"net {net} holds every pin {pin} by a wildcard")
            else:
                owner = "spare" if component in cells else "logic"
                faults.append(f"net {net} holds the {owner} pin {component}/{pin}")
        for component, pin in sorted(expected - found):
            if component == tie:
                faults.append(f"net {net} lacks the tie output {component}/{pin}")
        if tie in used and used[tie]["pins"].get(tie_output[0]) != net and found:
            faults.append(f"net {net} holds {len(found)} pins, and its tie {tie} is listed on "
                          f"{used[tie]['pins'].get(tie_output[0])}")
        if len(connections) != len(found):
            faults.append(f"net {net} names a pin twice")
        faults += [f"port {port} is on net {net}" for port, on in layout.pin_nets.items() if on == net]
    return faults, f"{len(groups)} tie-low nets hold only their group's inputs"


def check_open_outputs(inputs):
    (_, cells), layout, lef = inputs["list"], inputs["def"], inputs["lef"]
    used = inputs.get("used")
    faults = []
    ports = defaultdict(list)
    for port, net in layout.pin_nets.items():
        ports[net].append(port)
    outputs = 0
    for special, pins in ((False, layout.spare_pins), (True, layout.special_pins)):
        for (name, pin), nets in sorted(pins.items()):
            master = layout.components.get(name, (cells.get(name, {}).get("master"),))[0]
            if master not in lef.pins:
                continue
            if pin not in lef.pins[master]:
                faults.append(f"{name}/{pin} is on net {nets[0]}, and {master} has no pin {pin}")
            elif not special and lef.pins[master][pin]["use"] in ("POWER", "GROUND"):
                faults.append(f"supply pin {name}/{pin} is on the signal net {nets[0]}")
    for name, cell in sorted(cells.items()):
        if name.endswith("_tielo") or (used and name in used):
            continue
        for pin in lef.signal_pins(cell["master"], "OUTPUT"):
            outputs += 1
            nets = layout.spare_pins.get((name, pin), []) + layout.special_pins.get((name, pin), [])
            if len(nets) > 1:
                faults.append(f"{name}/{pin} is on {len(nets)} nets")
            for net in nets:
                others = [f"{component}/{other}" for component, other in layout.nets.get(net, [])
                          if (component, other) != (name, pin)] + [f"port {port}" for port in ports.get(net, [])]
                if net in layout.special_pins.get((name, pin), []):
                    others.append("a supply net")
                if others:
                    faults.append(f"{name}/{pin} drives net {net}, which holds {', '.join(others[:3])}")
    if used is not None:
        return faults, f"{outputs} outputs of the unused spares open"
    return faults, f"{outputs} spare outputs open"


def check_clock_scan(inputs):
    plan, (_, cells), layout, lef, chains = (inputs["plan"], inputs["list"], inputs["def"], inputs["lef"],
                                             inputs["chains"])
    used = inputs.get("used")
    prefix = plan["spare_prefix"]
    faults = []
    flops = 0
    used_flops = 0
    for name, cell in sorted(cells.items()):
        clocks = lef.clock_pins(cell["master"])
        if used and name in used:
            used_flops += bool(clocks)
            continue
        if clocks:
            flops += 1
        net = f"{prefix}g{cell['group']:03d}_low"
        for pin in clocks:
            on = layout.spare_pins.get((name, pin), []) + layout.special_pins.get((name, pin), [])
            if on != [net]:
                faults.append(f"clock pin {name}/{pin} is on {', '.join(on) or 'no net'}, not the tie net {net}")
        if name in chains:
            faults.append(f"{name} is in scan chain {chains[name]} of the chain list")
    if used is not None:
        return faults, (f"{flops} unused spare flip-flops off the clock tree and the {len(set(chains.values()))} "
                        f"chains, {used_flops} used")
    return faults, f"{flops} spare flip-flops off the clock tree and the {len(set(chains.values()))} chains"


def check_used(inputs):
    plan, (groups, cells), layout, lef, chains, used = (inputs["plan"], inputs["list"], inputs["def"], inputs["lef"],
                                                        inputs["chains"], inputs["used"])
    prefix = plan["spare_prefix"]
    tie_nets = {f"{prefix}g{index:03d}_low" for index in groups}
    ports = defaultdict(list)
    for port, net in layout.pin_nets.items():
        ports[unescape(net)].append(port)
    faults = []

    def nets_of(name, pin):
        return layout.spare_pins.get((name, pin), []) + layout.special_pins.get((name, pin), [])

    def loads(name, pin, net):
        return [(component, other) for component, other in layout.nets.get(net, []) if (component, other) != (name, pin)]

    # Check each listed spare against its line
    for name, entry in sorted(used.items()):
        cell = cells[name]
        own = f"{prefix}g{cell['group']:03d}_low"
        for pin, listed in sorted(entry["pins"].items()):
            on = [unescape(net) for net in nets_of(name, pin)]
            if on == [listed]:
                continue
            if not on:
                faults.append(f"{name}/{pin} is on no net, listed on {listed}")
            elif on == [own]:
                faults.append(f"{name}/{pin} is still on its tie net {own}, listed on {listed}")
            else:
                faults.append(f"{name}/{pin} is on {', '.join(on)}, listed on {listed}")
        for pin in lef.signal_pins(cell["master"], "OUTPUT"):
            raw = nets_of(name, pin)
            if len(raw) != 1 or unescape(raw[0]) != entry["pins"].get(pin):
                continue
            others = loads(name, pin, raw[0])
            if not others and not ports.get(unescape(raw[0])):
                faults.append(f"{name}/{pin} drives net {entry['pins'][pin]}, which holds no other pin")
            if name.endswith(("_tielo", "_tiehi")):
                # A used tie may drive inputs of its own group's spares only, to keep its high or low local
                outside = [f"{component}/{other}" for component, other in others
                           if cells.get(component, {}).get("group") != cell["group"]]
                outside += [f"port {port}" for port in ports.get(unescape(raw[0]), [])]
                if outside:
                    faults.append(f"tie {name}/{pin} drives {', '.join(outside[:3])}, outside the spares of group "
                                  f"{cell['group']}")

        # Hold a used flop's scan input to its chain list entry
        if lef.clock_pins(cell["master"]) and "SI" in entry["pins"]:
            tied = entry["pins"]["SI"] in tie_nets
            if not tied and name not in chains:
                faults.append(f"{name} takes SI from {entry['pins']['SI']} and is in no chain of the chain list")
            elif tied and name in chains:
                faults.append(f"{name} is in scan chain {chains[name]} of the chain list with SI on the tie net")

    # Name every spare outside the list that is connected as if used
    for name, cell in sorted(cells.items()):
        if name in used:
            continue
        own = f"{prefix}g{cell['group']:03d}_low"
        uses = []
        for pin in lef.signal_pins(cell["master"], "INPUT"):
            on = nets_of(name, pin)
            if on and on != [own]:
                uses.append(f"{pin} on {', '.join(unescape(net) for net in on)}")
        for pin in lef.signal_pins(cell["master"], "OUTPUT"):
            for net in nets_of(name, pin):
                if name.endswith("_tielo") and net == own:
                    logic = [f"{component}/{other}" for component, other in loads(name, pin, net)
                             if component not in cells] + [f"port {port}" for port in ports.get(net, [])]
                    if logic:
                        uses.append(f"{pin} drives {', '.join(logic[:3])} on {net}")
                elif loads(name, pin, net) or ports.get(unescape(net)):
                    uses.append(f"{pin} drives {unescape(net)}")
        if uses:
            faults.append(f"{name} ({cell['master']}) is used and not in the used list: {', '.join(uses[:4])}")
    return faults, f"{len(used)} used spares connected as listed, the other {len(cells) - len(used)} unused"


def check_figures(inputs):
    plan, (groups, cells), layout, lef = inputs["plan"], inputs["list"], inputs["def"], inputs["lef"]
    units = layout.units
    faults = []
    level = layout.design or "the design"
    kinds = Counter(group["kind"] for group in groups.values())
    say(f"{level}: {len(groups)} groups ({kinds['base']} base, {kinds['dense']} dense) of {len(cells)} cells")
    masters = Counter(cell["master"] for cell in cells.values())
    say(f"{level}: cells: " + ", ".join(f"{count} x {master}" for master, count in sorted(masters.items())))
    used = inputs.get("used")
    if used is not None:
        roles = Counter("tie" if name.endswith(("_tielo", "_tiehi")) else
                        "flip-flop" if lef.clock_pins(cells[name]["master"]) else "logic" for name in used)
        by_master = Counter(cells[name]["master"] for name in used)
        say(f"{level}: used spares: {len(used)} of {len(cells)} ({roles['logic']} logic, {roles['flip-flop']} "
            f"flip-flop, {roles['tie']} tie): " + ", ".join(f"{count} x {master}"
                                                            for master, count in sorted(by_master.items())))

    # Add up the spare and standard-cell areas
    spare_area = 0.0
    for name, cell in cells.items():
        if cell["master"] not in lef.size:
            faults.append(f"no LEF size for {cell['master']} of {name}")
            continue
        width, height = lef.size[cell["master"]]
        spare_area += width * height
    areas = Counter()
    unknown = Counter()
    macros = 0
    for master, *_ in layout.components.values():
        if master not in lef.size:
            unknown[master] += 1
            continue
        if lef.is_block(master):
            macros += 1
            continue
        width, height = lef.size[master]
        areas[lef.physical_kind(master) or "logic"] += width * height
    standard = areas["logic"] + areas["fill"] + areas["tap"] + areas["decap"]
    if areas["logic"] <= 0:
        faults.append("the DEF holds no standard cell of a given LEF")
    else:
        say(f"{level}: spare area {spare_area:.3f} um2, {spare_area / standard:.3%} of {standard:.1f} um2 of "
            f"standard cells, {spare_area / areas['logic']:.3%} of {areas['logic']:.1f} um2 without fill "
            f"({areas['fill']:.1f} um2), tap ({areas['tap']:.1f} um2) and decap ({areas['decap']:.1f} um2) cells")
    say(f"{level}: {macros} macro or block components left out of the area")
    if unknown:
        say(f"{level}: {sum(unknown.values())} components of {len(unknown)} masters outside the given LEFs are left "
            f"out of the area: " + ", ".join(f"{count} x {master}" for master, count in unknown.most_common(4)))

    # Find the largest distance from a row to the nearest group centre
    centres = sorted((group["x"] + group["width"] / 2, group["y"] + ROW_HEIGHT / 2, index)
                     for index, group in groups.items())
    worst = None
    for row in layout.rows:
        start = row["x"] / units
        end = row_end(row, lef, units) / units
        found = farthest_point(start, end, row["y"] / units + ROW_HEIGHT / 2, centres)
        if worst is None or found[0] > worst[0]:
            worst = found + (row["name"],)
    distance, x, y, group, row = worst
    say(f"{level}: largest distance from a row to the nearest group centre {distance:.3f} um, at ({x:.3f}, "
        f"{y:.3f}) um in row {row}, to group {group}")
    return faults, f"{len(layout.rows)} rows measured"


# Largest Manhattan distance along one row to the nearest centre. The distance along the row is a lower
# envelope of cones of slope 1, so its maximum is at a row end or where the cones of two neighbouring
# centres meet, and each is found exactly.
def farthest_point(start, end, y, centres):
    xs = [centre[0] for centre in centres]
    offsets = [abs(y - centre[1]) for centre in centres]
    count = len(xs)
    left = [0.0] * count
    right = [0.0] * count
    best = float("inf")
    for index in range(count):
        best = min(best, offsets[index] - xs[index])
        left[index] = best
    best = float("inf")
    for index in range(count - 1, -1, -1):
        best = min(best, offsets[index] + xs[index])
        right[index] = best

    def nearest(x):
        position = bisect.bisect_right(xs, x) - 1
        from_left = x + left[position] if position >= 0 else float("inf")
        from_right = right[position + 1] - x if position + 1 < count else float("inf")
        return min(from_left, from_right)

    points = [start, end]
    for index in range(count - 1):
        low, high = max(xs[index], start), min(xs[index + 1], end)
        if low <= high:
            points.append(min(max((right[index + 1] - left[index]) / 2, low), high))
    distance, x = max((nearest(point), point) for point in points)
    group = min(centres, key=lambda centre: abs(centre[0] - x) + abs(centre[1] - y))[2]
    return distance, x, y, group


CHECKS = [
    ("group_content", check_content, ("plan", "list", "lef")),
    ("unlisted_spares", check_unlisted, ("plan", "list", "def")),
    ("placement", check_placement, ("list", "def", "lef")),
    ("tie_nets", check_tie_nets, ("plan", "list", "def", "lef")),
    ("open_outputs", check_open_outputs, ("plan", "list", "def", "lef")),
    ("clock_and_scan", check_clock_scan, ("plan", "list", "def", "lef", "chains")),
    ("used_spares", check_used, ("plan", "list", "def", "lef", "chains", "used")),
    ("figures", check_figures, ("plan", "list", "def", "lef")),
]


USED_BY = ("tie_nets", "open_outputs", "clock_and_scan", "used_spares", "figures")


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def result(self, name, faults, detail=""):
        self.count += 1
        if faults:
            self.failed.append(name)
            shown = "; ".join(faults[:SHOWN]) + (f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
            say(f"FAIL {name}: {shown}")
        else:
            say(f"PASS {name}{': ' + detail if detail else ''}")


def read_inputs(args):
    inputs = dict.fromkeys(("lef", "plan", "list", "chains", "def", "used"))
    faults = []

    def load(key, reader, *paths):
        for path in paths:
            if not Path(path).is_file():
                faults.append(f"{INPUT_NAMES[key]} {path} is missing")
                return
        try:
            inputs[key] = reader(*paths)
        except CheckError as error:
            faults.append(f"{INPUT_NAMES[key]}: {error}")
        except Exception as error:
            faults.append(f"{INPUT_NAMES[key]}: reading {' '.join(paths)} stopped: {type(error).__name__}: {error}")

    def read_lefs(*paths):
        lef = Lef()
        for path in paths:
            lef.read(path)
        return lef

    if not args.lef:
        faults.append("no --lef given")
    else:
        load("lef", read_lefs, *args.lef)
    load("plan", read_plan, args.plan)
    load("list", read_list, args.spares)
    load("chains", read_chains, args.chains)
    if args.used:
        load("used", read_used, args.used)
        if inputs["used"] is not None and (inputs["list"] is None or inputs["lef"] is None):
            faults.append("used list: not matched to the plan list and LEFs, which did not read")
            inputs["used"] = None
        elif inputs["used"] is not None:
            mismatches = match_used(inputs["used"], inputs["list"][1], inputs["lef"])
            if mismatches:
                shown = "; ".join(mismatches[:SHOWN])
                more = f"; and {len(mismatches) - SHOWN} more" if len(mismatches) > SHOWN else ""
                faults.append(f"used list: {args.used}: {shown}{more}")
                inputs["used"] = None
    if inputs["list"] is not None or inputs["plan"] is not None:
        listed = inputs["list"][1] if inputs["list"] else {}
        prefix = inputs["plan"]["spare_prefix"] if inputs["plan"] else None
        is_spare = (lambda name: name in listed or name.startswith(prefix)) if prefix else listed.__contains__
        is_spare_net = (lambda name: name.startswith(prefix)) if prefix else (lambda name: False)
        started = time.monotonic()
        say(f"reading {args.def_file}")
        load("def", lambda path: Layout(path, is_spare, is_spare_net), args.def_file)
        if inputs["def"] is not None:
            layout = inputs["def"]
            faults += [f"DEF: {fault}" for fault in layout.faults]
            say(f"read {len(layout.components)} components, {layout.net_count} nets and {len(layout.rows)} rows of "
                f"{layout.design} in {time.monotonic() - started:.1f} s")
    else:
        faults.append("DEF: not read, since neither the plan nor the plan list gives the spare names")
    return inputs, faults


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the spare plan")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--spares", required=True, help="plan list that the spare stage wrote")
    parser.add_argument("--plan", required=True, help="spare stage script of the level, which holds the settings")
    parser.add_argument("--chains", required=True, help="scan chain list of the level")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, once a file")
    parser.add_argument("--used", help="used list of the metal change: the spares it connects and their nets")
    args = parser.parse_args()

    report = Report()
    inputs, faults = read_inputs(args)
    report.result("inputs", faults, "plan, list, chain list, LEFs and DEF read" + (", used list read" if args.used else ""))
    for name, check, needs in CHECKS:
        if args.used and name in USED_BY:
            needs = tuple(dict.fromkeys(needs + ("used",)))
        elif "used" in needs:
            continue
        missing = [INPUT_NAMES[key] for key in needs if inputs[key] is None]
        if missing:
            report.result(name, [f"not run, since the {' and the '.join(missing)} did not read"])
            continue
        try:
            found, detail = check(inputs)
        except Exception as error:
            found, detail = [f"the check stopped: {type(error).__name__}: {error}"], ""
        report.result(name, found, detail)
    if report.failed:
        say(f"FAIL in {len(report.failed)} of {report.count} checks: {', '.join(report.failed)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
