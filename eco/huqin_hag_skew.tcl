# ============================================================================
# huqin_hag_skew.tcl : faster clock cells above late port registers
# ============================================================================

# Sign-off of the ECO of top run 33 read port-register skew at FF at
# 51.4 ps against 50 ps. The registers over it are the skid buffer's in
# u_ingress, below the RVT gate u_ingress.u_skid_gate.u_icg and its tree,
# which the update's wire capacitance made later than the mean
# (runs/eco.rst, section 12). This step takes the clock cells above late
# port registers to the next faster flavor: a gate as far as LVT, since
# the update bans SLVT clock gates, a buffer as far as SLVT. The flavors
# share one footprint, so every wire is kept and nothing is routed.
# Only cells that clock port registers alone are swapped. A cell higher
# in the tree would move the mean arrival, and the port budgets of the SDC
# count from it.
# A swap is kept where it takes the late registers earlier without raising
# the skew, and worst setup and hold keep the lower of their reading
# before the step and the ECO's margin, within 0.05 ps.
#
# Arrivals are read at FF with the SDC's derates, which sets the figure
# about 9% above sign-off's (56.3 against 51.4 ps on the ECO of run 33),
# so the step aims under the limit with that in hand.
#
# ECO_STEP=skew_extract extracts SKEW_ODB (default route5.odb, round 5's
# result) to SKEW_SPEF (default route5.spef) in a session of its own;
# ECO_STEP=skew writes SKEW_OUT (default eco2.odb, which the finish reads).

source eco/eco_common.tcl

set skew_odb  [expr {[info exists ::env(SKEW_ODB)]  ? $::env(SKEW_ODB)  : "$eco_dir/route5.odb"}]
set skew_spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : "$eco_dir/route5.spef"}]
set skew_out  [expr {[info exists ::env(SKEW_OUT)]  ? $::env(SKEW_OUT)  : "$eco_dir/eco2.odb"}]

switch $step {
  skew_extract {
    read_db $skew_odb
    extract_spef $skew_spef
    exit
  }
  skew {}
  default {
    error "huqin_hag_skew.tcl: ECO_STEP is skew_extract or skew, not $step"
  }
}

# Limit and room, ps. A port register later than the mean by more than
# the limit less the room is late.
set skew_limit 50
set skew_room  10
set skew_passes 4

open_corners
read_db $skew_odb
read_spef -corner SS $skew_spef
read_spef -corner FF $skew_spef
open_timing

set block     [ord::get_db_block]
set db        [ord::get_db]
set banned    [read_banned $banned_file]
set test_pins [get_ports -quiet {scan_en test_mode}]
set handle [open $reports/skew.txt w]
puts $handle "# written by eco/huqin_hag_skew.tcl: clock cell flavors on [file tail $skew_odb], ps"
timing_figures $handle before

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The test pins and the resets reach every register and are left out
set skew_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk apb_clk scan_en test_mode rst_n apb_rst_n}} {
    lappend skew_ports $port
  }
}

# A flop of clk; clock gates are left out, as sign-off leaves them
proc clk_flop {cell} {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq "" || [regexp {^ICG} [get_property $cell ref_name]]} {
    return 0
  }
  return [expr {[get_full_name [get_property $clock_pin clocks]] eq "clk"}]
}

set_case_analysis 0 $test_pins
set port_clock_pins [dict create]
foreach pin [concat [get_fanout -from $skew_ports -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port] || ![clk_flop [$pin instance]]} {
    continue
  }
  set clock_pin [get_pins [get_full_name [$pin instance]]/CLK]
  dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[clk_flop [$pin instance]]} {
    lappend clock_pins $pin
  }
}
puts $handle [format "port_registers %6d of %d clk registers" [dict size $port_clock_pins] [llength $clock_pins]]

# ---------------------------------------------------------------------------
# Readings
# ---------------------------------------------------------------------------

# Latest rising arrival of clk at PIN at FF. A pin's arrival property
# gives the latest over every corner, which is SS's.
proc ff_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene FF -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "huqin_hag_skew.tcl: no FF arrival of clk at [get_full_name $pin]: $text"
  }
  return $arrival
}

# {skew late_excess {late_pin ...}} against the mean over every clk register
proc port_skew {} {
  global clock_pins port_clock_pins skew_limit skew_room
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [ff_arrival $pin]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set skew 0.0
  set excess 0.0
  set late {}
  dict for {name pin} $port_clock_pins {
    set offset [expr {[ff_arrival $pin] - $mean}]
    set skew [expr {max($skew, abs($offset))}]
    if {$offset > $skew_limit - $skew_room} {
      set excess [expr {$excess + $offset - ($skew_limit - $skew_room)}]
      lappend late $pin
    }
  }
  return [list $skew $excess $late]
}

# Setup in func mode, hold with the test pins free
proc worst_setup {} {
  set_case_analysis 0 $::test_pins
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc worst_hold {} {
  unset_case_analysis $::test_pins
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $::test_pins
  return $hold
}

proc skew_figures {label} {
  lassign [port_skew] skew excess late
  set setup [worst_setup]
  set hold [worst_hold]
  puts $::handle [format "%-7s port_skew_FF %5.1f late %4d excess %8.1f setup_SS %6.1f hold %6.1f slew_pins %3d" \
    $label $skew [llength $late] $excess $setup $hold [sta::max_slew_violation_count]]
  flush $::handle
  return [list $setup $hold]
}

lassign [skew_figures before] setup_before hold_before
set setup_floor [expr {min($setup_before, $eco_margin)}]
set hold_floor  [expr {min($hold_before, $eco_margin)}]

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# The buffers and gates on the clock path to PIN
proc clock_cells {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    lappend cells $inst
    set iterm $input
  }
  return $cells
}

# The next faster flavor of INST that the update allows, or ""
proc faster_flavor {inst} {
  global db banned
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get {R L L SL} $tag]
  if {$name in $banned || [$db findMaster $name] eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
    return ""
  }
  if {[[$db findMaster $name] getWidth] != [[$inst getMaster] getWidth]} {
    error "huqin_hag_skew.tcl: $name and $master differ in width"
  }
  return $name
}

# Registers below each clock cell, all and port registers
set below_all  [dict create]
set below_port [dict create]
foreach pin $clock_pins {
  foreach inst [clock_cells $pin] {
    dict incr below_all [$inst getName]
    if {[dict exists $port_clock_pins [get_full_name $pin]]} {
      dict incr below_port [$inst getName]
    }
  }
}

proc swap_to {inst master} {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells $master] 0]
}

# Cells above the most late registers come first
set swaps 0
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  lassign [port_skew] skew excess late
  if {![llength $late]} {
    break
  }
  set below [dict create]
  foreach pin $late {
    foreach inst [clock_cells $pin] {
      dict incr below [$inst getName]
    }
  }
  set order [lsort -stride 2 -index 1 -integer -decreasing $below]
  set changed 0
  foreach {name count} $order {
    if {![dict exists $below_port $name] || [dict get $below_port $name] != [dict get $below_all $name]} {
      continue
    }
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set faster [faster_flavor $inst]
    if {$faster eq ""} {
      continue
    }
    swap_to $inst $faster
    lassign [port_skew] skew_after excess_after
    set setup [worst_setup]
    set hold [worst_hold]
    set kept [expr {$excess_after < $excess - 0.5 && $skew_after <= $skew + 0.05 \
      && $setup >= $setup_floor - 0.05 && $hold >= $hold_floor - 0.05}]
    puts $handle [format "pass %d swap %-40s %s -> %s above %3d late of %4d  skew %5.1f -> %5.1f excess %7.1f -> %7.1f setup %6.2f hold %6.2f %s" \
      $pass $name $old $faster $count [dict get $below_all $name] $skew $skew_after $excess $excess_after $setup $hold \
      [expr {$kept ? "kept" : "undone"}]]
    flush $handle
    if {$kept} {
      set skew $skew_after
      set excess $excess_after
      incr swaps
      incr changed
    } else {
      swap_to $inst $old
    }
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "swaps %4d" $swaps]
skew_figures after
timing_figures $handle after
close $handle

write_db $skew_out
