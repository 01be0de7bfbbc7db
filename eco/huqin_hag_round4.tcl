# ============================================================================
# huqin_hag_round4.tcl : sizing round on the top ECO's second polish
# ============================================================================

# Round 3 (eco/huqin_hag_round3.tcl) buffers setup paths by new cells
# alone, whose nets it estimates from placement, and its estimates ran
# about 45 ps short of the routed wires: on top run 27's ECO the second
# polish and sign-off read -5.9 ps at SS on one endpoint, 8 slew pins and
# one routing marker (runs/eco.rst, section 9). The failing path is the
# fan-out of u_ctrl.level_active_q[0] through two BUFx2 of about 26 fF and
# an XNOR2x1 that drives 13.6 fF to the register's D pin: cells too weak
# for their routed loads, which a larger cell mends with its wires kept.
#
# This round reads the routed result on its own extraction and sizes
# cells up in place. A frozen cell keeps its origin, so that the frozen
# placement holds: it may take a larger master only where the sites to its
# right are free, and otherwise goes back to its own master and is held
# (dont_touch) while the repair runs again, up to $round4_passes times.
# Cells that the ECO added move freely. Slew and capacitance are repaired
# first (repair_design), then setup by sizing and flavor swaps, then hold.
# Nets on resized, new or moved cells are routed again with every other
# wire kept (flow/incremental_route.tcl), and so are the nets named in
# $round4_reroute, each with a keep-out on its layer round its marker.
#
# ECO_STEP=round4 reads ROUND4_ODB (default polish2.odb) with ROUND4_SPEF
# (default route3.spef: the second polish swaps flavors only, so round 3's
# extraction stands for it) and writes ROUND4_OUT (default eco2.odb, which
# the finish step reads). ROUND4_DRY=1 stops before the route and writes
# nothing but the report.

source eco/eco_common.tcl
source flow/incremental_route.tcl

set round4_odb  [expr {[info exists ::env(ROUND4_ODB)]  ? $::env(ROUND4_ODB)  : "$eco_dir/polish2.odb"}]
set round4_spef [expr {[info exists ::env(ROUND4_SPEF)] ? $::env(ROUND4_SPEF) : "$eco_dir/route3.spef"}]
set round4_out  [expr {[info exists ::env(ROUND4_OUT)]  ? $::env(ROUND4_OUT)  : "$eco_dir/eco2.odb"}]
set round4_dry  [expr {[info exists ::env(ROUND4_DRY)] && $::env(ROUND4_DRY)}]

if {$step ne "round4"} {
  error "huqin_hag_round4.tcl: ECO_STEP is round4, not $step"
}

# Sizing keeps the nets' routed wires, so the estimate of a resized path
# differs from its routed reading only by the pin offsets: a small margin
# covers it, unlike round 3's 60 ps for new nets.
set round4_setup_margin [expr {[info exists ::env(ROUND4_MARGIN)] ? $::env(ROUND4_MARGIN) : 15}]
set round4_passes 4

# Nets whose routed wires the sign-off's routing check flagged on round 3's
# result, with the marker's layer and place (um). On top run 27's ECO:
# net5138's M4 wire ends 7 nm above the M4 landing of a VDD via stack
# (VIA45 at x = 142.992 to 143.112 um on the y = 118.53 um rail), an
# end-of-line keep-out and spacing marker that the router's own check
# did not report. The net is routed again with a keep-out on M4 of
# $round4_keepout um each side of the marker, removed once routing ends.
set round4_reroute {
  {net5138 M4 143.103 118.551}
}
set round4_keepout 0.25

open_corners
read_db $round4_odb
read_spef -corner SS $round4_spef
read_spef -corner FF $round4_spef
open_timing

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set handle [open $reports/round4.txt w]
puts $handle "# written by eco/huqin_hag_round4.tcl: sizing round on [file tail $round4_odb], ps"
timing_figures $handle before

# ----------------------------------------------------------------------------
# The frozen cells, and the free sites to the right of each
# ----------------------------------------------------------------------------

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen_dir/final.odb
set frozen [dict create]
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set frozen [$inst getName] 1
  }
}
odb::dbDatabase_destroy $frozen_db
puts $handle [format "frozen_cells    %6d" [dict size $frozen]]

# Free room right of each placed standard cell: up to the next cell or
# macro that meets its row, or the row's end. Rows are keyed by their
# lower edge; a macro or a placement blockage blocks every row that it
# overlaps.
proc free_room {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] row]
  }
  set edges [dict create]
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    foreach y [dict keys $rows] {
      if {$y < [$box yMax] && $y + $::row_height > [$box yMin]} {
        dict lappend edges $y [list [$box xMin] [$box xMax] macro]
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    } else {
      dict lappend edges [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set room [dict create]
  dict for {y spans} $edges {
    set row_spans [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
    set sorted [lsort -integer -index 0 $spans]
    set count [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sorted $i] x0 x1 name
      if {$name eq "macro"} {
        continue
      }
      # The row segment that holds the cell ends the room
      set limit $x1
      foreach span $row_spans {
        lassign $span r0 r1
        if {$x0 >= $r0 && $x1 <= $r1} {
          set limit $r1
        }
      }
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set next [lindex [lindex $sorted $j] 0]
        if {$next >= $x1} {
          set limit [expr {min($limit, $next)}]
          break
        }
        # An overlapping span (a macro's edge) leaves no room
        set limit $x1
        break
      }
      dict set room $name [expr {$limit - $x1}]
    }
  }
  return $room
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set before [placement_snapshot $block]
set room [free_room $block]
set round4_buffered [dict create]

global_route -start_incremental

# No estimate replaces the extraction: a resized cell keeps its pin names,
# so its nets keep their extracted networks, which an estimate from
# placement would undercut (round 3's drift). New nets (the slew buffers
# below) have no parasitics until they are routed.

set test_pins [get_ports -quiet {scan_en test_mode}]
set srams [get_cells -quiet -filter "ref_name == $sram_name" *]
set sram_nets [get_nets -quiet -of_objects [get_pins -of_objects $srams]]
set_dont_touch $sram_nets
puts $handle [format "sram_nets_held  %6d" [llength $sram_nets]]

# Slew pins that sign-off reads, with the test pins freed as in shift mode
proc slew_pins {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      set pin [lindex $line 0]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

# ----------------------------------------------------------------------------
# Slew: repair_design, then a buffer at the driver of each net that still
# misses (repair_design judges its fixes on estimated wires, which on round
# 3's result read 4 misses where the extraction read 11)
# ----------------------------------------------------------------------------

set slew_buffer BUFx4f_ASAP7_75t_SL
set buffered 0
proc buffer_slew_misses {label} {
  global block dbu handle reports slew_buffer buffered round4_buffered
  # Each missing net once, named before any buffer is inserted
  set nets [dict create]
  foreach pin_name [slew_pins $reports/round4_slew_$label.txt] {
    # The report prints names without the database's escapes
    set slash [string last / $pin_name]
    set inst_name [regsub -all {([][])} [string range $pin_name 0 [expr {$slash - 1}]] {\\\1}]
    set pin_inst [$block findInst $inst_name]
    if {$pin_inst eq "NULL" || [set iterm [$pin_inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"} {
      error "huqin_hag_round4.tcl: no pin $pin_name in the slew report"
    }
    set net [$iterm getNet]
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [list $net $pin_name]
    }
  }
  dict for {net_name entry} $nets {
    lassign $entry net pin_name
    set inst NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {$inst eq "NULL"} {
      error "huqin_hag_round4.tcl: no cell drives $net_name, the net of $pin_name"
    }
    # A driver buffered once keeps its old net's extracted load in this
    # session (the extraction knows no new net), so it still reads a miss
    if {[dict exists $round4_buffered [$inst getName]]} {
      puts $handle "slew buffered before: $net_name at [$inst getName] for $pin_name"
      continue
    }
    lassign [$inst getLocation] x y
    incr buffered
    dict set round4_buffered [$inst getName] 1
    insert_buffer -buffer_cell $slew_buffer -net [sta::find_net $net_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name round4_slew_$buffered -net_name round4_slew_net_$buffered
    puts $handle "slew buffer round4_slew_$buffered on $net_name at [$inst getName] for $pin_name"
  }
}

unset_case_analysis $test_pins
repair_design
buffer_slew_misses design
puts $handle [format "slew_buffers_design %6d" $buffered]
set_case_analysis 0 $test_pins
timing_figures $handle slew

# ----------------------------------------------------------------------------
# Setup passes: a frozen cell that grew beyond its room goes back to its
# own master and is held for the passes that follow
# ----------------------------------------------------------------------------

set held {}
for {set pass 1} {$pass <= $round4_passes} {incr pass} {
  repair_timing -setup -setup_margin $round4_setup_margin -max_passes 10 \
    -sequence sizeup,vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp

  set restored 0
  set kept 0
  dict for {name entry} $before {
    if {![dict exists $frozen $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "huqin_hag_round4.tcl: frozen cell $name was removed"
    }
    set old [$db findMaster [lindex $entry 1]]
    set new [$inst getMaster]
    if {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} {
      continue
    }
    set growth [expr {[$new getWidth] - [$old getWidth]}]
    set free [expr {[dict exists $room $name] ? [dict get $room $name] : 0}]
    if {[$new getHeight] == [$old getHeight] && $growth <= $free} {
      incr kept
      continue
    }
    set lib_cell [get_lib_cells -quiet [$old getName]]
    if {$lib_cell eq ""} {
      error "huqin_hag_round4.tcl: no Liberty cell [$old getName] to restore $name"
    }
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} {
      error "huqin_hag_round4.tcl: no timing instance for $name"
    }
    replace_cell $cell [lindex $lib_cell 0]
    set_dont_touch $cell
    lappend held $name
    puts $handle "pass $pass restored $name [$new getName] [$old getName] growth $growth room $free"
    incr restored
  }
  puts $handle [format "pass %d grown_in_room %5d restored %5d" $pass $kept $restored]
  timing_figures $handle "pass$pass"
  if {!$restored} {
    break
  }
}

# A frozen driver that repair_design sized and the passes restored may miss
# its slew again
unset_case_analysis $test_pins
buffer_slew_misses setup
puts $handle [format "slew_buffers    %6d" $buffered]
repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5 -skip_buffer_removal
set_case_analysis 0 $test_pins
unset_dont_touch $sram_nets
foreach name $held {
  unset_dont_touch [sta::find_instance $name]
}
timing_figures $handle repaired

# Resized frozen cells keep their origin
set grown {}
dict for {name entry} $before {
  if {![dict exists $frozen $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [lindex $entry 1]} {
    set location [lindex $entry 0]
    if {[$inst getLocation] ne $location} {
      $inst setLocation [lindex $location 0] [lindex $location 1]
    }
    puts $handle "resized $name [lindex $entry 1] [[$inst getMaster] getName]"
    lappend grown $name
  }
}
puts $handle [format "frozen_resized  %6d" [llength $grown]]
flush $handle

proc round4_reports {} {
  global reports
  report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $reports/round4_setup.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/round4_limits.txt
}
round4_reports
puts "round4: repair done"

if {$round4_dry} {
  close $handle
  puts "round4: dry run, nothing written"
  return
}

# ----------------------------------------------------------------------------
# Legalization with every frozen cell locked, then the route
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 0]} {
    incr moved
    puts $handle "moved [$inst getName]"
  }
}
puts $handle [format "frozen_cells_moved %6d" $moved]
if {$moved} {
  error "huqin_hag_round4.tcl: $moved frozen cells moved in legalization"
}

set touched [touched_nets $block $before 0 $handle]
set keepouts {}
foreach entry $round4_reroute {
  lassign $entry net_name layer_name x y
  set net [$block findNet $net_name]
  set layer [[$db getTech] findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    error "huqin_hag_round4.tcl: no net $net_name or layer $layer_name"
  }
  dict set touched $net_name $net
  set d [expr {round($round4_keepout * $dbu)}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [expr {$cx - $d}] [expr {$cy - $d}] [expr {$cx + $d}] [expr {$cy + $d}]]
  puts $handle "reroute $net_name keep-out on $layer_name at $x $y"
}
puts $handle [format "nets_rerouted_all %6d" [dict size $touched]]
reroute $block $touched route4
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
close $handle
global_connect
write_db $round4_out
