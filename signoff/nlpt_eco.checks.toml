# faults planted for the own checks of the ECO's top, nlpt in build/nlpt_eco;
# each command runs one check of tools/checks.mk on that top, passes on a
# clean copy and prints its FAIL line here

[[fault]]
name = "floorplan_cell_over_tile"
build = "make fault-cell_over_tile"
command = "make check-floorplan-nlpt NLPT_BUILD=build/nlpt_eco"
says = "FAIL floorplan nlpt"
# the ECO keeps release 1.3's placement, so the floorplan is checked there
needs = ["build/nlpt/placed.odb"]

[[fault]]
name = "clock_latency_past_the_tree"
build = "make fault-clock_pin_to_root NLPT_BUILD=build/nlpt_eco"
command = "make check-clock-latency-SS-func NLPT_BUILD=build/nlpt_eco"
says = "FAIL clock_latency SS func"
needs = ["build/nlpt_eco/final.odb", "build/nlpt_tile/abstract/nlpt_tile_SS.lib", "build/nlpt_eco/final.spef"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/all_slvt.py build/nlpt_tile/final.def"
command = "make check-slvt NLPT_BUILD=build/nlpt_eco"
says = "FAIL slvt"
needs = ["build/nlpt_tile/final.def", "build/nlpt_eco/final.def"]

[[fault]]
name = "buffers_too_many_hold"
build = "python3 tests/faults/extra_hold_buffers.py build/nlpt_tile/final.def"
command = "make check-buffers NLPT_BUILD=build/nlpt_eco"
says = "FAIL buffers"
needs = ["build/nlpt_tile/final.def", "build/nlpt_eco/final.def"]

[[fault]]
name = "pin_map_shifted_pin"
build = "python3 tests/faults/shift_south_pin.py build/nlpt_eco/final.def"
command = "make check-pin-map NLPT_BUILD=build/nlpt_eco"
says = "FAIL pin_map"
needs = ["build/nlpt_eco/final.def", "build/nlpt_eco/abstract/nlpt.lef"]

[[fault]]
name = "reset_valid_kept"
build = "python3 tests/faults/drop_valid_reset.py"
command = "make check-reset NLPT_BUILD=build/nlpt_eco"
says = "FAIL reset"

[[fault]]
name = "scan_shift_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/nlpt_tile/final.v"
command = "make check-scan-shift-nlpt NLPT_BUILD=build/nlpt_eco"
says = "FAIL scan_shift nlpt"
needs = ["build/nlpt_tile/final.v", "build/nlpt_eco/final.v"]

# the tile's wires twenty times heavier at SS
[[fault]]
name = "flat_timing_heavy_tile_wires"
build = "python3 tests/faults/heavy_wires.py build/nlpt_tile/final.spef"
command = "make check-flat-timing-SS-func NLPT_BUILD=build/nlpt_eco"
says = "FAIL flat_timing SS func"
needs = ["build/nlpt_eco/final.v", "build/nlpt_tile/final.v",
         "build/nlpt_eco/final.spef", "build/nlpt_tile/final.spef"]

# the timing models
# the FF model replaced by the SS one
[[fault]]
name = "macro_models_wrong_corner"
build = "cp build/nlpt_eco/abstract/nlpt_SS.lib build/nlpt_eco/abstract/nlpt_FF.lib"
command = "make check-macro-models-FF NLPT_BUILD=build/nlpt_eco"
says = "FAIL macro_models FF"
needs = ["build/nlpt_eco/abstract/nlpt_SS.lib", "build/nlpt_eco/abstract/nlpt_FF.lib",
         "build/nlpt_eco/final.v", "build/nlpt_tile/final.v", "build/nlpt_eco/final.spef", "build/nlpt_tile/final.spef"]

# a shape on a base layer of the ECO's GDS
[[fault]]
name = "masks_base_layer_shape"
build = "python3 tests/faults/base_layer_shape.py build/nlpt_eco/final.gds"
command = "make check-masks"
says = "FAIL masks"
needs = ["build/nlpt/final.gds", "build/nlpt_eco/final.gds"]
