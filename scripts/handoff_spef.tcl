# ============================================================================
# handoff_spef.tcl : SPEF of a routed level for each corner
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $::env(HANDOFF_DB)

# Cut resistances
# The database carries none, so each cut layer takes the kit's value from
# setRC.tcl (kilohms there) before extraction, as sign-off does. The kit
# stops at V8, and V9 takes V8's value, which is what sign-off sets.
set cut_ohms [dict create]
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    dict set cut_ohms $cut [expr {$kilohms * 1000.0}]
  }
}
close $handle
if {![dict exists $cut_ohms V9] && [dict exists $cut_ohms V8]} {
  dict set cut_ohms V9 [dict get $cut_ohms V8]
}
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $cut_ohms $cut]} {
    error "handoff_spef: no resistance for $cut in $platform/setRC.tcl"
  }
  [[ord::get_db_tech] findLayer $cut] setResistance [dict get $cut_ohms $cut]
  puts [format "cut %-3s %6.2f ohm" $cut [dict get $cut_ohms $cut]]
}

# Extraction
# ASAP7 has one rule set, so every corner's file is the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_SPEF_BASE)_$corner.spef
}
