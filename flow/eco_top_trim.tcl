# ============================================================================
# eco_top_trim.tcl : last setup, slew and skew mends on the routed top
# ============================================================================

# The size stage (flow/eco_top_size.tcl) routes 2,270 nets again, and its
# route moves the wires of nets beside them. Sign-off of its result (top
# run 30) read setup at -18.3 ps on 7 stream-input paths that carry hold
# buffers with 130 ps of hold to spare at FF, 14 pins over the slew limit
# at SS on 8 nets, and port-register skew at 54.7 ps against 50 ps on the
# 8 port registers of two leaves of the control registers' clock tree
# (runs/closure.rst, section 12). This stage mends them on the routed
# database with as few routed nets as it can:
# - the clock buffers above early port registers take a slower flavor;
# - the drivers of pins over the slew target take a faster flavor, then a
#   stronger size;
# - hold buffers that hold no longer needs leave the paths that miss
#   setup (flow/hold_bypass.tcl).
# A flavor swap keeps the footprint and every wire, and is made before the
# incremental global route is loaded (flow/eco_top_polish.tcl says why).
# Only the nets of resized, moved and merged cells are routed again.
#
# TRIM_STEP=extract writes TRIM_SPEF in a session of its own (flow/
# extract.tcl says why); TRIM_STEP=repair writes TRIM_OUT. TRIM_ODB,
# TRIM_SPEF and TRIM_OUT default to size.odb, size.spef and eco.odb in the
# build folder. TRIM_DRY=1 stops before the route.
set step $::env(TRIM_STEP)
set trim_odb  [expr {[info exists ::env(TRIM_ODB)]  ? $::env(TRIM_ODB)  : "$::env(BUILD_DIR)/size.odb"}]
set trim_spef [expr {[info exists ::env(TRIM_SPEF)] ? $::env(TRIM_SPEF) : "$::env(BUILD_DIR)/size.spef"}]
set trim_out  [expr {[info exists ::env(TRIM_OUT)]  ? $::env(TRIM_OUT)  : "$::env(BUILD_DIR)/eco.odb"}]
set trim_dry  [expr {[info exists ::env(TRIM_DRY)] && $::env(TRIM_DRY)}]

if {$step eq "extract"} {
  source flow/settings.tcl
  read_db $trim_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $trim_spef
  exit
}
if {$step ne "repair"} {
  error "eco_top_trim.tcl: TRIM_STEP is extract or repair, not $step"
}

# Margins, ps
set trim_margin     10
set trim_hold_room  15
set trim_slew_limit 320
set trim_slew_room  20
set trim_skew_limit 50
set trim_skew_room  10

source flow/open_corners.tcl
source flow/incremental_route.tcl
source flow/hold_bypass.tcl
read_db $trim_odb
read_spef -corner SS $trim_spef
read_spef -corner FF $trim_spef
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
set handle [open $reports/trim.txt w]
puts $handle "# written by flow/eco_top_trim.tcl: mends on [file tail $trim_odb], ps"

# ---------------------------------------------------------------------------
# Readings
# ---------------------------------------------------------------------------

# Worst setup in func mode, worst hold with the test pins free
proc trim_setup {} {
  set_case_analysis 0 $::test_pins
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc trim_hold {} {
  unset_case_analysis $::test_pins
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $::test_pins
  return $hold
}

# The clock pins of the registers on port paths of clk. The test pins and
# the resets are left out, since they reach every register.
set skew_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk apb_clk scan_en test_mode rst_n apb_rst_n}} {
    lappend skew_ports $port
  }
}
# A flop of clk; clock gates are left out, as sign-off leaves them
proc trim_is_flop {cell} {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq "" || [regexp {^ICG} [get_property $cell ref_name]]} {
    return 0
  }
  return [expr {[get_full_name [get_property $clock_pin clocks]] eq "clk"}]
}

set port_clock_pins [dict create]
foreach pin [concat [get_fanout -from $skew_ports -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  if {[trim_is_flop [$pin instance]]} {
    set clock_pin [get_pins [get_full_name [$pin instance]]/CLK]
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[trim_is_flop [$pin instance]]} {
    lappend clock_pins $pin
  }
}

# Port-register skew as sign-off reads it: the clock arrival at each port
# register against the mean arrival at every register of clk.
# Returns {skew mean {early_pin ...}}, the early pins being those below
# the window that the room leaves.
proc trim_skew {} {
  global clock_pins port_clock_pins trim_skew_limit trim_skew_room
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set skew 0.0
  set early {}
  dict for {name pin} $port_clock_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set skew [expr {max($skew, abs($offset))}]
    if {$offset < -($trim_skew_limit - $trim_skew_room)} {
      lappend early $pin
    }
  }
  return [list $skew $mean $early]
}

proc trim_figures {label} {
  global handle
  set setup [trim_setup]
  set hold [trim_hold]
  lassign [trim_skew] skew mean early
  set_case_analysis 0 $::test_pins
  set slew [sta::max_slew_violation_count]
  puts $handle [format "%-8s setup_SS %7.1f hold %7.1f slew_pins %4d port_skew %5.1f early %3d" \
    $label $setup $hold $slew $skew [llength $early]]
  flush $handle
  return [list $setup $hold]
}

puts $handle [format "port_registers  %6d of %d clk registers" [dict size $port_clock_pins] [llength $clock_pins]]
lassign [trim_figures before] setup_before hold_before

# Nets that a cell change may not leave without wires
proc trim_unrouted {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set unrouted_before [trim_unrouted]
puts $handle [format "unrouted_before %6d" $unrouted_before]

# ---------------------------------------------------------------------------
# Flavors
# ---------------------------------------------------------------------------

# The master of INST in flavor TAG, or "" (no SLVT register: the kit
# update bans it)
proc trim_flavored {inst tag} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$tag" name] || $name eq $master} {
    return ""
  }
  if {$tag eq "SL" && [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    return ""
  }
  if {[$::db findMaster $name] eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
    return ""
  }
  return $name
}

proc trim_replace {inst master} {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells $master] 0]
}

# A change is kept where setup and hold keep the lower of their reading
# before it and the margin
proc trim_keeps {setup_floor hold_floor} {
  return [expr {[trim_setup] >= $setup_floor - 0.05 && [trim_hold] >= $hold_floor - 0.05}]
}

set setup_floor [expr {min($setup_before, $trim_margin)}]
set hold_floor  [expr {min($hold_before, $trim_margin)}]

# ---------------------------------------------------------------------------
# Skew: slower clock buffers above early port registers
# ---------------------------------------------------------------------------

# The buffers on the clock path to PIN, nearest the register first
proc trim_clock_buffers {pin} {
  set buffers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      # A clock gate: its own clock pin leads on
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        break
      }
    } else {
      lappend buffers $inst
    }
    set iterm $input
  }
  return $buffers
}

set skew_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [trim_skew] skew mean early
  if {![llength $early]} {
    break
  }
  set candidates {}
  foreach pin $early {
    foreach inst [trim_clock_buffers $pin] {
      if {$inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  set changed 0
  foreach inst $candidates {
    lassign [trim_skew] skew mean early
    if {![llength $early]} {
      break
    }
    set old [[$inst getMaster] getName]
    set slower [trim_flavored $inst [dict get {SL L L R R ""} [regsub {.*_ASAP7_75t_} $old {}]]]
    if {$slower eq ""} {
      continue
    }
    trim_replace $inst $slower
    lassign [trim_skew] after
    if {$after < $skew - 0.5 && [trim_keeps $setup_floor $hold_floor]} {
      puts $handle [format "skew_swapped %s %s %s port_skew %.1f to %.1f" [$inst getName] $old $slower $skew $after]
      incr skew_swaps
      incr changed
    } else {
      trim_replace $inst $old
    }
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "skew_swaps      %6d" $skew_swaps]
trim_figures skew

# ---------------------------------------------------------------------------
# Slew: faster drivers
# ---------------------------------------------------------------------------

# The nets with pins over the target, as {net_name {pin_name ...}}, with
# the test pins free as in shift mode. The design-wide limit holds only
# while the pins are read.
proc trim_pins_over {} {
  global trim_slew_limit trim_slew_room test_pins
  unset_case_analysis $test_pins
  set_max_transition [expr {$trim_slew_limit - $trim_slew_room}] [current_design]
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
      error "eco_top_trim.tcl: unparsed slew line: $line"
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      if {[get_ports -quiet [lindex $line 0]] eq ""} {
        error "eco_top_trim.tcl: slew pin [lindex $line 0] not found"
      }
      continue
    }
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] [lindex $line 0]
  }
  return $nets
}

# The driving instance of NET_NAME, or NULL for a port
proc trim_driver {net_name} {
  set driver [[sta::sta_to_db_net [get_nets $net_name]] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

set flavor_swaps 0
set kept [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  dict for {net_name pins} [trim_pins_over] {
    set inst [trim_driver $net_name]
    if {$inst eq "NULL" || [dict exists $kept $net_name]} {
      continue
    }
    set old [[$inst getMaster] getName]
    set faster [trim_flavored $inst [dict get {R L L SL SL ""} [regsub {.*_ASAP7_75t_} $old {}]]]
    if {$faster eq ""} {
      continue
    }
    trim_replace $inst $faster
    if {[trim_keeps $setup_floor $hold_floor]} {
      puts $handle [format "slew_swapped %s %s %s for %s" [$inst getName] $old $faster $pins]
      incr flavor_swaps
      incr changed
    } else {
      trim_replace $inst $old
      dict set kept $net_name 1
    }
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "slew_swaps      %6d" $flavor_swaps]
trim_figures swapped

# ---------------------------------------------------------------------------
# Setup: hold buffers that hold no longer needs
# ---------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

lassign [hb_bypass $block $handle $trim_margin $trim_hold_room $test_pins] bypass_removed bypass_loads
puts $handle [format "bypass_removed  %6d" $bypass_removed]
trim_figures bypass
set setup_floor [expr {min([trim_setup], $trim_margin)}]

# ---------------------------------------------------------------------------
# Slew: stronger drivers
# ---------------------------------------------------------------------------

set size_chains {
  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8}
  {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
}

# The next stronger master of INST in its own flavor, or ""
proc trim_stronger {inst} {
  global size_chains db
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master -> base tag]} {
    return ""
  }
  foreach chain $size_chains {
    set at [lsearch -exact $chain $base]
    if {$at >= 0 && $at < [llength $chain] - 1} {
      set name [lindex $chain [expr {$at + 1}]]_ASAP7_75t_$tag
      if {[$db findMaster $name] ne "NULL" && [get_lib_cells -quiet $name] ne ""} {
        return $name
      }
    }
  }
  return ""
}

set size_steps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  dict for {net_name pins} [trim_pins_over] {
    set inst [trim_driver $net_name]
    if {$inst eq "NULL"} {
      puts $handle [format "slew_kept %s, driven by a port, for %s" $net_name $pins]
      continue
    }
    set old [[$inst getMaster] getName]
    set next [trim_stronger $inst]
    if {$next eq ""} {
      if {$pass == 1} {
        puts $handle [format "slew_kept %s %s, no stronger size, for %s" [$inst getName] $old $pins]
      }
      continue
    }
    trim_replace $inst $next
    if {[trim_keeps $setup_floor $hold_floor]} {
      puts $handle [format "slew_sized %s %s %s for %s" [$inst getName] $old $next $pins]
      incr size_steps
      incr changed
    } else {
      trim_replace $inst $old
      puts $handle [format "slew_kept %s %s, timing, for %s" [$inst getName] $old $pins]
    }
  }
  if {!$changed} {
    break
  }
}
puts $handle [format "slew_sizes      %6d" $size_steps]
trim_figures sized

# ---------------------------------------------------------------------------
# Legalization and the route of the touched nets
# ---------------------------------------------------------------------------

detailed_placement
check_placement
trim_figures placed

proc trim_base {master} {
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
    if {$location eq [$inst getLocation] && [trim_base $master] eq [trim_base $now]} {
      continue
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
    if {[trim_base $master] ne [trim_base $now]} {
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
foreach load $bypass_loads {
  set pin [get_pins -quiet $load]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL"} {
    error "eco_top_trim.tcl: no net at $load after the hold buffer removals"
  }
  dict set touched [$net getName] $net
}
puts $handle [format "cells_resized   %6d" $resized]
puts $handle [format "cells_moved     %6d" $moved]
puts $handle [format "nets_rerouted   %6d" [dict size $touched]]
foreach name [lsort [dict keys $touched]] {
  puts $handle "rerouted $name"
}
flush $handle
if {$trim_dry} {
  close $handle
  puts "eco_top_trim.tcl: dry run, nothing written"
  exit
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/trim_congestion.rpt
if {[dict size $touched] && [catch {
  detailed_route \
    -output_drc $reports/trim_drc.rpt \
    -droute_end_iter $router_iterations \
    -or_seed 42 \
    -verbose 1
} message]} {
  close $handle
  write_db $build_dir/trim_failed.odb
  error "detailed route of the trim stage: $message"
}

# Every net that had wires before the stage has them after it
set unrouted_after [trim_unrouted]
puts $handle [format "unrouted_after  %6d" $unrouted_after]
close $handle
if {$unrouted_after > $unrouted_before} {
  write_db $build_dir/trim_failed.odb
  error "eco_top_trim.tcl: $unrouted_after nets without wires after the route, $unrouted_before before"
}
global_connect
write_db $trim_out
