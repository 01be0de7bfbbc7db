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
# - mends the pins over its slew target, as below; a buffer takes the next
#   stronger size of its flavor only where hold at its output keeps
#   $size_hold_room ps beyond the margin;
# - on each path that misses setup by less than $size_margin ps, tries each
#   buffer on the path one size up, keeps the step that gains the path the
#   most, and goes on while the path gains;
# - legalizes the new and wider cells and routes again only the nets of
#   cells that were added, resized or moved (flow/incremental_route.tcl).
# A resized cell keeps its nets, so each step is read on the nets'
# extracted wires with only the pin capacitances changed.
#
# The route moves wires beside the nets that it routes again. Top run 29
# ran this stage with the slew limit itself as the target: its two slew
# steps took net398 from 327.5 to 313.6 ps, but the route moved 3,884 pins
# over 200 ps by -28 to +44 ps (standard deviation 5.9 ps), and 9 pins of
# 5 other nets, which had read 277 to 315 ps, went over 320 ps (worst
# 339.7 ps on net391, from 308.5 ps). So the slew steps now aim at
# $size_slew_target ps, $size_slew_room ps under the limit, on every pin:
# - a net whose pins over the target lie $size_chain_min um or more from
#   the driver gets a chain of repeaters, as the boundary stage gives
#   (flow/boundary_repeaters.tcl): the wire, not the driver, sets its
#   slew (one step of net398's driver gained 14 ps on 138 um);
# - a shorter net whose driver is a buffer takes stronger buffer sizes
#   until its pins are under the target;
# - any other net over the target is written to the report as kept.
# The chains are placed after the setup step, since their new nets have
# no extraction; the figures after them are placement estimates, and the
# report gives the same figures on estimates just before them.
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
# Slew target of the slew steps, ps: the limit less the room for the
# route's movement of wires
set size_slew_limit 320
set size_slew_room 40
set size_slew_target [expr {$size_slew_limit - $size_slew_room}]
# Nets whose pins over the target lie this far from the driver get a
# chain of repeaters instead of a stronger driver, um
set size_chain_min 60.0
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
source flow/boundary_repeaters.tcl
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

# The pins over the slew target, as {net_name {pin ...}}, with the test
# pins free as in shift mode. The design-wide limit holds only while the
# pins are read; it is then raised out of the way, so that each cell pin
# keeps its own limit.
proc size_pins_over {} {
  global size_slew_target test_pins
  unset_case_analysis $test_pins
  set_max_transition $size_slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  set_max_transition 100000 [current_design]
  set_case_analysis 0 $test_pins
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {[llength $line] != 5} {
      error "eco_top_size.tcl: unparsed slew line: $line"
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # An output port: the boundary stage's target covers it
      if {[get_ports -quiet $name] eq ""} {
        error "eco_top_size.tcl: slew pin $name not found"
      }
      continue
    }
    # A driver's own output pin is read with its loads
    if {[sta::pin_direction $pin] eq "output"} {
      continue
    }
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $nets
}

# The farthest of PINS from the driver of NET_NAME, um (Manhattan)
proc size_span {net_name pins} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [bnd_driver_xy $block $net_name] dx dy
  set far 0
  foreach pin $pins {
    lassign [bnd_pin_xy $block $pin] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  return [expr {double($far) / $dbu}]
}

proc size_figures {label} {
  global handle test_pins
  set_case_analysis 0 $test_pins
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slew  [sta::max_slew_violation_count]
  unset_case_analysis $test_pins
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $test_pins
  set over 0
  foreach {net pins} [size_pins_over] {
    incr over [llength $pins]
  }
  puts $handle [format "%-8s setup_SS %7.1f hold %7.1f slew_pins %4d over_target %4d" $label $setup $hold $slew $over]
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
# Slew: a stronger driver on short nets
# ---------------------------------------------------------------------------

set slew_steps 0
set chain_nets [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  dict for {net_name pins} [size_pins_over] {
    if {[dict exists $chain_nets $net_name]} {
      continue
    }
    set span [size_span $net_name $pins]
    set pin_names [lmap p $pins {get_full_name $p}]
    if {$span >= $size_chain_min} {
      # Names, not pin objects: a resized cell's pins are made anew
      dict set chain_nets $net_name $pin_names
      puts $handle [format "slew_chain %s %.1f um for %s" $net_name $span $pin_names]
      continue
    }
    set driver [[sta::sta_to_db_net [get_nets $net_name]] getFirstOutput]
    if {$driver eq "NULL"} {
      puts $handle [format "slew_kept %s %.1f um, driven by a port, for %s" $net_name $span $pin_names]
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set next [stronger $inst]
    set hold [hold_at $inst]
    if {$next eq "" || $hold < $size_margin + $size_hold_room} {
      if {$pass == 1} {
        puts $handle [format "slew_kept %s %s %.1f um for %s hold %.1f" $name \
          [[$inst getMaster] getName] $span $pin_names $hold]
      }
      continue
    }
    puts $handle [format "slew_sized %s %s %s %.1f um for %s hold %.1f" $name \
      [[$inst getMaster] getName] $next $span $pin_names $hold]
    resize $inst $next
    incr slew_steps
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "slew_steps      %6d" $slew_steps]
puts $handle [format "chain_nets      %6d" [dict size $chain_nets]]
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
      # Hold is read only for a step that gains, since freeing the test
      # pins times the whole design again
      set hold -1e9
      if {$slack > $best_slack + 0.5} {
        set hold [hold_at $inst]
      }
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
# Slew: chains of repeaters on long nets
# ---------------------------------------------------------------------------

# The same figures on placement estimates, to compare with those after
# the chains, which can only be read so
if {[dict size $chain_nets]} {
  est::set_parasitics_src placement
  estimate_parasitics -placement
  size_figures estimate
}
set chain_pins [dict create]
dict for {net_name pin_names} $chain_nets {
  dict set chain_pins $net_name [lmap name $pin_names {get_pins $name}]
}
set repeaters [bnd_insert_chains $block $chain_pins $handle]
puts $handle [format "repeaters       %6d" $repeaters]

# ---------------------------------------------------------------------------
# Legalization and the route of the touched nets
# ---------------------------------------------------------------------------

detailed_placement
check_placement
if {$repeaters} {
  # The new nets have no extraction, so every net is estimated from
  # placement from here on (EST-0027)
  estimate_parasitics -placement
  size_figures chained
}
proc flavorless {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set touched [dict create]
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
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
