# ============================================================================
# route_global.tcl : global route, antennas and timing on its parasitics
# ============================================================================

source flow/open_corners.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]
set_propagated_clock [all_clocks]

set top_level [string range [lindex $signal_layers 1] 1 end]
foreach {layer adjustment} $layer_adjustments {
  if {[string range $layer 1 end] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set reports $build_dir/reports

# The router gives up after this many rounds and reports what is left, so
# that a congested run ends with its congestion map
set congestion_iterations 30
file delete -force $reports/route_congestion.rpt
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

# Overflowing gcells, from the router's congestion report, which it writes
# only when gcells overflow
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set handle [open $reports/route_congestion.rpt]
  set overflow [regexp -all {violation type:} [read $handle]]
  close $handle
}

# A congested route is kept for its congestion map, and the stage stops
# before the parasitics, which a route with overflow does not give
if {$overflow > 0} {
  write_guides $build_dir/route.guide
  write_db $build_dir/route_global.odb
  error "global route: $overflow gcells overflow, see $reports/route_congestion.rpt"
}

# Setup and hold were repaired after the clock tree. Repair here would need
# the incremental global route, which ran for over ten minutes on a bank
# whose full global route takes 17 s, so this stage only reports.

# ASAP7's technology LEF has no antenna rules, so this finds nothing there
repair_antennas
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $reports/route_global_setup.txt
report_checks -path_delay min -scenes FF -digits 1 > $reports/route_global_hold.txt
report_wns -max > $reports/route_global_summary.txt
report_tns -max >> $reports/route_global_summary.txt
report_worst_slack -min >> $reports/route_global_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_global_summary.txt
report_design_area >> $reports/route_global_summary.txt

global_connect
write_guides $build_dir/route.guide
write_db $build_dir/route_global.odb

