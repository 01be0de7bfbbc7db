# ============================================================================
# eco_top_polish.tcl : threshold swaps on the routed top, read on its wires
# ============================================================================

# The fix stage (flow/eco_top_fix.tcl) judges the nets that it routes on
# placement estimates, and its route moves wires round them. At top run 23
# sign-off then read setup, hold and slew misses that the stage's own
# reading had left met. This stage reads the routed result on a fresh
# extraction, as sign-off does, and changes only cells' threshold flavors:
# a flavor swap keeps the footprint, the pins and every wire, so that the
# stage's last reading is the routed design's own and needs no route.
# - setup: a cell on a missing setup path, with hold slack to spare with
#   the test pins free, takes a faster flavor (RVT to LVT to SLVT);
# - hold: a cell on a missing hold path, with setup slack to spare at SS,
#   takes a slower flavor (SLVT to LVT to RVT);
# - slew: the driver of a pin over the limit takes a faster flavor, where
#   hold allows it.
# No sequential cell takes SLVT, which the kit update bans.
#
# The swaps are made by replace_cell with no global route loaded. With
# one loaded, each swap marks the cell's nets dirty, and the next
# repair_timing routes them again globally and drops their wires: a first
# form of this stage at top run 24 began the incremental global route and
# called repair_timing, and left 32 nets without wires; sign-off read
# -75 ps of hold on a port net that had lost its wire. repair_timing loads
# the route on a routed database, so setup is swapped here as hold is. The stage
# counts the nets without wires before the swaps and in the database that
# it writes, and stops if they differ.
#
# POLISH_STEP=extract writes eco4.spef in a session of its own (flow/
# extract.tcl says why); POLISH_STEP=swap writes eco.odb; POLISH_STEP=read
# only reads. The swaps themselves are in flow/polish_swaps.tcl, which
# the kit ECO's polish (eco/huqin_hag_polish.tcl) shares. POLISH_ODB,
# POLISH_SPEF and POLISH_OUT may name another database, extraction and
# result, for a trial outside the flow.
set step $::env(POLISH_STEP)
set polish_odb  [expr {[info exists ::env(POLISH_ODB)]  ? $::env(POLISH_ODB)  : "$::env(BUILD_DIR)/eco4.odb"}]
set polish_spef [expr {[info exists ::env(POLISH_SPEF)] ? $::env(POLISH_SPEF) : "$::env(BUILD_DIR)/eco4.spef"}]
set polish_out [expr {[info exists ::env(POLISH_OUT)] ? $::env(POLISH_OUT) : "$::env(BUILD_DIR)/eco.odb"}]
set polish_report [expr {[info exists ::env(POLISH_REPORT)] ? $::env(POLISH_REPORT) : "polish.txt"}]

# Slack kept above zero by the swaps, ps
set polish_margin 5

if {$step eq "extract"} {
  source flow/settings.tcl
  read_db $polish_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $polish_spef
  exit
}
if {$step ni {swap read}} {
  error "eco_top_polish.tcl: POLISH_STEP is extract, swap or read, not $step"
}

source flow/open_corners.tcl
read_db $polish_odb
read_spef -corner SS $polish_spef
read_spef -corner FF $polish_spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set block     [ord::get_db_block]
set db        [ord::get_db]
set reports   $build_dir/reports
set test_pins [get_ports -quiet {scan_en test_mode}]
set margin    $polish_margin
set handle [open $reports/$polish_report w]
puts $handle "# written by flow/eco_top_polish.tcl: threshold swaps on [file tail $polish_odb], ps"
set polish_name   eco_top_polish.tcl
set polish_banned {}

source flow/polish_swaps.tcl

