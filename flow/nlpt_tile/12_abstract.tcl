source flow/common/stage.tcl
source flow/nlpt_tile/settings.tcl

read_views $flavours $dont_use
read_db $build_dir/final.odb

# every layer that the tile uses is closed to the top over the whole die
file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
