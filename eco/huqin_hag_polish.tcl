# ============================================================================
# huqin_hag_polish.tcl : threshold swaps on the top ECO's routed result
# ============================================================================

# Round 2 of the top's kit ECO repairs on round 1's extraction and routes
# the nets that it touched, and did not read its routed result. On top
# run 26 the ECO's last reading in round 2 was met, and
# sign-off then read -34.9 ps of setup and 28 slew pins on the routed
# database. As the frozen top's polish stage does (flow/eco_top_polish.tcl),
# this step extracts round 2's routed result on the updated rules, reads it
# at SS and FF, and changes only threshold flavors (flow/polish_swaps.tcl):
# no wire, pin or place moves, so no route is needed after it.
# No swap chooses a banned master: besides the stage's own rule that no
# sequential cell takes SLVT, each target is checked against the banned list.
#
# The step runs twice: after round 2, and after round 3
# (eco/huqin_hag_round3.tcl), which buffers the setup paths that no flavor
# swap can mend. ECO_STEP=polish_extract extracts the round's routed result
# in a session of its own; ECO_STEP=polish writes the polished database
# (eco2.odb after round 3, which the finish step reads);
# ECO_STEP=polish_read only reads. POLISH_ODB, POLISH_SPEF, POLISH_OUT and
# POLISH_REPORT may name another database, extraction, result and report,
# for a trial outside the flow.

source eco/eco_common.tcl

# POLISH_ROUND=2 polishes round 2's result (route2.odb, to polish1.odb),
# POLISH_ROUND=3 round 3's (route3.odb, to eco2.odb)
set polish_round [expr {[info exists ::env(POLISH_ROUND)] ? $::env(POLISH_ROUND) : 3}]
if {$polish_round ni {2 3}} {
  error "huqin_hag_polish.tcl: POLISH_ROUND is 2 or 3, not $polish_round"
}
set polish_default [dict get {2 polish1.odb 3 eco2.odb} $polish_round]
set polish_odb    [expr {[info exists ::env(POLISH_ODB)]    ? $::env(POLISH_ODB)    : "$eco_dir/route$polish_round.odb"}]
set polish_spef   [expr {[info exists ::env(POLISH_SPEF)]   ? $::env(POLISH_SPEF)   : "$eco_dir/route$polish_round.spef"}]
set polish_out    [expr {[info exists ::env(POLISH_OUT)]    ? $::env(POLISH_OUT)    : "$eco_dir/$polish_default"}]
set polish_report [expr {[info exists ::env(POLISH_REPORT)] ? $::env(POLISH_REPORT) : "polish[expr {$polish_round - 1}].txt"}]
set polish_margin 5

switch $step {
  polish_extract {
    read_db $polish_odb
    extract_spef $polish_spef
    exit
  }
  polish {
    set step swap
  }
  polish_read {
    set step read
  }
  default {
    error "huqin_hag_polish.tcl: ECO_STEP is polish_extract, polish or polish_read, not $step"
  }
}

open_corners
read_db $polish_odb
read_spef -corner SS $polish_spef
read_spef -corner FF $polish_spef
open_timing

set block         [ord::get_db_block]
set db            [ord::get_db]
set test_pins     [get_ports -quiet {scan_en test_mode}]
set margin        $polish_margin
set polish_name   huqin_hag_polish.tcl
set polish_banned [read_banned $banned_file]
set handle [open $reports/$polish_report w]
puts $handle "# written by eco/huqin_hag_polish.tcl: threshold swaps on [file tail $polish_odb], ps"

source flow/polish_swaps.tcl
