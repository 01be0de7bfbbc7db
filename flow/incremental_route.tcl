# ============================================================================
# incremental_route.tcl : routing of the nets that an ECO round touched,
# with every other wire kept
# ============================================================================

# Sourced by the top's last routed ECO round (flow/eco_top_last.tcl) and by
# round 2 of the top's kit-update ECO (eco/huqin_hag_eco.tcl), whose
# scripts call global_route -end_incremental and detailed_route as usual.
#
# Why: two trials of a last round on top run 21 that routed only the
# touched nets (2,460 nets, and again 16,603 with every net within 3 um of
# a new cell) stopped in the first detailed route pass with DRT-1231 ("does
# not have access point") on the same register D pin, and round 2 of the
# top's kit ECO stopped so on a register SE pin beside new buffers. The
# rounds that route every net run pin_access first (flow/full_global_route.tcl)
# and never stopped so. A third trial with pin_access before the
# incremental global route ends routed through the pass where the others
# had stopped (runs/closure.rst, section 6).
#
# Two changes follow:
# - global_route -end_incremental runs pin_access first, so that cells that
#   were added, moved or resized have access points;
# - a detailed route that stops with DRT-1231 on a pin is run again once
#   the wires of every net on that pin's cell are removed, up to
#   $drt_retries times. The router's own line names the pin; any other
#   error stops the round as before.
rename global_route grt_incremental_global_route
rename detailed_route drt_incremental_detailed_route
set drt_retries 3

proc global_route {args} {
  if {"-end_incremental" in $args} {
    pin_access
  }
  return [grt_incremental_global_route {*}$args]
}

proc detailed_route {args} {
  global drt_retries
  set block [ord::get_db_block]
  for {set try 0} {1} {incr try} {
    # The Tcl error holds only the message id, so the router's lines are
    # captured and printed once it ends
    utl::redirectStringBegin
    set failed [catch {drt_incremental_detailed_route {*}$args} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} {
      return
    }
    if {$try >= $drt_retries || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set pin [string map {\\ {}} $pin]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "incremental route: no cell for the pin in: $message"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "incremental route: DRT-1231 on $pin, $cleared nets of [$inst getName] cleared, route [expr {$try + 2}]"
  }
}
