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
# - on each path that misses setup by less than $size_margin ps, removes
#   the hold buffers that hold no longer needs (section below);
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
# Setup: hold buffers that hold no longer needs
# ---------------------------------------------------------------------------

# The hold repairs of the tree and of the routed rounds insert buffers
# named hold* (and holdport*, flow/eco_top.tcl) on the paths they judge at
# the time. Later rounds move wires, swap flavors and add repeaters, and a
# buffer can then stay on a path whose hold has grown far beyond the
# margin. On top run 30's first polish, setup missed by 18.2 ps at SS on
# the path from m_axis_tready to the enable of u_egress.u_out_gate.u_icg,
# which runs through seven such buffers (about 165 ps at SS) while its
# hold kept 107.5 ps (runs/closure.rst, section 11). Every cell on it is
# SLVT already, so no flavor swap is left, and a stronger buffer gains a
# few ps at most.
#
# On each path that misses setup by less than the margin, every buffer
# named hold* is a candidate, largest cell delay at SS first. A candidate
# is removed (one at a time, through odb: hb_remove) where the hold
# slack through its output, read with the test pins free at every corner,
# less its cell delay at SS (which bounds its delay at FF), keeps the
# margin and $size_hold_room ps; a buffer with a port on either of its
# nets is kept. Removal merges the output net into the input net, which
# keeps the input net's extracted wire until the route: the figures read
# after it lack the removed buffer's output wire, optimistic for setup
# and pessimistic for hold by that wire's delay, and the merged nets are
# routed again with the others.

# Worst arrival at PIN over both edges and every corner, ps (late or early)
proc hb_arrival {pin min_max} {
  set worst ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path $vertex $min_max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || ($min_max eq "max" ? $arrival > $worst : $arrival < $worst)} {
      set worst $arrival
    }
  }
  if {$worst eq ""} {
    error "eco_top_size.tcl: no arrival at [get_full_name $pin]"
  }
  return $worst
}

# 1 if NET (an STA net) has a top-level port on it
proc hb_has_port {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_top_level_port]} {
      return 1
    }
  }
  return [expr {[get_ports -quiet -of_objects $net] ne ""}]
}

# Removes buffer NAME through odb: its loads move to its input net, and the
# buffer and its output net are deleted. The wires of both nets are
# destroyed, and the connections mark the merged net for the incremental
# global route. remove_buffers would instead merge the two nets' global
# routes, which stops with GRT-0703 where the route has no segment end at
# the buffer's pin (seen on top run 30's first polish); it also strips
# every buffer when its argument matches none.
proc hb_remove {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_top_size.tcl: no instance $name to remove"
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "eco_top_size.tcl: $name has an unconnected pin"
  }
  foreach net [list $in_net $out_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
}

# Removes the hold buffers that the failing paths no longer need. Returns
# {removed_count {load_pin_name ...}}, one former load of each removed
# buffer, by which the merged net is found once the removals end (a later
# removal can merge that net again); writes one line per decision to
# HANDLE. TEST_PINS are held at 0 for setup and freed for hold.
proc hb_bypass {block handle margin room test_pins} {
  set removed 0
  set loads {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set_case_analysis 0 $test_pins
    set paths [find_timing_paths -path_delay max -slack_max $margin \
                 -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
    # The paths are read in full before any cell changes, since a change
    # frees them
    set ends {}
    foreach path $paths {
      set names {}
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {[regexp {^hold} $name]} {
          lappend names $name
        }
      }
      lappend ends [list [get_full_name [$path pin]] [$path pin] $names]
    }
    set changed 0
    foreach end $ends {
      lassign $end endpoint end_pin names
      set_case_analysis 0 $test_pins
      set slack [get_property $end_pin slack_max]
      if {$slack >= $margin} {
        continue
      }
      # The candidates still in the design, with their delay at SS
      set candidates {}
      foreach name $names {
        set cell [get_cells -quiet $name]
        if {$cell eq "" || ![regexp {^BUF} [get_property $cell ref_name]]} {
          continue
        }
        set in  [get_pins -quiet $name/A]
        set out [get_pins -quiet $name/Y]
        if {$in eq "" || $out eq ""} {
          continue
        }
        set delay [expr {[hb_arrival $out max] - [hb_arrival $in max]}]
        lappend candidates [list $name $delay]
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate name delay
        set_case_analysis 0 $test_pins
        set slack [get_property $end_pin slack_max]
        if {$slack >= $margin} {
          break
        }
        set in_net  [get_nets -of_objects [get_pins $name/A]]
        set out_net [get_nets -of_objects [get_pins $name/Y]]
        if {[hb_has_port $in_net] || [hb_has_port $out_net]} {
          puts $handle [format "bypass_kept %s for %s: a port on its nets" $name $endpoint]
          continue
        }
        unset_case_analysis $test_pins
        set hold [get_property [get_pins $name/Y] slack_min]
        set_case_analysis 0 $test_pins
        if {$hold - $delay < $margin + $room} {
          puts $handle [format "bypass_kept %s for %s: hold %.1f less delay %.1f" $name $endpoint $hold $delay]
          continue
        }
        # A load of the buffer finds the merged net after the removal
        set load [get_full_name [lindex [get_pins -of_objects $out_net -filter "direction == input"] 0]]
        hb_remove $block $name
        if {[get_cells -quiet $name] ne ""} {
          error "eco_top_size.tcl: $name is still in the design after its removal"
        }
        set merged [get_full_name [get_nets -of_objects [get_pins $load]]]
        lappend loads $load
        set_case_analysis 0 $test_pins
        set after [get_property $end_pin slack_max]
        puts $handle [format "bypass_removed %s delay %.1f hold %.1f for %s %.1f to %.1f, net %s" \
          $name $delay $hold $endpoint $slack $after $merged]
        incr removed
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  set_case_analysis 0 $test_pins
  return [list $removed $loads]
}

lassign [hb_bypass $block $handle $size_margin $size_hold_room $test_pins] bypass_removed bypass_loads
puts $handle [format "bypass_removed  %6d" $bypass_removed]
size_figures bypass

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
# The nets that the removed hold buffers merged, found by a former load
# that is still in the design (a load that was itself removed leaves its
# own entry)
foreach load $bypass_loads {
  set pin [get_pins -quiet $load]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL"} {
    error "eco_top_size.tcl: no net at $load after the hold buffer removals"
  }
  dict set touched [$net getName] $net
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
