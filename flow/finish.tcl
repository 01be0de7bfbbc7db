# ============================================================================
# finish.tcl : fill, final database, parasitics and reports
# ============================================================================

source flow/open_corners.tcl
read_db $build_dir/eco.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Each threshold flavor has its own implant, so the fill comes in all three
set fill_masters {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database is written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ---------------------------------------------------------------------------
# Parasitics and reports
# ---------------------------------------------------------------------------

# ASAP7 has one set of extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef -corner SS $build_dir/final.spef
read_spef -corner FF $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set reports $build_dir/reports
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -scenes FF -digits 1 > $reports/route_hold.txt
report_wns -max > $reports/route_summary.txt
report_tns -max >> $reports/route_summary.txt
report_worst_slack -min >> $reports/route_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_summary.txt
report_design_area >> $reports/route_summary.txt

# Cell outlines and wires, for the run records
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$die_width / 2400.0}] $reports/final.png
