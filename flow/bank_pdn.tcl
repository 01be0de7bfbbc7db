# ============================================================================
# bank_pdn.tcl : bank rails, SRAM straps and M6 power pins
# ============================================================================

source flow/open.tcl
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid, with the M6 straps as the bank's power pins
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513

# Two more M5 pairs in each pin channel. The SRAM clock buffers stand in the
# channels' top rows, where one strap pair fed each rail through a single
# via stack, and bank run 13 read 0.64% of drop there.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set pin_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 - MX { lappend pin_edges [list [ord::dbu_to_microns [$box xMin]] left] }
    MY - R180 { lappend pin_edges [list [ord::dbu_to_microns [$box xMax]] right] }
  }
}
set pin_edges [lsort -real -index 0 $pin_edges]
set channels 0
foreach edge [lrange $pin_edges 0 end-1] next [lrange $pin_edges 1 end] {
  if {[lindex $edge 1] ne "right" || [lindex $next 1] ne "left"} {
    continue
  }
  set middle [expr {([lindex $edge 0] + [lindex $next 0]) / 2.0 - $core_x0}]
  foreach shift $channel_strap_shifts {
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
      -pitch $m5_strap_pitch -number_of_straps 1 -offset [expr {$middle + $shift}]
  }
  incr channels
}
puts "channel straps in $channels pin channels"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAMs: M5 straps across their M4 supply pins
# ---------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_name \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks and save
# ---------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build_dir/pdn.odb
