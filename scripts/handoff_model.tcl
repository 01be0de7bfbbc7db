# ============================================================================
# handoff_model.tcl : top Liberty view at one corner
# ============================================================================

# One corner is loaded in each session, as for the bank's views, so that no
# view takes another corner's clock-to-output
source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

set corner $::env(MODEL_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_liberty $::env(HANDOFF_BANK_LIB)
read_db $::env(HANDOFF_DB)
set timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# scan_en is freed so that the view carries its setup and hold for the
# shift mode above. In function mode the level above holds it low.
unset_case_analysis [get_ports scan_en]

# The chip derates the top's arcs as it derates its own cells, so only the
# SRAM's own derate stays inside the view
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
