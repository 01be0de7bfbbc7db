# ============================================================================
# sram_moved.tcl : database copy with one SRAM moved by 1 um
# ============================================================================

# Reads FROZEN_ODB, moves the SRAM that sorts first by name 1 um east and
# writes MOVED_ODB. scripts/check_sram_match.tcl must fail on the pair.

read_db $::env(FROZEN_ODB)

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set moved [lindex [lsort -index 0 $srams] 0 1]
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
$moved setPlacementStatus $status
puts "moved [$moved getName] 1 um east"

write_db $::env(MOVED_ODB)
