# ============================================================================
# eco_top_size.tcl : stronger buffers on the routed top, with a route of
# the nets they touch
# ============================================================================

# The boundary stage (flow/eco_top_boundary.tcl) routes 674 nets again, and
# its route moves wires beside them. On its result, after the second
# polish, sign-off read 4 pins over the slew limit at SS on two nets
# (net398 at 327.5 ps, _21448_ at 323.6 ps) and setup at -0.3 ps on one
# path of four buffers of fan-out 10 (top run 28, runs/closure.rst,
# section 10). Every driver there is SLVT already, so no flavor swap is
# left, and the mend is a stronger cell, which needs a route.
#
# This stage reads the second polish's result on its own extraction, as
# sign-off does, and:
# - gives the buffer that drives a pin over the slew limit the next
#   stronger buffer of its flavor, where hold at its output keeps
#   $size_hold_room ps beyond the margin;
# - on each path that misses setup by less than $size_margin ps, tries each
#   buffer on the path one size up, keeps the step that gains the path the
#   most, and goes on while the path gains;
# - legalizes the wider cells and routes again only the nets of cells
#   that were resized or moved (flow/incremental_route.tcl).
# A resized cell keeps its nets, so each step is read on the nets'
# extracted wires with only the pin capacitances changed.
#
# SIZE_STEP=extract writes SIZE_SPEF in a session of its own (flow/
# extract.tcl says why); SIZE_STEP=repair writes SIZE_OUT. SIZE_ODB,
# SIZE_SPEF and SIZE_OUT default to polish2.odb, polish2.spef and eco.odb
# in the build folder. SIZE_DRY=1 stops before the route.
set step $::env(SIZE_STEP)
set size_odb  [expr {[info exists ::env(SIZE_ODB)]  ? $::env(SIZE_ODB)  : "$::env(BUILD_DIR)/polish2.odb"}]
set size_spef [expr {[info exists ::env(SIZE_SPEF)] ? $::env(SIZE_SPEF) : "$::env(BUILD_DIR)/polish2.spef"}]
set size_out  [expr {[info exists ::env(SIZE_OUT)]  ? $::env(SIZE_OUT)  : "$::env(BUILD_DIR)/eco.odb"}]
set size_dry  [expr {[info exists ::env(SIZE_DRY)] && $::env(SIZE_DRY)}]
# Slack kept above zero, ps, as the polish stage keeps it
set size_margin 5
# Hold kept at a resized buffer's output beyond the margin, ps
set size_hold_room 15
# Buffer sizes, each one step stronger than the one before
set size_steps {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}

if {$step eq "extract"} {
  source flow/settings.tcl
  read_db $size_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $size_spef
  exit
}
if {$step ne "repair"} {
  error "eco_top_size.tcl: SIZE_STEP is extract or repair, not $step"
}

source flow/open_corners.tcl
source flow/incremental_route.tcl
read_db $size_odb
read_spef -corner SS $size_spef
read_spef -corner FF $size_spef
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]
set_propagated_clock [all_clocks]

set block     [ord::get_db_block]
set db        [ord::get_db]
set reports   $build_dir/reports
set test_pins [get_ports -quiet {scan_en test_mode}]
set handle [open $reports/size.txt w]
puts $handle "# written by flow/eco_top_size.tcl: buffer sizes on [file tail $size_odb], ps"

proc size_figures {label} {
  global handle test_pins
  set_case_analysis 0 $test_pins
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slew  [sta::max_slew_violation_count]
  unset_case_analysis $test_pins
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $test_pins
  puts $handle [format "%-8s setup_SS %7.1f hold %7.1f slew_pins %4d" $label $setup $hold $slew]
  flush $handle
}

# The next stronger buffer of INST's flavor, or "" (buffers alone)
proc stronger {inst} {
  global size_steps db
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(L|R|SL)$} $master -> base tag]} {
    return ""
  }
  set at [lsearch -exact $size_steps $base]
  if {$at < 0 || $at == [llength $size_steps] - 1} {
    return ""
  }
  set name [lindex $size_steps [expr {$at + 1}]]_ASAP7_75t_$tag
  if {[$db findMaster $name] eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
    return ""
  }
  return $name
}

# Hold slack at INST's outputs with the test pins free, ps
proc hold_at {inst} {
  global test_pins
  unset_case_analysis $test_pins
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  set_case_analysis 0 $test_pins
  return $worst
}

proc resize {inst master} {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells $master] 0]
}

size_figures before
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Slew: a stronger driver
# ---------------------------------------------------------------------------

set slew_steps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set_case_analysis 0 $test_pins
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco_top_size.tcl: slew pin $pin_name not found"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] $pin_name
    }
  }
  set changed 0
  dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    set next [stronger $inst]
    set hold [hold_at $inst]
    if {$next eq "" || $hold < $size_margin + $size_hold_room} {
      puts $handle "slew_kept $name [[$inst getMaster] getName] for $pin_name hold [format %.1f $hold]"
      continue
    }
    puts $handle "slew_sized $name [[$inst getMaster] getName] $next for $pin_name hold [format %.1f $hold]"
    resize $inst $next
    incr slew_steps
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "slew_steps      %6d" $slew_steps]
size_figures slew

# ---------------------------------------------------------------------------
# Setup: the step on each missing path that gains it the most
# ---------------------------------------------------------------------------

set setup_steps 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set_case_analysis 0 $test_pins
  set paths [find_timing_paths -path_delay max -slack_max $size_margin \
               -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
  # The paths are read in full before any cell changes, since a change
  # can free them
  set ends {}
  foreach path $paths {
    set buffers [dict create]
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[stronger $inst] ne ""} {
        dict set buffers [$inst getName] $inst
      }
    }
    lappend ends [list [$path pin] $buffers]
  }
  set changed 0
  foreach end $ends {
    lassign $end end_pin buffers
    set endpoint [get_full_name $end_pin]
    set start_slack [get_property $end_pin slack_max]
    if {$start_slack >= $size_margin} {
      continue
    }
    set best ""
    set best_slack $start_slack
    dict for {name inst} $buffers {
      set old [[$inst getMaster] getName]
      resize $inst [stronger $inst]
      set slack [get_property $end_pin slack_max]
      set hold [hold_at $inst]
      resize $inst $old
      if {$slack > $best_slack + 0.5 && $hold >= $size_margin + $size_hold_room} {
        set best $name
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts $handle [format "setup_kept %s %.1f, no step gains" $endpoint $start_slack]
      continue
    }
    set inst [$block findInst $best]
    puts $handle [format "setup_sized %s %s %s for %s %.1f to %.1f" $best \
      [[$inst getMaster] getName] [stronger $inst] $endpoint $start_slack $best_slack]
    resize $inst [stronger $inst]
    incr setup_steps
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "setup_steps     %6d" $setup_steps]
size_figures sized

# ---------------------------------------------------------------------------
# Legalization and the route of the touched nets
# ---------------------------------------------------------------------------

detailed_placement
check_placement
proc flavorless {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set touched [dict create]
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $before $name] location master
  set now [[$inst getMaster] getName]
  if {$location eq [$inst getLocation] && [flavorless $master] eq [flavorless $now]} {
    continue
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne $now} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts $handle [format "cells_resized   %6d" $resized]
puts $handle [format "cells_moved     %6d" $moved]
puts $handle [format "nets_rerouted   %6d" [dict size $touched]]
flush $handle
if {$size_dry} {
  close $handle
  puts "eco_top_size.tcl: dry run, nothing written"
  exit
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/size_congestion.rpt
if {[dict size $touched] && [catch {
  detailed_route \
    -output_drc $reports/size_drc.rpt \
    -droute_end_iter $router_iterations \
    -or_seed 42 \
    -verbose 1
} message]} {
  close $handle
  write_db $build_dir/size_failed.odb
  error "detailed route of the size stage: $message"
}
close $handle
global_connect
write_db $size_out
