# ============================================================================
# handoff_abstract.tcl : top LEF abstract of the routed database
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
