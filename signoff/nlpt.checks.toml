# faults planted for the own checks of nlpt; each command runs one check of
# tools/checks.mk, passes on a clean copy and prints its FAIL line here

[[fault]]
name = "floorplan_cell_over_tile"
build = "make fault-cell_over_tile"
command = "make check-floorplan-nlpt"
says = "FAIL floorplan nlpt"
needs = ["build/nlpt/placed.odb"]

[[fault]]
name = "clock_latency_past_the_tree"
build = "make fault-clock_pin_to_root"
command = "make check-clock-latency-SS-func"
says = "FAIL clock_latency SS func"
needs = ["build/nlpt/final.odb", "build/nlpt_tile/abstract/nlpt_tile_SS.lib", "build/nlpt/final.spef"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/all_slvt.py build/nlpt_tile/final.def"
command = "make check-slvt"
says = "FAIL slvt"
needs = ["build/nlpt_tile/final.def", "build/nlpt/final.def"]

[[fault]]
name = "buffers_too_many_hold"
build = "python3 tests/faults/extra_hold_buffers.py build/nlpt_tile/final.def"
command = "make check-buffers"
says = "FAIL buffers"
needs = ["build/nlpt_tile/final.def", "build/nlpt/final.def"]

[[fault]]
name = "pin_map_shifted_pin"
build = "python3 tests/faults/shift_south_pin.py build/nlpt/final.def"
command = "make check-pin-map"
says = "FAIL pin_map"
needs = ["build/nlpt/final.def", "build/nlpt/abstract/nlpt.lef"]

[[fault]]
name = "reset_valid_kept"
build = "python3 tests/faults/drop_valid_reset.py"
command = "make check-reset"
says = "FAIL reset"

[[fault]]
name = "scan_shift_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/nlpt_tile/final.v"
command = "make check-scan-shift-nlpt"
says = "FAIL scan_shift nlpt"
needs = ["build/nlpt_tile/final.v", "build/nlpt/final.v"]

# the tile's wires twenty times heavier at SS
[[fault]]
name = "flat_timing_heavy_tile_wires"
build = "python3 tests/faults/heavy_wires.py build/nlpt_tile/final.spef"
command = "make check-flat-timing-SS-func"
says = "FAIL flat_timing SS func"
needs = ["build/nlpt/final.v", "build/nlpt_tile/final.v",
         "build/nlpt/final.spef", "build/nlpt_tile/final.spef"]

# the gate group nearest to the most registers removed
[[fault]]
name = "spares_gate_group_removed"
build = "python3 tests/faults/drop_gate_group.py build/nlpt/final.def"
command = "make check-spares-nlpt"
says = "FAIL spares nlpt gates"
needs = ["build/nlpt/final.def", "build/nlpt_tile/abstract/nlpt_tile.lef"]

# one spare flop swapped to RVT, as a repair would
[[fault]]
name = "spares_rvt_flop"
build = "python3 tests/faults/rvt_spare_flop.py build/nlpt/final.def"
command = "make check-spares-nlpt"
says = "FAIL spares nlpt: spare_f00_flop_0 is a SDFHx1_ASAP7_75t_R, not the planned SDFHx1_ASAP7_75t_L"
needs = ["build/nlpt/final.def", "build/nlpt_tile/abstract/nlpt_tile.lef"]
