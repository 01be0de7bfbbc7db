# ============================================================================
# cut_resistance.tcl : kit via resistances on the database
# ============================================================================

# The database carries no via resistance, so each cut layer takes the kit's
# value from setRC.tcl (kilohms there) ahead of extraction, as sign-off's
# extraction does. Top run 17's routed ECO, extracted without it, read setup
# and hold 13 ps better than sign-off.
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts [format "cut %-3s %6.2f ohm" $cut [expr {$kilohms * 1000.0}]]
  }
}
close $handle
