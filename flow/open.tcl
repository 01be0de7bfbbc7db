# ============================================================================
# open.tcl : settings and slow-corner Liberty for an OpenROAD stage
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# The kit's Liberty has output-pin timing groups that the reader skips
suppress_message STA 1212

foreach lib [dict get $corner_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib
if {$design eq "huqin_hag"} {
  read_liberty build/hag_bank/views/hag_bank_SS.lib
}
