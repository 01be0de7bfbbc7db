# ============================================================================
# full_global_route.tcl : the top's ECO reroute from a full global route
# ============================================================================

# The top's ECO routes every signal net again. This file makes the guides
# for that route come from a full global route with the layer adjustments
# of flow/route_global.tcl, not from the incremental global route. It is
# sourced by the top's routed ECO (flow/eco_top_round.tcl) and by round 1
# of the top's kit-update ECO (eco/huqin_hag_eco.tcl), where every signal
# net is routed again too.
#
# Why: at top run 20 the routed ECO's incremental global route, started in
# a session that reads the routed database, gave 679,979 guides where the
# frozen global route had given 570,266, and the detailed route made
# 884,265 um of wire from them where the frozen route had 734,916 um (M5
# 76,916 um to 108,473 um, M7 84,226 um to 125,754 um). The ECO had added
# about 5,000 cells, but nets whose cells had not moved grew threefold:
# _18933_ from 30 fF to 90 fF, and a distributor clock net to 58 fF. Round
# 2 then read -1,490 ps of setup at SS and -73.3 ps of hold at FF on the
# extraction of round 1's result, where round 1 had left +20.3 ps and
# +10.0 ps. A full global route of that same result, with these layer
# adjustments, gave 869,738 um against the frozen global route's 837,180 um.
#
# The ECO scripts call global_route twice: with -start_incremental before
# the repairs and with -end_incremental after the wires are removed. Here
# the first call is dropped and the second becomes the full route. Every
# other call passes through unchanged.
rename global_route grt_global_route

proc global_route {args} {
  global layer_adjustments signal_layers
  if {"-start_incremental" in $args} {
    return
  }
  if {"-end_incremental" ni $args} {
    return [grt_global_route {*}$args]
  }
  set at [lsearch $args -congestion_report_file]
  if {$at < 0} {
    error "eco: full global route: no -congestion_report_file"
  }
  set report [lindex $args [expr {$at + 1}]]
  set top_level [string range [lindex $signal_layers 1] 1 end]
  foreach {layer adjustment} $layer_adjustments {
    if {[string range $layer 1 end] <= $top_level} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  file delete -force $report
  pin_access
  grt_global_route -congestion_report_file $report -congestion_iterations 30 -allow_congestion -verbose

  # The router writes its congestion report only when gcells overflow; a
  # route with overflow stops the round before the detailed route
  if {[file exists $report]} {
    set handle [open $report]
    set overflow [regexp -all {violation type:} [read $handle]]
    close $handle
    error "eco: full global route: $overflow gcells overflow, see $report"
  }
}
