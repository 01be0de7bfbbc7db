# ============================================================================
# floorplan_turned_bank.tcl : top database with one partition turned away
# ============================================================================

# Writes turned_bank.odb in the top's build folder from its placed database,
# with bank 0 mirrored about the x axis again (R180 to MY, or MX to R0), so
# that its pin edge faces the die's south edge instead of the strip.
# scripts/check_floorplan.tcl must miss on it:
#   openroad -no_init -exit tests/cases/floorplan_turned_bank.tcl
#   env DESIGN=huqin_hag BUILD_DIR=build/huqin_hag FLOW_HOME=$FLOW_HOME FLOW_THREADS=4 \
#     RTL_FILES= CHECK_STAGE=place CHECK_DB=build/huqin_hag/turned_bank.odb \
#     openroad -no_init -exit scripts/check_floorplan.tcl

set build_dir build/huqin_hag
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
read_db $build_dir/place.odb

set block [ord::get_db_block]
set bank [$block findInst u_bank0]
if {$bank eq "NULL"} {
  error "no instance u_bank0"
}
set turned [dict create R180 MY MX R0 MY R180 R0 MX]
set orient [$bank getOrient]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient [dict get $turned $orient]
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "turned u_bank0 from $orient to [$bank getOrient]"

write_db $build_dir/turned_bank.odb
