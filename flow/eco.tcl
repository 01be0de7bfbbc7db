# ============================================================================
# eco.tcl : timing repair on the routed database, in two rounds
# ============================================================================

# Round 1 repairs route.odb on its extracted parasitics and writes eco1.odb.
# Round 2 repairs eco1.odb on parasitics extracted again and writes eco.odb.
# The second round is there because the nets that repair_design makes in
# round 1 are timed with placement estimates in that session (EST-0027):
# bank run 11's first round predicted +7.1 ps of setup and its sign-off read
# -29.3 ps. A round that finds nothing to repair writes its input unchanged.
set round $::env(ECO_ROUND)
set database [dict get {1 route 2 eco1} $round]
set output   [dict get {1 eco1 2 eco} $round]
source flow/open_corners.tcl
read_db $build_dir/$database.odb

# The SDC sets the port budgets from the registers' mean clock arrival, so
# the parasitics are read first
read_spef -corner SS $build_dir/$database.spef
read_spef -corner FF $build_dir/$database.spef
set ::clock_tree_built 1
read_sdc $sdc_func

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build_dir/reports

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------

# Shift paths are repaired too, so the test pins are freed for hold
set test_pins [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_pins
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 $test_pins
set slew_before [sta::max_slew_violation_count]
set handle [open $reports/$output.txt w]
puts $handle "# written by flow/eco.tcl: worst slack in ps on $database.odb, round $round"
puts $handle [format "setup_before %8.1f" $setup_before]
puts $handle [format "hold_before  %8.1f" $hold_before]
puts $handle [format "slew_before  %6d" $slew_before]

# ---------------------------------------------------------------------------
# Repair and reroute of the touched nets
# ---------------------------------------------------------------------------

if {$setup_before < 0.0 || $hold_before < 0.0 || $slew_before > 0} {
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
  unset_case_analysis $test_pins
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5
  set_case_analysis 0 $test_pins

  # The top's own repairs at its stream ports and over the banks
  if {$design eq "huqin_hag"} {
    source flow/eco_top.tcl
  }
  detailed_placement

  # Nets on a new, moved or resized cell lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $locations $name] && [dict get $locations $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # An SRAM whose pins meet a touched net gets all its pin nets routed again.
  # Top run 16's first ECO route stopped after its first pass with DRT-1231
  # (no access point) on an SRAM write-data pin beside new hold buffers,
  # while its neighbours kept their old wires at the pin edge.
  set sram_nets 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
      continue
    }
    set pin_nets {}
    set hit 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend pin_nets $net
      if {[dict exists $touched [$net getName]]} {
        set hit 1
      }
    }
    if {$hit} {
      foreach net $pin_nets {
        if {![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr sram_nets
        }
      }
    }
  }
  puts $handle [format "sram_nets_added %6d" $sram_nets]

  # At the top every signal wire is routed again from the global route's
  # guides. Its incremental route stopped twice with DRT-1231 on the same
  # SRAM write-data pin (top run 16), even with all of that SRAM's pin nets
  # cleared, while the full detailed route of the same cells had passed.
  set reroute_all [dict get {hag_bank 0 huqin_hag 1} $design]
  if {$reroute_all} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $handle [format "nets_rerouted %6d" [dict size $touched]]
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

  # A router error leaves the repaired database for a look at its cause
  if {[catch {
    detailed_route \
      -output_drc $reports/${output}_drc.rpt \
      -droute_end_iter $router_iterations \
      -or_seed 42 \
      -verbose 1
  } message]} {
    close $handle
    write_db $build_dir/${output}_failed.odb
    error "detailed route of the ECO: $message"
  }
}
close $handle

global_connect
write_db $build_dir/$output.odb
