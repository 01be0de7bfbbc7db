# ============================================================================
# top_pdn.tcl : strip rails and straps, M7 to M9 mesh over the die
# ============================================================================

source flow/open.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strip rails and straps, and the mesh that the bumps feed
# ---------------------------------------------------------------------------

# Partition centre lines, west to east
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set bank_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hag_bank"} {
    lappend bank_centres [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2000.0}]
  }
}
set bank_centres [lsort -real -unique $bank_centres]

# M9 pairs centred on the first centre line, where a bump column stands, so
# that every pad covers two straps of its own rail
set m9_offset [expr {fmod([lindex $bank_centres 0] - $core_x0 - ($mesh_width + $mesh_spacing) / 2.0, $mesh_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 1.000

# Sign-off joins a partition's supply to the middle of each of its M6 pin
# straps, so all of its current enters the grid on the partition's centre
# line, 3.1 um or more from the regular M7 pairs. A pair on that line takes
# it up to the mesh within 0.34 um. The stream pins must keep clear of it.
foreach centre $bank_centres {
  add_pdn_stripe -grid core -layer M7 -width $feed_width -spacing $feed_spacing -pitch $m7_strap_pitch \
    -offset [expr {$centre - $core_x0 - ($feed_width + $feed_spacing) / 2.0}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 and between M8 and M9 are spread out, since the
# default arrays break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions: via stacks from the M7 straps down to their M6 power pins
# ---------------------------------------------------------------------------

define_pdn_grid -name partition -voltage_domains CORE -macro -cells hag_bank -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------------------
# Bloom SRAMs: the strip's M5 straps across their M4 supply pins
# ---------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_name \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build_dir/pdn.odb
