# srch_engine abstract for the top: outline, pins and blocked layers, from the final partition
source flow/common/setup.tcl
read_libraries
read_db $build_dir/6_final.odb

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/srch_engine.lef
