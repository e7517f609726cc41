#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for every threshold flavour
# ============================================================================

import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

# Row cells with no function
EMPTY_CELLS = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
               "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

FLAVOURS = ["R", "L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="write one Verilog file of kit cell models for R, L and SL cells")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    primitives = {}
    for name in MODEL_FILES:
        path = os.path.join(arguments.kit, name)
        if not os.path.isfile(path):
            print(f"cell models: {path} is missing", file=sys.stderr)
            return 2
        text = open(path).read()

        # The sequential file holds every primitive twice; one copy is kept.
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    # The kit files carry `timescale and `celldefine; one timescale is set here.
    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    for flavour in FLAVOURS:
        for cell, body in modules.items():
            lines.append(body.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}", 1))
        for cell in EMPTY_CELLS:
            lines.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
