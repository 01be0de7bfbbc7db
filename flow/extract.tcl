# ============================================================================
# extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF
# ECO_ROUND 1 extracts the routed database, round 2 the first ECO's result
source flow/settings.tcl
set round $::env(ECO_ROUND)
set database [dict get {1 route 2 eco1} $round]
read_db $build_dir/$database.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$database.spef
