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
