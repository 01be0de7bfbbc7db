# ============================================================================
# huqin_hag_round5.tcl : slew margin round on the top ECO's routed result
# ============================================================================

# Round 4 (eco/huqin_hag_round4.tcl) mended every slew miss that round 3's
# extraction showed, and its detailed route then gave new wires to nets it
# had not touched: on round 4's own extraction 7 pins of 4 other nets read
# 321 to 326 ps at SS against the 320 ps limit (runs/eco.rst, section 10).
# Those nets read 309.7 to 315.7 ps before, so a net kept only just under
# the limit can cross it when a neighbour is routed again.
#
# This round reads round 4's routed result on its own extraction and takes
# every net whose cell pins read over $round5_target ps at SS (a margin of
# 20 ps under the limit, above the 6 to 12 ps that round 4's route moved
# the nets that it did not touch), with the test pins freed as in shift
# mode. For each net, in passes:
# - its driver takes the next faster threshold flavor, which shares every
#   pin shape and so keeps every wire, where hold at its output keeps
#   $round5_hold_room ps beyond the ECO's margin. SLVT is banned for
#   sequential cells, so a register's output only goes as far as LVT;
# - where no flavor is left, or hold has no room, a BUFx4f is put at the
#   driver, legalized with every frozen cell locked, and the nets of the
#   new cells are routed again (flow/incremental_route.tcl), every other
#   wire kept.
# Hold is repaired after the swaps, should they have taken it under the
# margin.
# Ports and the bank's pins are outside the limit that sign-off reads
# (it lists no port and no bank pin at 320 ps), and the passes leave them
# out. They are judged once the passes end, against the frozen boundary
# stage's target ($bnd_target ps, flow/eco_top_boundary.tcl says why),
# and a net with a bank pin or output port over it gets a chain of
# repeaters as there (flow/boundary_repeaters.tcl).
#
# ECO_STEP=round5_extract extracts ROUND5_ODB (default route4.odb, round
# 4's result) to ROUND5_SPEF (default route4.spef) in a session of its own;
# ECO_STEP=round5 writes ROUND5_OUT (default eco2.odb, which the finish
# step reads). ROUND5_DRY=1 stops before the route and writes nothing but
# the report. ROUND5_TARGET sets another target, for a trial.

source eco/eco_common.tcl
source flow/incremental_route.tcl
source flow/boundary_repeaters.tcl

set round5_odb    [expr {[info exists ::env(ROUND5_ODB)]    ? $::env(ROUND5_ODB)    : "$eco_dir/route4.odb"}]
set round5_spef   [expr {[info exists ::env(ROUND5_SPEF)]   ? $::env(ROUND5_SPEF)   : "$eco_dir/route4.spef"}]
set round5_out    [expr {[info exists ::env(ROUND5_OUT)]    ? $::env(ROUND5_OUT)    : "$eco_dir/eco2.odb"}]
set round5_target [expr {[info exists ::env(ROUND5_TARGET)] ? $::env(ROUND5_TARGET) : 300}]
set round5_dry    [expr {[info exists ::env(ROUND5_DRY)] && $::env(ROUND5_DRY)}]
set round5_hold_room 15
set round5_passes 4
set round5_buffer BUFx4f_ASAP7_75t_SL
# Slew target at a bank pin or output port, ps, as in the frozen boundary
# stage
set bnd_target 250

switch $step {
  round5_extract {
    read_db $round5_odb
    extract_spef $round5_spef
    exit
  }
  round5 {}
  default {
    error "huqin_hag_round5.tcl: ECO_STEP is round5_extract or round5, not $step"
  }
}

open_corners
read_db $round5_odb
read_spef -corner SS $round5_spef
read_spef -corner FF $round5_spef
open_timing

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set banned [read_banned $banned_file]
set handle [open $reports/round5.txt w]
puts $handle "# written by eco/huqin_hag_round5.tcl: slew margin round on [file tail $round5_odb], target $round5_target ps"
timing_figures $handle before

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen_dir/final.odb
set frozen [dict create]
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set frozen [$inst getName] 1
  }
}
odb::dbDatabase_destroy $frozen_db
set before [placement_snapshot $block]

set test_pins [get_ports -quiet {scan_en test_mode}]
set srams [get_cells -quiet -filter "ref_name == $sram_name" *]
set sram_nets [get_nets -quiet -of_objects [get_pins -of_objects $srams]]
set_dont_touch $sram_nets

# The target binds every pin in this session alone: the database carries
# no constraint
set_max_transition $round5_target [current_design]

# ----------------------------------------------------------------------------
# Nets over the target, worst pin first
# ----------------------------------------------------------------------------

# Each net once, as {net pin slew}, from cell pins alone. The report prints
# names without the database's escapes.
proc margin_nets {file} {
  global block test_pins
  unset_case_analysis $test_pins
  report_check_types -max_slew -violators -no_line_splits > $file
  set_case_analysis 0 $test_pins
  set nets [dict create]
  set skipped 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {[llength $line] != 5} {
      error "huqin_hag_round5.tcl: unparsed slew line: $line"
    }
    lassign $line pin_name limit slew
    set slash [string last / $pin_name]
    if {$slash < 0} {
      incr skipped
      continue
    }
    set inst_name [regsub -all {([][])} [string range $pin_name 0 [expr {$slash - 1}]] {\\\1}]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"} {
      error "huqin_hag_round5.tcl: no pin $pin_name in the slew report"
    }
    if {[[$inst getMaster] isBlock]} {
      incr skipped
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [list $net $pin_name $slew]
    }
  }
  close $handle
  return [list $nets $skipped]
}

# The cell that drives NET, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next faster flavor of INST's master that the update allows, or NULL
proc faster_master {inst} {
  global db banned
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base tag]} {
    return NULL
  }
  set next [dict get {R L L SL SL {}} $tag]
  if {$next eq ""} {
    return NULL
  }
  set name ${base}_ASAP7_75t_$next
  if {$name in $banned || [get_lib_cells -quiet $name] eq ""} {
    return NULL
  }
  return [$db findMaster $name]
}

# Hold slack at INST's outputs, test pins freed (ps)
proc hold_room {inst} {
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

set swapped 0
set buffered 0
set unmended [dict create]
set buffered_drivers [dict create]
set pending_buffers {}
for {set pass 1} {$pass <= $round5_passes} {incr pass} {
  lassign [margin_nets $reports/round5_slew_pass$pass.txt] nets skipped
  puts $handle [format "pass %d nets_over_target %4d ports_and_bank_pins %4d" $pass [dict size $nets] $skipped]
  set changed 0
  dict for {net_name entry} $nets {
    lassign $entry net pin_name slew
    set inst [net_driver $net]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      if {![dict exists $unmended $net_name]} {
        puts $handle "not mended: $net_name at $pin_name $slew, no standard cell drives it"
      }
      dict set unmended $net_name $slew
      continue
    }
    set name [$inst getName]
    if {[dict exists $buffered_drivers $name]} {
      continue
    }
    set next [faster_master $inst]
    set room [hold_room $inst]
    if {$next ne "NULL" && $room > $eco_margin + $round5_hold_room} {
      set old [[$inst getMaster] getName]
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells [$next getName]] 0]
      puts $handle "swap $name $old [$next getName] on $net_name for $pin_name $slew hold [format %.1f $room]"
      incr swapped
      incr changed
      continue
    }
    # Buffers go in once the passes end, so that each pass reads the
    # extraction of every net it judges
    dict set buffered_drivers $name 1
    set setup [get_property [lindex [get_pins -of_objects [sta::find_net $net_name] -filter "direction == output"] 0] slack_max]
    lappend pending_buffers [list $net_name $name $pin_name $slew $setup]
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "flavor_swaps    %6d" $swapped]
timing_figures $handle swapped

# Hold, should the faster flavors have taken it under the margin. It is
# read before the buffers go in: their new nets have no parasitics in this
# session, so their loads would read early and hold short, while the
# routed wire that follows adds the buffer's delay to every path through it
unset_case_analysis $test_pins
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $handle [format "hold_after_swaps %8.1f" $hold]
if {$hold < $eco_margin} {
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5 -skip_buffer_removal
}
set_case_analysis 0 $test_pins

# Bank pins and output ports over the boundary target, read before any
# buffer goes in, so that every net read has its extraction. Cell pins are
# the passes' work and are left out here. A bank output pin over the
# target drives too long a net from inside the bank: its net gets a
# repeater at the pin, which takes every load (a chain would need loads).
set boundary [dict create]
set bank_driven {}
dict for {net_name objects} [bnd_pins_over $block $bnd_target {}] {
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    if {[string first / $name] < 0} {
      lappend kept $object
      continue
    }
    set iterm [sta::sta_to_db_pin $object]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend bank_driven [list $net_name $object]
      puts $handle "boundary bank output over: $name"
    } else {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    dict set boundary $net_name $kept
    puts $handle "boundary over $net_name: [lmap o $kept {get_full_name $o}]"
  }
}
set_max_transition $round5_target [current_design]
puts $handle [format "boundary_nets   %6d" [dict size $boundary]]

global_route -start_incremental
foreach entry $pending_buffers {
  lassign $entry net_name name pin_name slew setup
  lassign [[$block findInst $name] getLocation] x y
  incr buffered
  insert_buffer -buffer_cell $round5_buffer -net [sta::find_net $net_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name round5_slew_$buffered -net_name round5_slew_net_$buffered
  puts $handle "buffer round5_slew_$buffered on $net_name at $name for $pin_name $slew setup $setup"
}
puts $handle [format "slew_buffers    %6d" $buffered]
set boxes [bnd_macro_boxes $block]
foreach entry $bank_driven {
  lassign $entry net_name object
  lassign [bnd_free_spot $block $boxes {*}[bnd_pin_xy $block $object]] x y
  set repeater [insert_buffer -net [get_nets $net_name] -buffer_cell $bnd_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name bndrep -net_name bndrep_net]
  puts $handle "repeater [get_full_name $repeater] at bank output [get_full_name $object]"
}
puts $handle [format "boundary_repeaters %6d" [expr {[llength $bank_driven] + [bnd_insert_chains $block $boundary $handle]}]]
unset_dont_touch $sram_nets
timing_figures $handle repaired
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $reports/round5_setup.txt
flush $handle

if {$round5_dry} {
  close $handle
  puts "round5: dry run, nothing written"
  exit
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
  error "huqin_hag_round5.tcl: $moved frozen cells moved in legalization"
}

set touched [touched_nets $block $before 0 $handle]
reroute $block $touched route5
close $handle
global_connect
write_db $round5_out
