#!/usr/bin/env python3
"""The kit's cell models in every threshold flavour, for gate-level simulation.

The platform ships its models for RVT only, so each flavour gets a copy under
its own names. Flop and latch outputs change 100 ps after the clock, so that
no flop of a scan chain can take its neighbour's new value in the same edge,
whatever order the zero-delay buffers of the clock tree are evaluated in.
"""

import argparse
import os
import re
import sys

GROUPS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
          "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020")
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    texts = []
    for group in GROUPS:
        with open(os.path.join(folder, f"asap7sc7p5t_{group}.v")) as file:
            text = file.read()
        if group.startswith("SEQ"):
            text, count = re.subn(r"^(\s*buf)\s*(\(\s*QN?\s*,)", r"\1 #0.1 \2", text, flags=re.M)
            if count < 20:
                sys.exit(f"only {count} flop outputs found in the sequential models")
        texts.append(text)
    with open(os.path.join(folder, "empty.v")) as file:
        texts.append(file.read())

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        for flavour in FLAVOURS:
            for text in texts:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
                out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
