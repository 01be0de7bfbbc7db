# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

source flow/open.tcl
read_db $build_dir/$::env(CHECK_STAGE).odb

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# ---------------------------------------------------------------------------
# Constraints: every STA message while reading the SDC is an error
# ---------------------------------------------------------------------------

set sdc_file $sdc_func
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
set sdc_messages [regexp -all -inline {\[(?:WARNING|ERROR) STA-\d+\][^\n]*} $sdc_log]
foreach message $sdc_messages {
  fail "sdc: $message"
}
puts "CHECK sdc messages [llength $sdc_messages]"

source $platform/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}
set setup_lines [regexp -all -inline {[^\n]+} $setup_log]
foreach line $setup_lines {
  fail "check_setup: $line"
}
puts "CHECK check_setup lines [llength $setup_lines]"

# ---------------------------------------------------------------------------
# Macros: inside the core, on the grid, apart, and fixed
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "CHECK macros [llength $macros]"

# Standard cells are legal only after detailed placement
set legalized [expr {$::env(CHECK_STAGE) ne "place_global"}]
if {$legalized && [catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ---------------------------------------------------------------------------
# Supplies: every supply pin on its net, and both grids connected
# ---------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supply > 10} {
  fail "[expr {$open_supply - 10}] more unconnected supply pins"
}
puts "CHECK unconnected supply pins $open_supply"
set grid_mode [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
    fail "check_power_grid $net: $message"
  }
}

puts "CHECK failures $failures"
if {$failures} {
  exit 1
}
