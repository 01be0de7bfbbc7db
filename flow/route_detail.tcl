# ============================================================================
# route_detail.tcl : detailed route
# ============================================================================

source flow/open_corners.tcl
read_db $build_dir/route_global.odb
read_guides $build_dir/route.guide
set ::clock_tree_built 1
read_sdc $sdc_func

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set reports $build_dir/reports
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $build_dir/logs/route_maze.log \
  -droute_end_iter $router_iterations \
  -or_seed 42 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.txt

global_connect
write_db $build_dir/route.odb
