#!/usr/bin/env python3
"""Bump map check of the top."""

import argparse
import os
import re
import sys
import tomllib

# Targets of the bump map, from the specification's supply and floorplan sections
TARGETS = {
    "pitch": 50.0,
    "partition": "ldpc_engine",
    "decoder": "VDD_DEC",
    "always_on": "VDD",
    "ground": "VSS",
}
EPSILON = 1e-3


def fail(message):
    print(f"check_bumps: {message}")
    sys.exit(1)


def split_list(text):
    # Accept only braces and bare words, so that nothing that Tcl would substitute is misread
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise ValueError("unbalanced braces")
            if end < len(text) and not text[end].isspace():
                raise ValueError("text after a closing brace")
            words.append(text[index + 1:end - 1])
            index = end
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            if text[end] in '{}"[]$\\;':
                raise ValueError(f"unsupported character {text[end]!r}")
            end += 1
        words.append(text[index:end])
        index = end
    return words


def read_tcl_settings(path):
    values = {}
    command = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not command and (not line.strip() or line.lstrip().startswith("#")):
                continue
            command += line
            if command.count("{") > command.count("}"):
                continue
            try:
                words = split_list(command)
            except ValueError as error:
                fail(f"unparsed command ending at {path}:{number}: {error}")
            if len(words) != 3 or words[0] != "set":
                fail(f"unparsed command ending at {path}:{number}: {command.strip()[:60]}")
            values[words[1]] = words[2]
            command = ""
    if command:
        fail(f"unbalanced braces at the end of {path}")
    return values


def read_bumps(path):
    values = read_tcl_settings(path)
    if "bumps" not in values:
        fail(f"no bump list in {path}")
    bumps = []
    for entry in split_list(values["bumps"]):
        try:
            name, net, x, y = split_list(entry)
            bumps.append({"name": name, "net": net, "x": float(x), "y": float(y)})
        except ValueError:
            fail(f"unparsed bump entry {{{entry}}} in {path}")
    if not bumps:
        fail(f"empty bump list in {path}")
    return bumps


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, master, size):
    units = None
    die = None
    partitions = {}
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_components:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or words[2] != master:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not place:
                fail(f"partition {words[1]} is not placed in {path}")
            partitions[words[1]] = (float(place.group(2)), float(place.group(3)), place.group(4))
    if units is None or die is None or len(die) != 4:
        fail(f"no units or rectangular die area in {path}")
    boxes = {}
    for name, (x, y, orient) in partitions.items():
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    die = tuple(value / units for value in die)
    return (min(die[0], die[2]), min(die[1], die[3]), max(die[0], die[2]), max(die[1], die[3])), boxes


def read_sources(path):
    if not os.path.exists(path):
        fail(f"missing power sources {path}")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read power sources {path}: {error}")
    sources = data.get("sources")
    if not isinstance(sources, dict) or set(data) != {"sources"}:
        fail(f"cannot read power sources {path}: expected only a sources table")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list):
            fail(f"cannot read power sources {path}: sources.{net} is not a list")
        points[net] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                fail(f"cannot read power sources {path}: sources.{net} holds {entry!r}")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


class Report:
    def __init__(self):
        self.checks = 0
        self.failed = []

    def result(self, name, faults, detail=""):
        self.checks += 1
        if faults:
            self.failed.append(name)
            shown = "; ".join(faults[:6]) + (f"; and {len(faults) - 6} more" if len(faults) > 6 else "")
            print(f"FAIL {name}: {shown}", flush=True)
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}", flush=True)


def at(x, y):
    return f"({x:g}, {y:g})"


def inside(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def over(partitions, bump):
    return [name for name, box in sorted(partitions.items()) if inside(box, bump["x"], bump["y"])]


def nearest(partitions, bump):
    x, y = bump["x"], bump["y"]
    found = []
    for name, box in partitions.items():
        dx = max(box[0] - x, 0.0, x - box[2])
        dy = max(box[1] - y, 0.0, y - box[3])
        if dy >= dx:
            side = "north" if y > box[3] else "south"
        else:
            side = "east" if x > box[2] else "west"
        found.append((max(dx, dy), name, side))
    distance, name, side = min(found)
    return f"{distance:.2f} um {side} of {name}"


def group(values):
    keys = []
    for value in sorted(values):
        if not keys or value - keys[-1] > EPSILON:
            keys.append(value)
    return keys


def key_of(keys, value):
    return min(range(len(keys)), key=lambda index: abs(keys[index] - value))


def check_entries(report, bumps):
    known = {TARGETS["decoder"], TARGETS["always_on"], TARGETS["ground"]}
    faults = []
    seen = {}
    for bump in bumps:
        if bump["name"] in seen:
            faults.append(f"{bump['name']} named twice, at {at(*seen[bump['name']])} and {at(bump['x'], bump['y'])}")
        seen[bump["name"]] = (bump["x"], bump["y"])
        if bump["net"] not in known:
            faults.append(f"{bump['name']} on {bump['net']}, not a net of the top")
    counts = {net: sum(bump["net"] == net for bump in bumps) for net in sorted(known)}
    report.result("bump names and nets", faults,
                  f"{len(bumps)} bumps, " + ", ".join(f"{count} {net}" for net, count in counts.items()))


def check_pitch(report, bumps):
    pitch = TARGETS["pitch"]
    columns = group(bump["x"] for bump in bumps)
    rows = group(bump["y"] for bump in bumps)
    faults = []
    for axis, keys in (("x", columns), ("y", rows)):
        if len(keys) < 2:
            faults.append(f"a single line of bumps in {axis}, no pitch to check")
        for low, high in zip(keys, keys[1:]):
            if abs(high - low - pitch) > EPSILON:
                faults.append(f"{axis} = {low:g} and {high:g} are {high - low:g} um apart")
    sites = {}
    for bump in bumps:
        sites.setdefault((key_of(columns, bump["x"]), key_of(rows, bump["y"])), []).append(bump["name"])
    for row in range(len(rows)):
        for column in range(len(columns)):
            names = sites.get((column, row), [])
            if not names:
                faults.append(f"no bump at {at(columns[column], rows[row])}")
            elif len(names) > 1:
                faults.append(f"{' and '.join(names)} share {at(columns[column], rows[row])}")
    report.result("bump pitch", faults, f"{len(columns)} columns by {len(rows)} rows at {pitch:g} um, one bump a site")
    return len(columns) * len(rows)


def check_pads(report, bumps, die, pad):
    faults = []
    closest = None
    for bump in bumps:
        x, y = bump["x"], bump["y"]
        if not inside(die, x, y):
            faults.append(f"{bump['name']} at {at(x, y)} off the die")
            continue
        margins = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(margins, key=margins.get)
        room = margins[edge] - pad / 2
        if room < -EPSILON:
            faults.append(f"{bump['name']} at {at(x, y)}: its pad reaches {-room:g} um past the {edge} edge")
        closest = room if closest is None else min(closest, room)
    detail = f"{pad:g} um pads, the nearest {closest:g} um inside an edge" if closest is not None else ""
    report.result("pads on the die", faults, detail)


def check_rails(report, bumps, partitions):
    decoder = TARGETS["decoder"]
    always_on = TARGETS["always_on"]
    faults = [f"{bump['name']} at {at(bump['x'], bump['y'])} over no partition, {nearest(partitions, bump)}"
              for bump in bumps if bump["net"] == decoder and not over(partitions, bump)]
    count = sum(bump["net"] == decoder for bump in bumps)
    report.result("decoder bumps over partitions", faults, f"{count} {decoder} bumps")
    faults = [f"{bump['name']} at {at(bump['x'], bump['y'])} over {', '.join(over(partitions, bump))}"
              for bump in bumps if bump["net"] == always_on and over(partitions, bump)]
    count = sum(bump["net"] == always_on for bump in bumps)
    report.result("always-on bumps off partitions", faults, f"{count} {always_on} bumps")


def check_partitions(report, bumps, partitions):
    nets = (TARGETS["decoder"], TARGETS["ground"])
    faults = []
    least = {net: None for net in nets}
    for name, box in sorted(partitions.items()):
        for net in nets:
            count = sum(bump["net"] == net and inside(box, bump["x"], bump["y"]) for bump in bumps)
            if not count:
                faults.append(f"no {net} bump over {name}")
            least[net] = count if least[net] is None else min(least[net], count)
    report.result("every partition fed", faults, f"{len(partitions)} partitions, each under at least "
                  + " and ".join(f"{least[net]} {net}" for net in nets) + " bumps")


def check_regions(report, bumps, die, partitions):
    west_edge = min(box[0] for box in partitions.values())
    east_edge = max(box[2] for box in partitions.values())
    regions = {"west": (die[0], west_edge), "east": (east_edge, die[2])}
    nets = (TARGETS["always_on"], TARGETS["ground"])
    faults = []
    shown = []
    for region, (low, high) in regions.items():
        counts = {net: sum(bump["net"] == net and low + EPSILON < bump["x"] < high - EPSILON for bump in bumps)
                  for net in nets}
        for net, count in counts.items():
            if not count:
                faults.append(f"no {net} bump over the {region} region (x = {low:g} to {high:g} um)")
        shown.append(f"{region} " + " and ".join(f"{count} {net}" for net, count in counts.items()))
    report.result("side regions fed", faults, ", ".join(shown))


def check_counts(report, bumps, sites):
    ground = sum(bump["net"] == TARGETS["ground"] for bump in bumps)
    power = sum(bump["net"] in (TARGETS["decoder"], TARGETS["always_on"]) for bump in bumps)
    # Power and ground alternate along every row and column, so a full grid splits them evenly but for one odd site
    allowed = sites % 2
    faults = []
    if abs(power - ground) > allowed:
        faults.append(f"{power} power and {ground} ground bumps, at most {allowed} apart on {sites} sites")
    report.result("power and ground counts", faults, f"{power} power and {ground} ground bumps on {sites} sites")


def check_sources(report, bumps, points, pad):
    faults = []
    map_nets = sorted({bump["net"] for bump in bumps})
    for net in map_nets:
        if net not in points:
            faults.append(f"no feed points for {net}")
    for net in sorted(set(points) - set(map_nets)):
        faults.append(f"feed points for {net}, which no bump carries")

    def under(bump, x, y):
        return abs(bump["y"] - y) <= pad / 2 + EPSILON and abs(bump["x"] - x) <= pad / 2 + EPSILON

    fed = {bump["name"]: 0 for bump in bumps}
    layers = set()
    for net, entries in sorted(points.items()):
        for layer, x, y in entries:
            layers.add(layer)
            own = [bump for bump in bumps if bump["net"] == net and under(bump, x, y)]
            for bump in own:
                fed[bump["name"]] += 1
            if own:
                continue
            other = [f"{bump['name']} of {bump['net']}" for bump in bumps if under(bump, x, y)]
            faults.append(f"{net} point at {at(x, y)} under no {net} bump" + (f" (under {other[0]})" if other else ""))
    for bump in bumps:
        if bump["net"] in points and not fed[bump["name"]]:
            faults.append(f"{bump['name']} {bump['net']} at {at(bump['x'], bump['y'])} has no feed point")
    total = sum(len(entries) for entries in points.values())
    low, high = min(fed.values()), max(fed.values())
    share = f"{low}" if low == high else f"{low} to {high}"
    report.result("power sources match the map", faults,
                  f"{total} feed points on {', '.join(sorted(layers)) or 'no layer'}, {share} a bump")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="Tcl bump map")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top with the partitions placed")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partition")
    parser.add_argument("--settings", required=True, help="Tcl settings of the top with bump_pad")
    parser.add_argument("--sources", required=True, help="power sources written by the grid stage")
    args = parser.parse_args()

    for label, path in (("bump map", args.bumps), ("DEF", args.def_file), ("settings", args.settings)):
        if not os.path.exists(path):
            fail(f"missing {label} {path}")
    pad_match = None
    with open(args.settings) as handle:
        for line in handle:
            pad_match = re.match(r"\s*set\s+bump_pad\s+(\S+)\s*$", line) or pad_match
    if not pad_match:
        fail(f"no bump_pad in {args.settings}")
    pad = float(pad_match.group(1))
    master = TARGETS["partition"]
    sizes = read_lef_sizes(args.lef)
    if master not in sizes:
        fail(f"no size of {master} in the LEF files given")

    print(f"check_bumps: {args.bumps} on {args.def_file}", flush=True)
    bumps = read_bumps(args.bumps)
    die, partitions = read_def(args.def_file, master, sizes[master])
    if not partitions:
        fail(f"no {master} partition in {args.def_file}")
    points = read_sources(args.sources)
    print(f"check_bumps: {len(bumps)} bumps, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, "
          f"{len(partitions)} partitions of {master} at {sizes[master][0]:g} x {sizes[master][1]:g} um", flush=True)

    report = Report()
    check_entries(report, bumps)
    sites = check_pitch(report, bumps)
    check_pads(report, bumps, die, pad)
    check_rails(report, bumps, partitions)
    check_partitions(report, bumps, partitions)
    check_regions(report, bumps, die, partitions)
    check_counts(report, bumps, sites)
    check_sources(report, bumps, points, pad)
    if report.failed:
        print(f"check_bumps: FAIL in {len(report.failed)} of {report.checks} checks: {'; '.join(report.failed)}")
        sys.exit(1)
    print("check_bumps: PASS")


if __name__ == "__main__":
    main()
