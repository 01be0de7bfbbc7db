# ============================================================================
# extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF
source flow/settings.tcl
read_db $build_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
