#!/usr/bin/env python3
"""Planning abstract of the engine partition."""

import os
import sys

CELL = "ldpc_engine"
DEFAULT_SIDE = 97.2
M4_PITCH = 0.048
M5_PITCH = 0.048
STRIPE_PITCH = 10.8
STRIPE_WIDTH = 0.288

# Ports by side, in the order of the partition floorplan
WEST = [("rst_n", 1), ("ld_req", 1), ("ld_spec", 1), ("ld_valid", 1), ("ld_last", 1), ("ld_frame_err", 1),
        ("ld_tag", 16), ("ld_hard", 128), ("clk", 1), ("ld_flag", 128),
        ("cfg_weight", 6), ("cfg_iter_limit", 4), ("cfg_threshold", 75)]
EAST = [("ul_req", 1), ("ul_grant", 1), ("ul_valid", 1), ("ul_last", 1), ("ul_status", 8),
        ("ul_tag", 16), ("ul_data", 128), ("st_idle", 1)]
NORTH = [("bist_en", 1), ("bist_start", 1), ("bist_sel", 3), ("bist_done", 1), ("bist_fail", 1),
         ("bist_log", 72), ("scan_out", 12)]
SOUTH = [("scan_en", 1), ("scan_mode", 1), ("scan_in", 12)]
OUTPUTS = {"ld_req", "ld_spec", "ul_req", "ul_valid", "ul_last", "ul_status", "ul_tag", "ul_data", "st_idle",
           "bist_done", "bist_fail", "bist_log", "scan_out"}

# Give the pins the partition's port budgets (ns), so that the top is held to its
# share of each hop: 120 ps into an input and 100 ps out of an output
PERIOD = 0.833
INPUT_SHARE = 0.120
OUTPUT_SHARE = 0.100
SCAN_INPUT_SHARE = 0.530
SCAN_OUTPUT_SHARE = 0.670
HOLD = 0.0

# Divide each clock-to-output budget by the late derate, because the top's timing
# scales this arc like any cell delay
LATE_DERATE = 1.05
PIN_CAP = 0.0010


def bits(ports):
    for name, width in ports:
        if width == 1:
            yield name, name
        else:
            for index in range(width):
                yield name, f"{name}[{index}]"


def snap(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def edge_pins(ports, side, size):
    names = list(bits(ports))
    span = size - 4.0
    step = span / len(names)
    pins = []
    for index, (base, name) in enumerate(names):
        along = 2.0 + (index + 0.5) * step
        if side in ("west", "east"):
            y = snap(along, M4_PITCH, 0.012)
            x0 = 0.0 if side == "west" else size - 0.24
            rect = ("M4", x0, y - 0.012, x0 + 0.24, y + 0.012)
        else:
            x = snap(along, M5_PITCH, 0.012)
            y0 = 0.0 if side == "south" else size - 0.24
            rect = ("M5", x - 0.012, y0, x + 0.012, y0 + 0.24)
        pins.append((base, name, rect))
    return pins


def write_lef(path, size):
    pins = []
    for ports, side in ((WEST, "west"), (EAST, "east"), (NORTH, "north"), (SOUTH, "south")):
        pins += edge_pins(ports, side, size)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', f"MACRO {CELL}",
             "  CLASS BLOCK ;", f"  FOREIGN {CELL} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {size:.3f} BY {size:.3f} ;", "  SYMMETRY X Y ;"]
    for base, name, (layer, x0, y0, x1, y1) in pins:
        direction = "OUTPUT" if base in OUTPUTS else "INPUT"
        use = "CLOCK" if base == "clk" else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
                  "    END", f"  END {name}"]

    # Supply stripes on M6 across the width, VDD and VSS alternating
    stripes = {"VDD": [], "VSS": []}
    y = STRIPE_PITCH / 4
    net = "VDD"
    while y + STRIPE_WIDTH < size - 1.0:
        stripes[net].append(y)
        net = "VSS" if net == "VDD" else "VDD"
        y += STRIPE_PITCH / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        for y0 in stripes[net]:
            lines.append(f"        RECT 0.500 {y0:.3f} {size - 0.5:.3f} {y0 + STRIPE_WIDTH:.3f} ;")
        lines += ["    END", f"  END {net}"]

    # Obstruct the routing layers inside the pin band, M6 between the stripes
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.500 0.500 {size - 0.5:.3f} {size - 0.5:.3f} ;"]
    lines.append("    LAYER M6 ;")
    edges = sorted(stripes["VDD"] + stripes["VSS"])
    low = 0.5
    for y0 in edges:
        if y0 - 0.1 > low:
            lines.append(f"      RECT 0.500 {low:.3f} {size - 0.5:.3f} {y0 - 0.1:.3f} ;")
        low = y0 + STRIPE_WIDTH + 0.1
    lines.append(f"      RECT 0.500 {low:.3f} {size - 0.5:.3f} {size - 0.5:.3f} ;")
    lines += ["  END", f"END {CELL}", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(pins)


def write_liberty(path, size):
    out = []
    out.append(f"library({CELL}) {{")
    out += ['  delay_model : table_lookup;', '  time_unit : "1ns";', '  voltage_unit : "1V";',
            '  current_unit : "1uA";', '  leakage_power_unit : "1uW";', '  capacitive_load_unit (1,pf);',
            '  pulling_resistance_unit : "1kohm";', '  nom_process : 1;', '  nom_temperature : 100;',
            '  nom_voltage : 0.63;', '  default_max_transition : 0.320;',
            '  input_threshold_pct_rise : 50;', '  input_threshold_pct_fall : 50;',
            '  output_threshold_pct_rise : 50;', '  output_threshold_pct_fall : 50;',
            '  slew_lower_threshold_pct_rise : 20;', '  slew_upper_threshold_pct_rise : 80;',
            '  slew_lower_threshold_pct_fall : 20;', '  slew_upper_threshold_pct_fall : 80;']
    widths = {}
    for name, width in WEST + EAST + NORTH + SOUTH:
        widths[name] = width
        if width > 1:
            out += [f"  type(bus_{name}) {{", "    base_type : array;", "    data_type : bit;",
                    f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                    "    downto : true;", "  }"]
    out += [f"  cell({CELL}) {{", f"    area : {size * size:.3f};", "    dont_use : true;",
            "    dont_touch : true;", "    is_macro_cell : true;"]
    for name, width in WEST + EAST + NORTH + SOUTH:
        body = []
        if name == "clk":
            body += ["direction : input;", "clock : true;", f"capacitance : {PIN_CAP};"]
        elif name in OUTPUTS:
            share = SCAN_OUTPUT_SHARE if name == "scan_out" else OUTPUT_SHARE
            clock_to_out = round((PERIOD - share) / LATE_DERATE, 3)
            body += ["direction : output;", "max_capacitance : 0.060;",
                     "timing() {", "  related_pin : \"clk\";", "  timing_type : rising_edge;",
                     f"  cell_rise(scalar) {{ values (\"{clock_to_out}\"); }}",
                     f"  cell_fall(scalar) {{ values (\"{clock_to_out}\"); }}",
                     "  rise_transition(scalar) { values (\"0.030\"); }",
                     "  fall_transition(scalar) { values (\"0.030\"); }", "}"]
        else:
            share = SCAN_INPUT_SHARE if name == "scan_in" else INPUT_SHARE
            setup = round(PERIOD - share, 3)
            body += ["direction : input;", f"capacitance : {PIN_CAP};",
                     "timing() {", "  related_pin : \"clk\";", "  timing_type : setup_rising;",
                     f"  rise_constraint(scalar) {{ values (\"{setup}\"); }}",
                     f"  fall_constraint(scalar) {{ values (\"{setup}\"); }}", "}",
                     "timing() {", "  related_pin : \"clk\";", "  timing_type : hold_rising;",
                     f"  rise_constraint(scalar) {{ values (\"{HOLD}\"); }}",
                     f"  fall_constraint(scalar) {{ values (\"{HOLD}\"); }}", "}"]
        if width > 1:
            out.append(f"    bus({name}) {{")
            out.append(f"      bus_type : bus_{name};")
        else:
            out.append(f"    pin({name}) {{")
        out += ["      " + line for line in body]
        out.append("    }")
    out += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: partition_abstract.py OUT_DIR [SIDE_UM]")
    out_dir = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else DEFAULT_SIDE
    os.makedirs(out_dir, exist_ok=True)
    count = write_lef(os.path.join(out_dir, f"{CELL}.lef"), size)
    write_liberty(os.path.join(out_dir, f"{CELL}.lib"), size)
    print(f"partition abstract: {size:.3f} x {size:.3f} um, {count} signal pins, in {out_dir}")


if __name__ == "__main__":
    main()
