# ============================================================================
# floorplan_turned_sram.tcl : bank database with one SRAM turned away
# ============================================================================

# Writes build/hag_bank/turned_sram.odb from the placed bank, with the west
# SRAM of the first pair turned to R0 so that its pins face the core edge.
# scripts/check_floorplan.tcl must miss on it:
#   env DESIGN=hag_bank BUILD_DIR=build/hag_bank FLOW_HOME=$FLOW_HOME FLOW_THREADS=4 \
#     RTL_FILES= CHECK_STAGE=place CHECK_DB=build/hag_bank/turned_sram.odb \
#     openroad -no_init -exit scripts/check_floorplan.tcl

read_db build/hag_bank/place.odb

set block [ord::get_db_block]
set first {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {$first eq "" || [[$inst getBBox] xMin] < [[$first getBBox] xMin]} {
    set first $inst
  }
}
set box [$first getBBox]
set x [$box xMin]
set y [$box yMin]
$first setPlacementStatus PLACED
$first setOrient R0
$first setLocation $x $y
$first setPlacementStatus FIRM
puts "turned [$first getName] to R0"

write_db build/hag_bank/turned_sram.odb
