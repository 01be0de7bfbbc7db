# ============================================================================
# abstract.tcl : bank LEF abstract of the routed database
# ============================================================================

source flow/open.tcl
read_db $build_dir/final.odb

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
