# ============================================================================
# abstract.tcl : bank LEF abstract for the top
# ============================================================================

source flow/open.tcl
read_db $build_dir/place.odb

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
