#!/usr/bin/env python3
"""Deliberate test bug: the output valid register keeps its power-up value through reset."""

path = "rtl/nlpt_output_stage.sv"
with open(path) as file:
    lines = file.readlines()
kept = [line for line in lines if line.strip() != "sym_out_valid <= 1'b0;"]
if len(kept) != len(lines) - 1:
    raise SystemExit(f"{path}: the reset of sym_out_valid is not one line")
with open(path, "w") as file:
    file.writelines(kept)
print(f"fault: {path} leaves sym_out_valid out of the reset")
