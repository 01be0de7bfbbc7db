# ============================================================================
# handoff_netlist.tcl : Verilog netlist of a routed level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_NETLIST)
