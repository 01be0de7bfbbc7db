# ============================================================================
# hold_bypass.tcl : removal of hold buffers that hold no longer needs
# ============================================================================

# Sourced by the top's trim stage (flow/eco_top_trim.tcl). The size stage
# (flow/eco_top_size.tcl) carries the same procs in its own body, from
# before this file; it is to source this file when it next changes.
#
# The hold repairs of the tree and of the routed rounds insert buffers
# named hold* (and holdport*, flow/eco_top.tcl) on the paths they judge at
# the time. Later rounds move wires, swap flavors and add repeaters, and a
# buffer can then stay on a path whose hold has grown far beyond the
# margin. On each path that misses setup by less than the margin, every
# such buffer is a candidate, largest cell delay at SS first. A candidate
# is removed where the hold slack through its output, read with the test
# pins free at every corner, less its earliest cell delay (at FF), keeps
# the margin and the room; a buffer with a port on
# either of its nets is kept. Removal merges the output net into the input
# net, which keeps the input net's extracted wire until the route: the
# figures read after it lack the removed buffer's output wire, optimistic
# for setup and pessimistic for hold by that wire's delay.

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
    error "hold_bypass.tcl: no arrival at [get_full_name $pin]"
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
    error "hold_bypass.tcl: no instance $name to remove"
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "hold_bypass.tcl: $name has an unconnected pin"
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
        set early [expr {[hb_arrival $out min] - [hb_arrival $in min]}]
        lappend candidates [list $name $delay $early]
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate name delay early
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
        if {$hold - $early < $margin + $room} {
          puts $handle [format "bypass_kept %s for %s: hold %.1f less delay %.1f" $name $endpoint $hold $early]
          continue
        }
        # A load of the buffer finds the merged net after the removal
        set load [get_full_name [lindex [get_pins -of_objects $out_net -filter "direction == input"] 0]]
        hb_remove $block $name
        if {[get_cells -quiet $name] ne ""} {
          error "hold_bypass.tcl: $name is still in the design after its removal"
        }
        set merged [get_full_name [get_nets -of_objects [get_pins $load]]]
        lappend loads $load
        set_case_analysis 0 $test_pins
        set after [get_property $end_pin slack_max]
        puts $handle [format "bypass_removed %s delay %.1f, %.1f at FF, hold %.1f for %s %.1f to %.1f, net %s" \
          $name $delay $early $hold $endpoint $slack $after $merged]
        flush $handle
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
