# ============================================================================
# place_global.tcl : port buffers and timing-driven global placement
# ============================================================================

source flow/open.tcl
read_db $build_dir/pdn.odb
read_sdc $sdc_func

# ---------------------------------------------------------------------------
# Parasitic estimates and layers
# ---------------------------------------------------------------------------

source $platform/setRC.tcl
# The kit estimates clock wires at 51 ohm/um, but the tree is routed on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $padded_masters {
      if {[string match $pattern [$master getName]]} {
        lappend padded [$master getName]
      }
    }
  }
}
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites

global_placement -timing_driven -density $place_density -skip_io

# ---------------------------------------------------------------------------
# Stream port buffers at the strip edge
# ---------------------------------------------------------------------------

# A stream pin below a partition reaches the strip over it on M7, where no
# cell can stand, so its port buffer goes to the strip's edge straight above
# the pin. The placer left the output buffers beside the egress registers,
# up to 180 um east of their pins (top run 18), and the unbuffered wire to
# the port missed the output budget by 67 ps.
if {$design eq "huqin_hag"} {
  set block [ord::get_db_block]
  set strip_bottom 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "hag_bank" && [$box yMin] < [[$block getCoreArea] yMin] + [$box getDY] / 2} {
      set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    }
  }
  set edge_y [expr {$strip_bottom + [ord::microns_to_dbu $sram_halo]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match {[sm]_axis_*} [$bterm getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set iterms [[$bterm getNet] getITerms]
    if {!$found || $pin_y >= $strip_bottom || [llength $iterms] != 1} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $edge_y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "place_global: $moved stream port buffers at the strip edge"
}

# ---------------------------------------------------------------------------
# Electrical repair on the global placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design

global_connect
estimate_parasitics -placement
report_wns > $build_dir/reports/place_global_timing.txt
report_tns >> $build_dir/reports/place_global_timing.txt
write_db $build_dir/place_global.odb
