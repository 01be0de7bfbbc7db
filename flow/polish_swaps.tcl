# ============================================================================
# polish_swaps.tcl : threshold swaps on a routed database, read on its wires
# ============================================================================

# The body of the polish stage, sourced by the frozen top's opening
# (flow/eco_top_polish.tcl) and by the kit ECO's (eco/huqin_hag_polish.tcl).
# The opening loads the corners, the database and its extraction and the
# SDC, and sets:
#   block, db      the database being changed
#   handle         the stage's report, open for writing
#   margin         slack kept above zero by the swaps, ps
#   test_pins      the scan_en and test_mode ports
#   polish_out     the database to write
#   polish_name    the opening script's name, for error messages
#   polish_banned  masters that no swap may choose (empty on the frozen kit)
# See flow/eco_top_polish.tcl for what the stage does and why it swaps by
# replace_cell with no global route loaded.

# ---------------------------------------------------------------------------
# Readings
# ---------------------------------------------------------------------------

# Setup in func mode, as sign-off reads it; hold with the test pins free,
# which holds every path of the func and shift modes
proc test_pins_free {free} {
  global test_pins
  if {$free} {
    unset_case_analysis $test_pins
  } else {
    set_case_analysis 0 $test_pins
  }
}

proc figures {label} {
  global handle
  test_pins_free 0
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slew  [sta::max_slew_violation_count]
  test_pins_free 1
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  test_pins_free 0
  puts $handle [format "setup_%-9s %8.1f" $label $setup]
  puts $handle [format "tns_%-11s %8.1f" $label $tns]
  puts $handle [format "hold_%-10s %8.1f" $label $hold]
  puts $handle [format "slew_%-10s %6d" $label $slew]
  flush $handle
  return [list $setup $hold $slew]
}

# ---------------------------------------------------------------------------
# Flavors
# ---------------------------------------------------------------------------

proc flavor {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> tag]} {
    return $tag
  }
  return ""
}

proc flavorless {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

# The master of the same cell in flavor TAG, or NULL
proc flavored {master_name tag} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$tag" name
  return [$::db findMaster $name]
}

proc is_sequential {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$cell eq ""} {
    return 1
  }
  foreach lib_cell $cell {
    if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
      return 0
    }
  }
  set master [[$inst getMaster] getName]
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}

set slower {SL L R}
set faster {R L SL}

# Cells are handled as STA instances; odb gives their masters
proc swap_to {cell tag} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set target [flavored [$master getName] $tag]
  if {$target eq "NULL"} {
    return 0
  }
  if {$tag eq "SL" && [is_sequential $inst]} {
    return 0
  }
  if {[$target getName] in $::polish_banned} {
    return 0
  }
  set lib_cell [get_lib_cells -quiet [$target getName]]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell $cell [lindex $lib_cell 0]
  return 1
}

# The worst slack at an instance's output pins, max or min, in the SDC's unit (ps)
proc output_slack {cell min_max} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Setup: threshold swaps alone
# ---------------------------------------------------------------------------

# Pins over the slew limit and the worst paths left, for the run record
proc report_left {} {
  global handle
  test_pins_free 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  puts $handle [sta::redirect_string_end]
  foreach {label args} {setup {-path_delay max} hold {-path_delay min}} {
    test_pins_free [expr {$label eq "hold"}]
    sta::redirect_string_begin
    report_checks {*}$args -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
    puts $handle [sta::redirect_string_end]
  }
  test_pins_free 0
}

set start [figures before]
if {$step eq "read"} {
  report_left
  close $handle
  exit
}

# ---------------------------------------------------------------------------
# Setup: faster flavors on missing setup paths where hold has room
# ---------------------------------------------------------------------------

# Nets of two pins or more that have no wire, in BLOCK
proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unwired [unwired_nets $block]
puts $handle [format "unwired_before  %6d" $unwired]

# The guard's own case (make polish-case): with POLISH_CASE=global_route
# the stage loads the incremental global route before its swaps and calls
# repair_timing after them, as its first form did at top run 24, and must
# then stop on the count of the written database
set polish_case [expr {[info exists ::env(POLISH_CASE)] && $::env(POLISH_CASE) eq "global_route"}]
if {$polish_case} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  global_route -start_incremental
}
set swaps [dict create]
foreach inst [$block getInsts] {
  dict set swaps [$inst getName] [[$inst getMaster] getName]
}

# One kind of swap pass. Each pass takes the missing paths of KIND (setup
# in func mode, hold with the test pins free), reads each candidate cell's
# slack of the other kind, and moves the cell with the most of it on each
# path one flavor step: faster for setup where hold keeps 15 ps beyond the
# margin, slower for hold where setup keeps 40 ps beyond it
proc swap_passes {kind} {
  global margin faster slower handle
  if {$kind eq "setup"} {
    lassign [list max 0 min 15 $faster] side free other_side room steps
  } else {
    lassign [list min 1 max 40 $slower] side free other_side room steps
  }
  set total 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    test_pins_free $free
    set paths [find_timing_paths -path_delay $side -slack_max $margin \
                 -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      break
    }
    set candidates {}
    foreach path $paths {
      set cells {}
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
          continue
        }
        set next [lindex $steps [expr {[lsearch $steps [flavor [$master getName]]] + 1}]]
        if {$next eq "" || [flavor [$master getName]] eq "" || ($next eq "SL" && [is_sequential $inst])} {
          continue
        }
        lappend cells [$pin instance]
      }
      lappend candidates $cells
    }
    test_pins_free [expr {!$free}]
    set changed 0
    set taken [dict create]
    foreach cells $candidates {
      set best ""
      set best_slack 0
      foreach cell $cells {
        if {[dict exists $taken [get_full_name $cell]]} {
          set best ""
          break
        }
        set slack [output_slack $cell $other_side]
        if {$slack > $room + $margin && $slack > $best_slack} {
          set best $cell
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        continue
      }
      set master [[sta::sta_to_db_inst $best] getMaster]
      set next [lindex $steps [expr {[lsearch $steps [flavor [$master getName]]] + 1}]]
      if {[swap_to $best $next]} {
        dict set taken [get_full_name $best] 1
        puts $handle "${kind}_swapped [get_full_name $best] [$master getName] other [format %.1f $best_slack]"
        incr changed
      }
    }
    test_pins_free 0
    puts $handle [format "%s_pass_%-*d %6d paths %6d swaps" $kind [expr {10 - [string length $kind]}] $pass [llength $paths] $changed]
    flush $handle
    incr total $changed
    if {!$changed} {
      break
    }
  }
  return $total
}

set setup_count [swap_passes setup]
figures setup_swapped

# ---------------------------------------------------------------------------
# Hold: slower flavors on missing hold paths where setup has room
# ---------------------------------------------------------------------------

set hold_swaps [swap_passes hold]
figures hold_swapped

# ---------------------------------------------------------------------------
# Slew: faster drivers where hold has room
# ---------------------------------------------------------------------------

for {set pass 1} {$pass <= 4} {incr pass} {
  test_pins_free 0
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
      error "$::polish_name: slew pin $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] [$driver instance]
    }
  }
  if {![dict size $drivers]} {
    break
  }
  test_pins_free 1
  set changed 0
  dict for {name cell} $drivers {
    set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    set tag [flavor $master]
    if {$tag eq "" || $tag eq "SL"} {
      continue
    }
    set next [lindex $faster [expr {[lsearch $faster $tag] + 1}]]
    set hold [output_slack $cell min]
    if {$hold < 15 + $margin} {
      puts $handle "slew_kept $name $master hold [format %.1f $hold]"
      continue
    }
    if {[swap_to $cell $next]} {
      puts $handle "slew_swapped $name $master hold [format %.1f $hold]"
      incr changed
    }
  }
  test_pins_free 0
  if {!$changed} {
    break
  }
}
figures slew_swapped

# Setup once more, since the hold swaps may have taken what the setup
# swaps gave
incr setup_count [swap_passes setup]
figures after

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $swaps $name] && [dict get $swaps $name] ne [[$inst getMaster] getName]} {
    incr changed
    if {[flavor [dict get $swaps $name]] eq "" || [flavorless [dict get $swaps $name]] ne [flavorless [[$inst getMaster] getName]]} {
      error "$::polish_name: $name changed from [dict get $swaps $name], not a flavor"
    }
  }
}
puts $handle [format "setup_swaps     %6d" $setup_count]
puts $handle [format "hold_swaps      %6d" $hold_swaps]

puts $handle [format "cells_swapped   %6d" $changed]

report_left

# The written database is read back and its nets counted
if {$polish_case} {
  repair_timing -setup -setup_margin $margin -max_passes 1 -sequence vt_swap
}
write_db $polish_out
set written [odb::dbDatabase_create]
odb::read_db $written $polish_out
set unwired_after [unwired_nets [[$written getChip] getBlock]]
puts $handle [format "unwired_after   %6d" $unwired_after]
close $handle
if {$unwired_after != $unwired} {
  file delete $polish_out
  error "$::polish_name: $unwired nets had no wire before the swaps and $unwired_after after"
}
