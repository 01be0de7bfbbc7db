# ============================================================================
# place.tcl : repair, detailed placement and timing at SS
# ============================================================================

source flow/open.tcl
read_db $build_dir/place_global.odb
read_sdc $sdc_func

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]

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

# ---------------------------------------------------------------------------
# Legalization and setup repair
# ---------------------------------------------------------------------------

set_max_fanout $max_fanout [current_design]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 100

# The function-mode SDC holds the test pins low, which leaves their nets out
# of the electrical repair, so they are freed for it and held again after
set test_pins [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_wns > $reports/place_summary.txt
report_tns >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt

# Cells by flavor, for the SLVT limit
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set handle [open $reports/place_summary.txt a]
dict for {flavor count} $counts {
  puts $handle [format "cells %-5s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $handle

# Cell outlines only, so that crowding and empty rows show
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$die_width / 2400.0}] -display_option {Layers/* false} \
  -display_option {Misc/Instances/Names false} $reports/place.png

global_connect
write_db $build_dir/place.odb
