#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells at every threshold voltage, from the kit's RVT models."""
import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
# the output buffer of a sequential cell
STATE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--clock-to-output", default="0.01",
                        help="delay in ns on every flop output, so that a zero-delay clock tree cannot race the data")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for name in KIT_FILES:
        path = pathlib.Path(args.kit) / name
        if not path.is_file():
            sys.exit(f"FAIL no cell model file {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        sys.exit("FAIL no cell models found")

    lines = ["`timescale 1ns/10ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    sequential = 0
    for base, body in sorted(modules.items()):
        if "altos_dff" in body:
            body, count = STATE_OUTPUT.subn(rf"\1buf #({args.clock_to_output}) (\2, \3);", body)
            if count != 1:
                sys.exit(f"FAIL {base}: {count} state outputs found")
            sequential += 1
        for vt in VT_SUFFIXES:
            lines.append("`celldefine")
            lines.append(re.sub(rf"\b{base}_ASAP7_75t_R\b", f"{base}_ASAP7_75t_{vt}", body, count=1))
            lines.append("`endcelldefine\n")
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"{len(modules)} cells ({sequential} sequential) at {len(VT_SUFFIXES)} thresholds, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()
