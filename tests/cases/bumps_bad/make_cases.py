#!/usr/bin/env python3
"""Bump map check cases."""

import argparse
import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
HEADER = "# written by make_cases.py\n"

# Top and partition as the floorplan places them with the partition's abstract
DIE = (190.0, 480.0)
ENGINE_SIZE = (102.708, 102.87)
ENGINE_X = 43.632
ENGINE_Y = [6.48 + index * 112.86 for index in range(4)]
COLUMNS = [20.0, 70.0, 120.0, 170.0]
ROWS = [15.0 + index * 50.0 for index in range(10)]

# Feed points that the grid stage takes under a pad, by the rail's strap offsets
STRAPS = {"power": (-6.0, 2.0), "ground": (-2.0, 6.0)}


def dbu(value):
    return int(round(value * UNITS))


def over_engine(y, engines):
    return any(bottom <= y <= bottom + ENGINE_SIZE[1] for bottom in engines)


def bump_map(columns=COLUMNS, rows=ROWS, engines=ENGINE_Y, fixed_rows=True):
    # Alternate power and VSS; a row over no partition keeps VDD at the sides and VSS in the middle
    bumps = []
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            side = column in (0, len(columns) - 1)
            if fixed_rows and not over_engine(y, engines):
                net = "VDD" if side else "VSS"
            elif (row + column) % 2:
                net = "VSS"
            else:
                net = "VDD" if side else "VDD_DEC"
            bumps.append([f"B{row}{column}", net, x, y])
    return bumps


def find(bumps, name):
    return next(bump for bump in bumps if bump[0] == name)


def with_nets(changes):
    bumps = bump_map()
    for name, net in changes.items():
        find(bumps, name)[1] = net
    return bumps


def map_text(bumps):
    lines = [HEADER.rstrip(), "set bumps {"]
    for name, net, x, y in bumps:
        lines.append(f"    {{{name} {net:<8} {x:6.1f} {y:6.1f}}}")
    lines += ["}", ""]
    return "\n".join(lines)


def sources(bumps):
    points = {}
    for name, net, x, y in bumps:
        offsets = STRAPS["ground" if net == "VSS" else "power"]
        points.setdefault(net, []).extend(("M9", x + offset, y) for offset in offsets)
    return points


def sources_text(points):
    lines = [HEADER.rstrip()]
    for net in sorted(points):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    return "\n".join(lines) + "\n"


def def_text(die=DIE, engines=ENGINE_Y):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN outrigger ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
             f"COMPONENTS {len(engines)} ;"]
    for index, y in enumerate(engines):
        lines.append(f"    - u_engine{index} ldpc_engine + FIXED ( {dbu(ENGINE_X)} {dbu(y)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return HEADER + "\n".join(lines)


ENGINE_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO ldpc_engine
  CLASS BLOCK ;
  SIZE {width:.3f} BY {height:.3f} ;
END ldpc_engine
END LIBRARY
"""


def map_cases():
    stacked = bump_map()
    find(stacked, "B93")[2] = 120.0
    renamed = bump_map()
    find(renamed, "B93")[0] = "B92"
    # Move a partition's VDD_DEC bumps onto VSS, or its VSS onto VDD_DEC, and balance the count at the sides
    return {
        "good": bump_map(),
        "pitch_x": bump_map(columns=[20.0, 70.0, 125.0, 175.0]),
        "pitch_y": bump_map(rows=[15.0 + index * 45.0 for index in range(10)]),
        "stacked_bump": stacked,
        "pads_east": bump_map(columns=[x + 14.0 for x in COLUMNS]),
        "channel_decoder": with_nets({"B22": "VDD_DEC", "B23": "VSS"}),
        "north_decoder": with_nets({"B90": "VSS", "B91": "VDD_DEC"}),
        "always_on_over_engine": with_nets({"B11": "VDD"}),
        "engine_no_decoder": with_nets({"B31": "VSS", "B42": "VSS", "B30": "VDD", "B43": "VDD"}),
        "engine_no_ground": with_nets({"B52": "VDD_DEC", "B61": "VDD_DEC", "B53": "VSS", "B60": "VSS"}),
        "west_no_ground": with_nets({"B10": "VDD", "B30": "VDD", "B50": "VDD", "B70": "VDD",
                                     "B13": "VSS", "B33": "VSS", "B53": "VSS", "B73": "VSS"}),
        "ground_heavy": with_nets({"B00": "VSS"}),
        "duplicate_name": renamed,
        "unknown_net": with_nets({"B00": "VCC"}),
    }


def source_cases():
    missing_bump = sources(bump_map())
    missing_bump["VDD"] = [point for point in missing_bump["VDD"] if point[2] != 65.0 or point[1] < 150.0]
    stray_point = sources(bump_map())
    stray_point["VDD"].append(("M9", 26.0, 65.0))
    missing_net = sources(bump_map())
    del missing_net["VDD_DEC"]
    return {"sources_missing_bump": missing_bump, "sources_stray_point": stray_point,
            "sources_missing_net": missing_net}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="folder for the cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    files = {"ldpc_engine.lef": HEADER + ENGINE_LEF.format(width=ENGINE_SIZE[0], height=ENGINE_SIZE[1])}

    # Maps, each with the feed points that the grid stage would write for it
    for name, bumps in map_cases().items():
        files[name + ".tcl"] = map_text(bumps)
        files[name + ".toml"] = sources_text(sources(bumps))
    # Drop the y of the first bump
    lines = map_text(bump_map()).splitlines()
    lines[2] = lines[2].rsplit(None, 1)[0] + "}"
    files["map_unparsed.tcl"] = "\n".join(lines) + "\n"

    # Feed points that disagree with the good map
    for name, points in source_cases().items():
        files[name + ".toml"] = sources_text(points)
    files["sources_unparsed.toml"] = sources_text(sources(bump_map())).replace("sources.VSS = [[", "sources.VSS = [[[")

    # Top layouts: the good floorplan, a die cut short and a partition moved off its bumps
    files["good.def"] = def_text()
    files["die_short.def"] = def_text(die=(190.0, 470.0))
    files["engine_shifted.def"] = def_text(engines=ENGINE_Y[:3] + [ENGINE_Y[3] + 25.0])

    for name, text in sorted(files.items()):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
        print(f"make_cases: {name}")


if __name__ == "__main__":
    main()
