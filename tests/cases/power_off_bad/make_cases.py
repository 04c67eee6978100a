#!/usr/bin/env python3
# Bad inputs for the power-off check

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# Clamp bit of ul_valid of engine 0: the clamp input is {ld_spec, ld_req, ul_req, ul_valid, ...}, 232 bits
CLAMP_GATE = "u_clamp0.g_bit[228].u_and"
BUFFER_CELL = "BUFx2_ASAP7_75t_R"

# The RTL case leaves every output of engine 0 unclamped
TOP_FILE = "rtl/top/outrigger.sv"
ISOLATE_LINE = ".isolate  (isolate[0]),"


def fail(message):
    print(f"cases: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write bad inputs for the power-off check from good ones")
    parser.add_argument("--netlist", help="good netlist of the top")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Tie the clamp control of engine 0 low in a copy of the top's RTL
    source = ROOT / TOP_FILE
    text = source.read_text()
    if text.count(ISOLATE_LINE) != 1:
        fail(f"{TOP_FILE} holds {text.count(ISOLATE_LINE)} lines '{ISOLATE_LINE}', the case needs exactly 1")
    (out / source.name).write_text(text.replace(ISOLATE_LINE, ".isolate  (1'b0),"))
    print(f"cases: {source.name} with the clamps of u_engine0 held open", flush=True)
    if not args.netlist:
        return 0

    # Put a buffer in place of one clamp gate in a copy of the top's netlist
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    text = netlist.read_text()
    gate = re.search(r"^\s*(\w+)\s+\\" + re.escape(CLAMP_GATE) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not gate:
        fail(f"no instance {CLAMP_GATE} in {netlist}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", gate.group(2)))
    if not gate.group(1).startswith("AND2") or sorted(pins) != ["A", "B", "Y"]:
        fail(f"{CLAMP_GATE} is a {gate.group(1)} with pins {', '.join(sorted(pins))}, not an AND gate")
    buffer = f" {BUFFER_CELL} \\{CLAMP_GATE}  (.A({pins['A']}),\n    .Y({pins['Y']}));"
    text = text[:gate.start()] + buffer + text[gate.end():]
    (out / "power_off_open_clamp.v").write_text(f"// {netlist.name} with {CLAMP_GATE} a buffer, "
                                                f"written by tests/cases/power_off_bad/make_cases.py\n" + text)
    print(f"cases: power_off_open_clamp.v with {CLAMP_GATE} (ul_valid of u_engine0) a buffer", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
