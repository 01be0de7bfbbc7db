# ============================================================================
# top_pdn.tcl : strip rails and straps, M7 to M9 mesh over the die
# ============================================================================

source flow/open.tcl
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strip rails and straps, and the mesh that the bumps feed
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing 0.400 -pitch $m8_strap_pitch -offset 2.000
add_pdn_stripe -grid core -layer M9 -width $m8_strap_width -spacing 0.400 -pitch $m8_strap_pitch -offset 2.000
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
