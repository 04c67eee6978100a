#!/usr/bin/env python3
"""Floorplan check cases."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
FLOP = "SDFHx1_ASAP7_75t_R"
CLAMP = "AND2x2_ASAP7_75t_R"
FLOP_WIDTH = 1.35


def dbu(value):
    return int(round(value * UNITS))


class Design:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.components = []
        self.pins = []
        self.nets = []
        self.site_x = 1.08
        self.site_y = 1.08

    def place_flop(self):
        x, y = self.site_x, self.site_y
        self.site_x += FLOP_WIDTH
        if self.site_x + FLOP_WIDTH > self.width - 1.08:
            self.site_x = 1.08
            self.site_y += 0.27
        return x, y

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append([name, master, status, x, y, orient])

    def pin(self, name, direction, x, y, layer):
        self.pins.append([name, direction, x, y, layer])

    def net(self, name, connections):
        self.nets.append([name, connections])

    def chain(self, first, last, clock, flops):
        previous = ("PIN", first)
        for index in range(flops):
            name = f"chain_{first.strip('scan_in[]')}_{index}"
            self.component(name, FLOP, *self.place_flop())
            self.net(f"n_{name}", [previous, (name, "SI")])
            previous = (name, "QN")
            clock.append((name, "CLK"))
        self.net(f"n_{last}", [previous, ("PIN", last)])

    def text(self):
        core_x = int(round((self.width - 2.16) / 0.054))
        core_y = int(round((self.height - 2.16) / 0.27))
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;",
                 f"ROW ROW_0 asap7sc7p5t 1080 1080 N DO {core_x} BY {core_y} STEP 54 270 ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, master, status, x, y, orient in self.components:
            lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"]
        for name, direction, x, y, layer in self.pins:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for name, connections in self.nets:
            joined = " ".join(f"( {component} {pin} )" for component, pin in connections)
            lines.append(f"    - {name} {joined} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


def top(mutation=None):
    width, height = (190.0, 420.0) if mutation == "die" else (190.0, 480.0)
    design = Design("outrigger", width, height)
    engine_y = [11.88 + index * 109.08 for index in range(4)]
    if mutation == "channel":
        engine_y[2] += 3.0
        engine_y[3] += 3.0
    if mutation == "die":
        engine_y = [11.88 + index * 100.0 for index in range(4)]
    for index, y in enumerate(engine_y):
        orient = "FS" if mutation == "orientation" and index == 2 else "N"
        design.component(f"u_engine{index}", "ldpc_engine", 46.224, y, orient, "FIXED")
    for index in range(4):
        design.component(f"u_ingress_ram{index}", "fakeram_256x128", 5.616, 51.84 + index * 86.16, "FN", "FIXED")
    for index in range(2):
        design.component(f"u_egress_ram{index}", "fakeregfile_128x64", 165.024, 190.08 + index * 33.6, "N", "FIXED")
    design.site_y = 452.0

    # Ports by side
    design.pin("clk", "INPUT", 10.0, height, "M5")
    design.pin("tck", "INPUT", 12.0, height, "M5")
    design.pin("s_axis_tvalid", "INPUT", 0.0, 100.0, "M4")
    design.pin("s_axis_tdata[0]", "INPUT", width if mutation == "pin_side" else 0.0, 101.0, "M4")
    design.pin("m_axis_tvalid", "OUTPUT", width, 220.0, "M8" if mutation == "layers" else "M4")
    design.pin("scan_en", "INPUT", 2.0, 0.0, "M5")
    design.pin("scan_mode", "INPUT", 3.0, 0.0, "M5")
    clk_pins = []
    tck_pins = []
    for bit in range(69):
        design.pin(f"scan_in[{bit}]", "INPUT", 4.0 + bit * 2.0, 0.0, "M5")
        design.pin(f"scan_out[{bit}]", "OUTPUT", 4.0 + bit * 2.0, height, "M5")
    for bit in range(21):
        if mutation == "unstitched" and bit == 3:
            continue
        design.chain(f"scan_in[{bit}]", f"scan_out[{bit}]", tck_pins if bit == 20 else clk_pins, 3)
    if mutation == "chain_clocks":
        moved = ("chain_0_1", "CLK")
        clk_pins.remove(moved)
        tck_pins.append(moved)
    for bit in range(21, 69):
        engine, chain = divmod(bit - 21, 12)
        clamp = f"u_clamp_{bit}"
        design.component(clamp, CLAMP, *design.place_flop())
        design.net(f"n_si_{bit}", [("PIN", f"scan_in[{bit}]"), (f"u_engine{engine}", f"scan_in[{chain}]")])
        design.net(f"n_so_{bit}", [(f"u_engine{engine}", f"scan_out[{chain}]"), (clamp, "A")])
        design.net(f"n_out_{bit}", [(clamp, "Y"), ("PIN", f"scan_out[{bit}]")])
    if mutation == "halo":
        design.component("stray_flop", FLOP, 143.9, 50.0)
    design.net("clk", [("PIN", "clk")] + clk_pins)
    design.net("tck", [("PIN", "tck")] + tck_pins)
    return design


def partition(mutation=None):
    width, height = {"square": (66.0, 100.0), "utilization": (90.0, 90.0)}.get(mutation, (66.0, 66.0))
    design = Design("ldpc_engine", width, height)
    for index in range(6):
        orient = "FS" if mutation == "orientation" and index == 4 else "N"
        design.component(f"u_store{index}", "fakeregfile_128x64", 3.456 + index * 10.368, 25.92, orient, "FIXED")
    design.pin("clk", "INPUT", 0.0, 30.0, "M4")
    design.pin("rst_n", "INPUT", 0.0, 31.0, "M4")
    design.pin("ld_hard[0]", "INPUT", 0.0, 32.0, "M4")
    design.pin("ul_data[0]", "OUTPUT", 0.0 if mutation == "pin_side" else width, 32.0, "M4")
    design.pin("bist_done", "OUTPUT", 20.0, height, "M7" if mutation == "layers" else "M5")
    design.pin("scan_en", "INPUT", 2.0, 0.0, "M5")
    design.pin("scan_mode", "INPUT", 3.0, 0.0, "M5")
    clock = []
    for bit in range(12):
        design.pin(f"scan_in[{bit}]", "INPUT", 5.0 + bit * 2.0, 0.0, "M5")
        design.pin(f"scan_out[{bit}]", "OUTPUT", 5.0 + bit * 2.0, height, "M5")
    if mutation == "long_chain":
        design.chain("scan_in[0]", "scan_out[0]", clock, 416)
        for bit in range(1, 12):
            design.chain(f"scan_in[{bit}]", f"scan_out[{bit}]", clock, 12)
    else:
        for bit in range(12):
            design.chain(f"scan_in[{bit}]", f"scan_out[{bit}]", clock, 52)
    design.net("clk", [("PIN", "clk")] + clock)
    return design


ENGINE_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO ldpc_engine
  CLASS BLOCK ;
  SIZE 97.200 BY 97.200 ;
{pins}END ldpc_engine
END LIBRARY
"""

CASES = {
    "top_good": (top, None),
    "top_pin_side": (top, "pin_side"),
    "top_orientation": (top, "orientation"),
    "top_channel": (top, "channel"),
    "top_halo": (top, "halo"),
    "top_layers": (top, "layers"),
    "top_chain_clocks": (top, "chain_clocks"),
    "top_unstitched": (top, "unstitched"),
    "top_die": (top, "die"),
    "partition_good": (partition, None),
    "partition_utilization": (partition, "utilization"),
    "partition_square": (partition, "square"),
    "partition_pin_side": (partition, "pin_side"),
    "partition_orientation": (partition, "orientation"),
    "partition_layers": (partition, "layers"),
    "partition_long_chain": (partition, "long_chain"),
}


def main():
    pins = ""
    for bit in range(12):
        pins += f"  PIN scan_in[{bit}]\n    DIRECTION INPUT ;\n  END scan_in[{bit}]\n"
        pins += f"  PIN scan_out[{bit}]\n    DIRECTION OUTPUT ;\n  END scan_out[{bit}]\n"
    with open(os.path.join(HERE, "ldpc_engine.lef"), "w") as handle:
        handle.write("# written by make_cases.py\n" + ENGINE_LEF.format(pins=pins))
    for name, (build, mutation) in CASES.items():
        with open(os.path.join(HERE, name + ".def"), "w") as handle:
            handle.write("# written by make_cases.py\n" + build(mutation).text())
        print(f"make_cases: {name}.def")


if __name__ == "__main__":
    main()
