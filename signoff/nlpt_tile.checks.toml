# faults planted for the own checks of nlpt_tile; each command runs one check
# of tools/checks.mk, passes on a clean copy and prints its FAIL line here

[[fault]]
name = "floorplan_broken_chain"
build = "make fault-break_tile_chain"
command = "make check-floorplan-nlpt_tile"
says = "FAIL floorplan nlpt_tile"
needs = ["build/nlpt_tile/placed.odb"]

[[fault]]
name = "scan_shift_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/nlpt_tile/final.v"
command = "make check-scan-shift-nlpt_tile"
says = "FAIL scan_shift nlpt_tile"
needs = ["build/nlpt_tile/final.v"]

# the FF model replaced by the SS one
[[fault]]
name = "tile_models_wrong_corner"
build = "cp build/nlpt_tile/abstract/nlpt_tile_SS.lib build/nlpt_tile/abstract/nlpt_tile_FF.lib"
command = "make check-tile-models-FF"
says = "FAIL tile_models FF"
needs = ["build/nlpt_tile/abstract/nlpt_tile_SS.lib", "build/nlpt_tile/abstract/nlpt_tile_FF.lib",
         "build/nlpt_tile/final.v", "build/nlpt_tile/final.spef"]

# the spare flops of the group nearest to the most registers removed
[[fault]]
name = "spares_group_without_flops"
build = "python3 tests/faults/drop_spare_group.py build/nlpt_tile/final.def"
command = "make check-spares-nlpt_tile"
says = "FAIL spares nlpt_tile clock clk"
needs = ["build/nlpt_tile/final.def", "build/nlpt_tile/abstract/nlpt_tile.lef"]
