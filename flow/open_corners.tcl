# ============================================================================
# open_corners.tcl : settings and slow and fast Liberty for a stage
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

# Setup is repaired at SS and hold at FF in the same session
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
  if {$design eq "huqin_hag"} {
    read_liberty -corner $corner build/hag_bank/views/hag_bank_$corner.lib
  }
}
